// Clock gate cell model

// Stands in for the kit model in Verilator, which leaves the kit's latch
// primitive and its delayed timing-check nets undriven.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
