# Usakos-LLR, the specification's limits for the one flat level.

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 5.0

# functional clocks; setup uncertainty is 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_sw"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_rb"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift: every flop on scan_clk
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# west, PCS/FEC on clk_link
[[timing.port]]
name = "pcs_rx_*"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "pcs_tx_*"
modes = ["func"]
output_ns = [0.0, 0.40]

# east, crossbar on clk_sw: 1.30 ns outside, 700 ps inside
[[timing.port]]
name = "xb_*"
modes = ["func"]
input_ns = [0.0, 1.30]
output_ns = [0.0, 1.30]

# north, APB on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# throughput and replay, from the workload and replay runs of the bench
[[goal]]
figure = "bench_tx_cycles_per_flit"
max = 8.0

[[goal]]
figure = "bench_rx_cycles_per_flit"
max = 8.0

[[goal]]
figure = "bench_replay_resume_idle_beats"
max = 0

[[goal]]
figure = "bench_nak_to_replay_cycles"
max = 32

# outline at RTL freeze: die 174.096 x 275.400 um around a 169.776 x 271.080 um
# core, 1.6:1 with the long sides west and east, at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 47940
max = 47950
