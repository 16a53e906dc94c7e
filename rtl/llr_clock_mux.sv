// Scan clock mux wrapper

module llr_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic mux_clk
);

  // The kit has no clock mux, so an AND-OR cell passes one clock per select
  // level. With both clocks low while scan_mode changes, both product terms
  // stay low and the output cannot pulse.
  AO22x2_ASAP7_75t_R u_cell (
    .A1(func_clk),
    .A2(~scan_mode),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(mux_clk)
  );

endmodule
