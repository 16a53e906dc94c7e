# Usakos-LLR sign-off configuration

include = "signoff/usakos_llr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/usakos_llr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/usakos_llr/base/6_final.odb"
gds = "build/flow/results/asap7/usakos_llr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/usakos_llr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usakos_llr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[power]
workload = "test=workload"

# scan chains are stitched on the placed database
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis, so the synthesized netlist has none"
