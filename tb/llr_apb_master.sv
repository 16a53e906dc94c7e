// APB master for the bench

`timescale 1ns/1ps

module llr_apb_master (
  input  logic pclk,
  input  logic presetn,
  output logic apb_psel,
  output logic apb_penable,
  output logic apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic apb_pready,
  input  logic apb_pslverr
);

  localparam int ACCESS_LIMIT = 400;

  int accesses = 0;
  int aborted = 0;
  int pclk_cycle = 0;
  int last_wait = 0;
  logic busy = 1'b0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // run one access, driven and sampled on the falling edge
  // An access that presetn cuts off is dropped, as a bridge in the same
  // reset domain would, and returns with aborted set.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output logic cut);
    int waited;
    while (busy) @(negedge pclk);
    busy = 1'b1;
    cut = 1'b0;
    error = 1'b0;
    rdata = '0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (1) begin
      if (!presetn) begin
        cut = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      if (waited >= ACCESS_LIMIT) begin
        usakos_llr_tb.fail($sformatf("apb: no pready within %0d pclk cycles at 0x%03h", ACCESS_LIMIT, address));
        cut = 1'b1;
        break;
      end
      @(negedge pclk);
      waited++;
    end
    last_wait = waited;
    if (!cut) begin
      rdata = apb_prdata;
      error = apb_pslverr;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    accesses++;
    if (cut) aborted++;
    busy = 1'b0;
  endtask

endmodule
