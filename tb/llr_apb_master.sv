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
  int first_wait = 0;
  int preset_rise_cycle = -1000;
  int last_setup_edge = 1000;
  logic busy = 1'b0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // note the pclk count at each release of presetn
  always @(posedge presetn) preset_rise_cycle = pclk_cycle;

  // run one access, driven and sampled on the falling edge
  // An access that presetn cuts off is dropped, as a bridge in the same
  // reset domain would, and returns with aborted set.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output logic cut);
    while (busy) @(negedge pclk);
    busy = 1'b1;
    @(negedge pclk);
    transfer(write, address, wdata, rdata, error, cut);
    release_bus();
  endtask

  // run two accesses back to back, the second setup phase right after the first access phase
  task automatic access_pair(input logic write [2], input logic [11:0] address [2], input logic [31:0] wdata [2],
                             output logic [31:0] rdata [2], output logic error [2], output logic cut);
    while (busy) @(negedge pclk);
    busy = 1'b1;
    @(negedge pclk);
    transfer(write[0], address[0], wdata[0], rdata[0], error[0], cut);
    first_wait = last_wait;
    error[1] = 1'b0;
    rdata[1] = '0;
    if (!cut) transfer(write[1], address[1], wdata[1], rdata[1], error[1], cut);
    release_bus();
  endtask

  // drive one setup phase now and wait for pready, leaving apb_psel high
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error, output logic cut);
    int waited;
    int setup_cycle;
    cut = 1'b0;
    error = 1'b0;
    rdata = '0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    setup_cycle = pclk_cycle + 1;
    if (write) usakos_llr_tb.u_ref.register_written(address, wdata, 1'b0);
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

    // count the edge that sampled the setup phase from the presetn release
    // It is counted here, because presetn can rise in the time step that starts the access.
    last_setup_edge = setup_cycle - preset_rise_cycle;
    if (!cut) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      if (write && !error) usakos_llr_tb.u_ref.register_written(address, wdata, 1'b1);
    end
    @(negedge pclk);
    accesses++;
    if (cut) aborted++;
  endtask

  task automatic release_bus();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    busy = 1'b0;
  endtask

endmodule
