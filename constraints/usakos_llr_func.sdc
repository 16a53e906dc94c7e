# Usakos-LLR functional constraints (ps, fF)

# mode

# Hold scan shift off: every clock mux passes its functional clock and the
# reset bypass is closed.
set_case_analysis 0 [get_ports scan_mode]

# Hold the scan enable low in sign-off: scan flops capture D and clock gates
# follow their functional enables. The flow leaves it free, so that its tree
# is buffered like any net and the scan paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# clocks

create_clock -name clk_link -period 1000 [get_ports clk_link]

# Define the divided clocks on the outputs of their clock gates and of every
# copy that the tree stage makes, with clk_link as master, so that every
# crossing among the three is timed at its real edge relation. Each gate
# passes one clk_link pulse in two or four.
create_generated_clock -name clk_sw -source [get_ports clk_link] \
  -master_clock clk_link -edges {1 2 5} [get_pins *g_sw.u_cell*/GCLK]
create_generated_clock -name clk_rb -source [get_ports clk_link] \
  -master_clock clk_link -edges {1 2 9} [get_pins *g_rb.u_cell*/GCLK]

create_clock -name pclk -period 10000 [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk_link]
set_clock_uncertainty -setup 60 [get_clocks clk_sw]
set_clock_uncertainty -setup 120 [get_clocks clk_rb]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the replay SRAMs by 10%, because their one Liberty view is typical
# and stands in at the slow and fast corners alike.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# electrical

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl

# clk_link

set outside [at_mean_arrival clk_link]

# west RX, PCS/FEC
set_input_delay {*}$outside -max 400 [get_ports pcs_rx_*]
set_input_delay {*}$outside -min 0 [get_ports pcs_rx_*]

# west TX, PCS/FEC
set_output_delay {*}$outside -max 400 [get_ports pcs_tx_*]
set_output_delay {*}$outside -min 0 [get_ports pcs_tx_*]

# crossbar phase mark
set_input_delay {*}$outside -max 400 [get_ports clk_sw_phase]
set_input_delay {*}$outside -min 0 [get_ports clk_sw_phase]

# Bound rst_n to one clk_link period. It is sampled by a two-flop
# synchronizer, so only its delay is held and not its hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of the asynchronous rst_n, for the same reason.
set_false_path -hold -from [get_ports rst_n]

# clk_sw

set outside [at_mean_arrival clk_sw]

# east egress and ingress credit inputs, and the ingress ready
set_input_delay {*}$outside -max 1300 [get_ports {xb_eg_valid xb_eg_last xb_eg_vc* xb_eg_data* xb_ig_ready xb_ig_credit_*}]
set_input_delay {*}$outside -min 0 [get_ports {xb_eg_valid xb_eg_last xb_eg_vc* xb_eg_data* xb_ig_ready xb_ig_credit_*}]

# east ingress, egress ready, egress credit and link state outputs
set_output_delay {*}$outside -max 1300 [get_ports {xb_ig_valid xb_ig_last xb_ig_vc* xb_ig_data* xb_eg_ready xb_eg_credit_* xb_eg_link_up}]
set_output_delay {*}$outside -min 0 [get_ports {xb_ig_valid xb_ig_last xb_ig_vc* xb_ig_data* xb_eg_ready xb_eg_credit_* xb_eg_link_up}]

# clk_rb

# The replay SRAMs and their word registers have no port of their own.

# Check the word register to gearbox crossing for hold against the clk_link
# edge before the load. The gearbox gates pass only the clk_link edge after
# each clk_rb edge, never the edge on which clk_rb rises, so a word never
# races its own capture. An assertion in usakos_llr shows this in every
# bench run.
set_multicycle_path -hold 1 -end \
  -from [get_cells u_replay_buffer.g_group*.word_q*] \
  -to [get_cells u_tx_link.g_gearbox*.gearbox_q*]

# divided clock gates

# Take the enables of the divided gates from clk_sw and clk_rb registers
# over a whole divided period. A gate passes only the clk_link edge after
# its phase term, which is never high on two clk_link edges in a row for
# clk_sw, nor twice within four for clk_rb, and the clk_rb term is high
# only with the clk_sw term. An assertion in llr_clock_reset checks this
# in every bench run. Hold stays on the launching edge, where the gate's
# latch closes.
set sw_gate_enables [get_pins *g_sw.u_cell*/ENA]
set rb_gate_enables [get_pins *g_rb.u_cell*/ENA]
set_multicycle_path -setup 2 -end -from [get_clocks clk_sw] -to $sw_gate_enables
set_multicycle_path -hold 1 -end -from [get_clocks clk_sw] -to $sw_gate_enables
set_multicycle_path -setup 2 -end -from [get_clocks clk_sw] -to $rb_gate_enables
set_multicycle_path -hold 1 -end -from [get_clocks clk_sw] -to $rb_gate_enables
set_multicycle_path -setup 4 -end -from [get_clocks clk_rb] -to $rb_gate_enables
set_multicycle_path -hold 3 -end -from [get_clocks clk_rb] -to $rb_gate_enables

# pclk

set outside [at_mean_arrival pclk]

# APB
set_input_delay {*}$outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# Bound presetn to one pclk period. It is sampled by a two-flop
# synchronizer, so only its delay is held and not its hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# Drop the hold check of the asynchronous presetn, for the same reason.
set_false_path -hold -from [get_ports presetn]

# Bound every pclk to clk_sw crossing to one clk_sw period. Each is a
# synchronizer input or a word held stable under the four-phase handshake,
# so the data settles before the synchronized request is seen.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_sw]
# Drop hold on those crossings, since pclk has no phase relation to clk_sw.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_sw]

# Bound every clk_sw to pclk crossing to one clk_sw period, for the same
# handshake and status synchronizers.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_sw] -to [get_clocks pclk]
# Drop hold on those crossings, since clk_sw has no phase relation to pclk.
set_false_path -hold -from [get_clocks clk_sw] -to [get_clocks pclk]

# Bound every clk_link to pclk crossing, the synchronized link status, to one
# clk_link period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks pclk]
# Drop hold on those crossings, since clk_link has no phase relation to pclk.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks pclk]
