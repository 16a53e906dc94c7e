// Divided clock gate

module llr_div_gate #(
  parameter int RATIO = 2
) (
  input  logic clk,
  input  logic phase,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  // The phase term is high only in the clk_link cycle before a divided edge,
  // so the latch opens on no other edge and the enable has the whole divided
  // period to settle.
  assign gate_enable = enable & phase;

  // name the cell by its clock, for the constraints
  if (RATIO == 2) begin : g_sw
    ICGx1_ASAP7_75t_R u_cell (
      .CLK(clk),
      .ENA(gate_enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end else begin : g_rb
    ICGx1_ASAP7_75t_R u_cell (
      .CLK(clk),
      .ENA(gate_enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end

endmodule
