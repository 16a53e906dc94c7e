# Usakos-LLR scan shift constraints (ps, fF)

# mode

# Select scan_clk in the clock muxes, open the divided gates, hold the
# divider stopped and open the reset bypass.
set_case_analysis 1 [get_ports scan_mode]

# Select the scan input of every scan flop and force clock gates open.
set_case_analysis 1 [get_ports scan_en]

# clocks

# scan_clk reaches every register through the clock muxes and the open
# divided gates, so no clock is defined on either.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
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

# scan_clk

set outside [at_mean_arrival scan_clk]

# scan chain ports
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Hold every other port to the same budget. The tester keeps them still
# during shift, and a budget leaves no path into or out of them untimed.
set functional_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_link pclk scan_clk scan_mode scan_en} \
      && ![string match scan_in* [get_full_name $port]]} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
