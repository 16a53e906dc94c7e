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
sdc = ["constraints/usakos_llr_func.sdc", "constraints/usakos_llr_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usakos_llr_shift.sdc"]

# port drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# crossbar phase mark, timed as the west pins
[[timing.port]]
name = "clk_sw_phase"
modes = ["func"]
input_ns = [0.0, 0.40]

# scan ports in func mode carry no data; a fifth of a clk_link period outside
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.20]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.20]

# scan shift: every port counts from scan_clk, half a period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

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

# the lockup latches that the stitching puts where a chain changes tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between clock trees, transparent only in shift"

# APB write data above the 16-bit registers
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "bits 31:16 of every register are reserved and ignore writes"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ack_ctrl.link_up", "u_apb_regs.ack", "u_apb_regs.irq_pending", "u_apb_regs.request", "u_clock_reset.link_in_reset", "u_clock_reset.phase_error"]
reason = "status, interrupt and handshake bits into two-flop synchronizers (llr_sync) of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_rst_sync.stage"]
reason = "rst_n is synchronized to clk_link before any use"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_regs.u_preset_sync.stage"]
reason = "presetn asserts at once and is released through a two-flop synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.link_rdata"]
to = ["u_apb_regs.apb_prdata"]
reason = "read data held stable on clk_sw until the synchronized acknowledge lets pclk take it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_index", "u_apb_regs.request_wdata", "u_apb_regs.request_write"]
reason = "index, data and direction held on pclk while the request is up, taken on clk_sw only after the synchronized request"

# outline at RTL freeze (commit eab680c), from the measured utilization
[[goal]]
figure = "core_area_um2"
max = 46023
