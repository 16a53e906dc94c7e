// Scan shift testbench

`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA_CYCLES = 128;

  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  int length [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int failures;
  int wrong;
  int unknown;
  int given;

  usakos_llr dut (
    .clk_link(1'b0),
    .pclk(1'b0),
    .scan_clk(scan_clk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .clk_sw_phase(1'b0),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Return the first shift delay, in cycles, at which a chain's output
  // repeats its input with the inversion of that many flops, or 0.
  function automatic int apparent_length(int chain);
    bit match;
    for (int delay = 1; delay < cycles; delay++) begin
      match = 1;
      for (int cycle = delay; cycle <= cycles && match; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - delay + 1] ^ delay[0])) begin
          match = 0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    // read the chain lengths
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("shift: no length given for chain %0d", chain);
        $display("shift: FAIL");
        $finish;
      end
      length[chain] = given;
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
      lfsr[chain] = 32'hACE1_0000 + chain * 32'h9E37;
    end
    cycles = cycles + EXTRA_CYCLES;
    if (cycles >= MAX_CYCLES) begin
      $display("shift: chains longer than %0d cycles", MAX_CYCLES - EXTRA_CYCLES);
      $display("shift: FAIL");
      $finish;
    end
    $display("shift: %0d cycles on scan_clk through %0d chains", cycles, CHAINS);

    // enter shift with every clock low
    scan_clk = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #5;

    // Apply one pseudo-random bit per chain at each falling edge and
    // note the outputs just before it.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #5 scan_clk = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #1 scan_clk = 1'b0;
      if (cycle % 200 == 0) begin
        $display("shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Check each chain from the cycle its first input reaches scan_out.
    // Every flop inverts, so the output carries the parity of the length.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      unknown = 0;
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        if (observed[chain][cycle] === 1'bx || observed[chain][cycle] === 1'bz) begin
          unknown++;
        end else if (observed[chain][cycle] !== (pattern[chain][cycle - length[chain] + 1] ^ length[chain][0])) begin
          wrong++;
        end
      end
      if (wrong == 0 && unknown == 0) begin
        $display("shift: chain %2d passes, %0d flops, %0d bits compared", chain, length[chain],
          cycles - length[chain] + 1);
      end else begin
        failures++;
        $display("shift: chain %2d FAILS, %0d flops expected, %0d bits wrong, %0d unknown, output matches %0d flops",
          chain, length[chain], wrong, unknown, apparent_length(chain));
      end
    end
    $display("shift: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
