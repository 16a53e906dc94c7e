# Usakos-LLR shift selects in the flow

# Hold scan_clk at the clock muxes by their select pins rather than by
# scan_mode. scan_mode also opens the phase term of every divided clock
# gate, and OpenSTA passes no rising edge through a clock gate whose enable
# is held at 1, which would leave the ungated clk_sw and clk_rb registers
# untimed in the flow while sign-off times them.
proc llr_shift_mux_selects {} {
  unset_case_analysis [get_ports scan_mode]
  foreach which {link pclk} {
    set mux u_clock_reset.u_${which}_mux.u_cell
    set_case_analysis 0 [get_pins $mux/A2]
    set_case_analysis 1 [get_pins $mux/B2]
  }
}
