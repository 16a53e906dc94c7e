// Four-state reset check of the top

`timescale 1ps / 1ps

module tb_xcheck;

  localparam int LINK_HALF = 500;
  localparam int PCLK_HALF = 5000;
  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 2000;

  logic clk_link = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic clk_sw_phase;

  logic pcs_tx_valid;
  logic pcs_tx_sof;
  logic [255:0] pcs_tx_data;
  logic pcs_rx_valid;
  logic pcs_rx_sof;
  logic pcs_rx_fec_err;
  logic [255:0] pcs_rx_data;

  logic xb_eg_valid = 1'b0;
  logic xb_eg_last = 1'b0;
  logic [2:0] xb_eg_vc = '0;
  logic [511:0] xb_eg_data = '0;
  logic xb_eg_ready;
  logic xb_eg_credit_valid;
  logic [2:0] xb_eg_credit_vc;
  logic xb_eg_link_up;
  logic xb_ig_valid;
  logic xb_ig_last;
  logic [2:0] xb_ig_vc;
  logic [511:0] xb_ig_data;
  logic xb_ig_ready = 1'b1;
  logic xb_ig_credit_valid = 1'b0;
  logic [2:0] xb_ig_credit_vc = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bit skip_reset;
  bit epoch_unknown;
  logic [3:0] epoch_start;
  bit checking;
  int errors;
  int checks;
  int tx_cells;
  int idle_unknown;
  int data_unknown;
  int unsigned xb_count;

  usakos_llr dut (
    .clk_link(clk_link),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .presetn(presetn),
    .clk_sw_phase(clk_sw_phase),
    .pcs_tx_valid(pcs_tx_valid),
    .pcs_tx_sof(pcs_tx_sof),
    .pcs_tx_data(pcs_tx_data),
    .pcs_rx_valid(pcs_rx_valid),
    .pcs_rx_sof(pcs_rx_sof),
    .pcs_rx_fec_err(pcs_rx_fec_err),
    .pcs_rx_data(pcs_rx_data),
    .xb_eg_valid(xb_eg_valid),
    .xb_eg_last(xb_eg_last),
    .xb_eg_vc(xb_eg_vc),
    .xb_eg_data(xb_eg_data),
    .xb_eg_ready(xb_eg_ready),
    .xb_eg_credit_valid(xb_eg_credit_valid),
    .xb_eg_credit_vc(xb_eg_credit_vc),
    .xb_eg_link_up(xb_eg_link_up),
    .xb_ig_valid(xb_ig_valid),
    .xb_ig_last(xb_ig_last),
    .xb_ig_vc(xb_ig_vc),
    .xb_ig_data(xb_ig_data),
    .xb_ig_ready(xb_ig_ready),
    .xb_ig_credit_valid(xb_ig_credit_valid),
    .xb_ig_credit_vc(xb_ig_credit_vc),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run the clocks
  always #LINK_HALF clk_link = ~clk_link;
  always #PCLK_HALF pclk = ~pclk;

  // mark the crossbar clock on every other clk_link edge
  always @(posedge clk_link) begin
    xb_count <= xb_count + 1;
  end

  assign #100 clk_sw_phase = xb_count[0];

  // loop the link back, so that the slice starts against itself
  assign #100 pcs_rx_valid = pcs_tx_valid;
  assign #100 pcs_rx_sof = pcs_tx_sof;
  assign #100 pcs_rx_data = pcs_tx_data;
  assign pcs_rx_fec_err = 1'b0;

  // Flag any unknown or floating bit. The reduction is used in place of
  // $isunknown, which Icarus gets wrong on a concatenation of scalars.
  function automatic bit unknown(input logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // Check the control outputs on every clk_link cycle once armed. Fields
  // that a valid qualifies are checked while it is high. Unknown data bits
  // are counted, not failed, since registers kept through rst_n (the link
  // epoch) stay unknown in four-state simulation.
  always @(negedge clk_link) begin
    if (checking) begin
      checks++;
      if (unknown({pcs_tx_valid, pcs_tx_sof})) begin
        fail($sformatf("west control output unknown: valid %b sof %b", pcs_tx_valid, pcs_tx_sof));
      end
      if (pcs_tx_valid === 1'b1 && unknown(pcs_tx_data)) begin
        data_unknown++;
      end
      if (unknown({xb_eg_ready, xb_eg_credit_valid, xb_eg_link_up, xb_ig_valid})) begin
        fail($sformatf("east handshake unknown: eg_ready %b credit_valid %b link_up %b ig_valid %b",
                       xb_eg_ready, xb_eg_credit_valid, xb_eg_link_up, xb_ig_valid));
      end
      if (xb_eg_credit_valid === 1'b1 && unknown(xb_eg_credit_vc)) begin
        fail("xb_eg_credit_vc unknown with a credit");
      end
      if (xb_ig_valid === 1'b1 && unknown({xb_ig_last, xb_ig_vc})) begin
        fail("xb_ig_last or xb_ig_vc unknown in a valid beat");
      end
      if (xb_ig_valid === 1'b1 && unknown(xb_ig_data)) begin
        data_unknown++;
      end
      if (unknown({xb_ig_last, xb_ig_vc, xb_eg_credit_vc})) begin
        idle_unknown++;
      end
      if (unknown({apb_pready, apb_pslverr, apb_irq, scan_out})) begin
        fail($sformatf("north output unknown: pready %b pslverr %b irq %b scan_out %h",
                       apb_pready, apb_pslverr, apb_irq, scan_out));
      end
    end
  end

  always @(posedge clk_link) begin
    if (checking && pcs_tx_valid === 1'b1 && pcs_tx_sof === 1'b1) begin
      tx_cells++;
    end
  end

  // run one APB access on the falling edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 40) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to 0x%03h never ended", address));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_check(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(write, address, wdata, rdata, error);
    $display("xcheck: APB %s 0x%03h data %h error %b", write ? "write" : "read", address, write ? wdata : rdata, error);
    checks++;
    if (unknown({rdata, error})) begin
      fail($sformatf("APB %s 0x%03h returned unknown data %h or error %b",
                     write ? "write" : "read", address, rdata, error));
    end else if (error) begin
      fail($sformatf("APB %s 0x%03h ended with an error", write ? "write" : "read", address));
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      $display("xcheck: +skip_reset given, rst_n and presetn are never asserted");
    end
    xb_count = 0;

    // Give the link epoch a power-up value. It is the one register that no
    // reset touches, and a real flop powers up at 0 or 1, never unknown.
    epoch_unknown = $test$plusargs("epoch_unknown");
    if (!$value$plusargs("epoch=%d", epoch_start)) begin
      epoch_start = 4'd9;
    end
    if (epoch_unknown) begin
      $display("xcheck: +epoch_unknown given, the link epoch powers up unknown");
    end else begin
      $display("xcheck: link epoch powers up at %0d", epoch_start);
      force dut.u_ack_ctrl.own_epoch = epoch_start;
      #1;
      release dut.u_ack_ctrl.own_epoch;
    end

    // hold both resets from unknown flops
    $display("xcheck: resets low for %0d clk_link cycles", RESET_CYCLES);
    rst_n = skip_reset;
    presetn = skip_reset;
    repeat (RESET_CYCLES) @(posedge clk_link);

    // the east outputs must already be known and idle inside the reset
    checks++;
    if (!skip_reset && {xb_eg_ready, xb_eg_credit_valid, xb_ig_valid, xb_eg_link_up} !== 4'b0000) begin
      fail($sformatf("east handshakes not cleared in reset: eg_ready %b credit %b ig_valid %b link_up %b",
                     xb_eg_ready, xb_eg_credit_valid, xb_ig_valid, xb_eg_link_up));
    end
    #(LINK_HALF / 3);
    rst_n = 1'b1;
    presetn = 1'b1;

    // check from the end of the reset sequence on
    repeat (24) @(posedge clk_link);
    $display("xcheck: resets released, checking outputs");
    checking = 1'b1;

    // start the link against itself
    apb_check(1'b0, 12'h000, 32'h0);
    apb_check(1'b0, 12'h004, 32'h0);
    for (int vc = 0; vc < 8; vc++) begin
      apb_check(1'b1, 12'h120 + 12'(4 * vc), 32'd4);
    end
    apb_check(1'b1, 12'h148, 32'h1F);
    apb_check(1'b1, 12'h100, 32'h81);
    $display("xcheck: link enabled in loopback");

    repeat (RUN_CYCLES) @(posedge clk_link);
    apb_check(1'b0, 12'h140, 32'h0);
    apb_check(1'b0, 12'h188, 32'h0);
    apb_check(1'b0, 12'h190, 32'h0);

    $display("xcheck: %0d checks, %0d control cells or flits sent, xb_eg_link_up %b", checks, tx_cells, xb_eg_link_up);
    $display("xcheck: %0d cycles with an idle qualified field (xb_ig_last, xb_ig_vc, xb_eg_credit_vc) unknown", idle_unknown);
    $display("xcheck: %0d valid beats with unknown data bits on pcs_tx_data or xb_ig_data", data_unknown);
    checks++;
    if (tx_cells == 0) begin
      fail("no control cell was sent after reset");
    end
    checks++;
    if (!epoch_unknown && xb_eg_link_up !== 1'b1) begin
      fail("the looped-back link did not come up");
    end
    if (errors == 0) begin
      $display("PASS xcheck");
    end else begin
      $display("FAIL xcheck: %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #20ms;
    $display("FAIL xcheck: time-out");
    $finish;
  end

endmodule
