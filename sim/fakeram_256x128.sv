// Replay SRAM model

// Stands in for the kit model, which ORs new data into the stored word.
// rd_out goes unknown after a write and after a cycle with ce_in low, so a
// testbench sees any use of read data that the macro does not promise.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] memory [256];

  // write or read one word
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
        for (int entry = 0; entry < 256; entry++) begin
          memory[entry] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
