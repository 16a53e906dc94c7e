// Usakos-LLR testbench

`timescale 1ns/1ps

module usakos_llr_tb;
  import llr_pkg::*;
  import llr_bench_pkg::*;

  localparam int FAIL_LIMIT = 40;
  localparam int LINK_DOWN_LATENCY = 8;
  localparam int LINK_WAIT_LIMIT = 10;
  localparam int RESET_CYCLES = 32;
  localparam int PRESET_CYCLES = 4;
  localparam int PRESET_WAIT_EDGES = 2;
  localparam int FIRST_CELL_MIN = 38;
  localparam int FIRST_CELL_MAX = 41;

  // clocks and resets
  real period_ns = 1.0;
  logic clk_link = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic clk_sw_phase = 1'b0;
  int link_cycle = 0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // west
  wire pcs_tx_valid;
  wire pcs_tx_sof;
  wire [255:0] pcs_tx_data;
  wire pcs_rx_valid;
  wire pcs_rx_sof;
  wire pcs_rx_fec_err;
  wire [255:0] pcs_rx_data;

  // east
  wire xb_eg_valid;
  wire xb_eg_last;
  wire [2:0] xb_eg_vc;
  wire [511:0] xb_eg_data;
  wire xb_eg_ready;
  wire xb_eg_credit_valid;
  wire [2:0] xb_eg_credit_vc;
  wire xb_eg_link_up;
  wire xb_ig_valid;
  wire xb_ig_last;
  wire [2:0] xb_ig_vc;
  wire [511:0] xb_ig_data;
  wire xb_ig_ready;
  wire xb_ig_credit_valid;
  wire [2:0] xb_ig_credit_vc;

  // north
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;

  // bench state
  string test_name = "workload";
  int failures = 0;
  logic loopback = 1'b1;
  logic ticks_on = 1'b1;
  int rst_fall_cycle = 0;
  logic [7:0] credit_setting [NUM_VC];
  int watchdog_ns = 100000;
  logic sw_phase_shift = 1'b0;
  logic tx_zero_check = 1'b0;
  logic tx_zero_failed = 1'b0;

  usakos_llr dut (
    .clk_link (clk_link),
    .pclk (pclk),
    .scan_clk (scan_clk),
    .rst_n (rst_n),
    .presetn (presetn),
    .clk_sw_phase (clk_sw_phase),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_sof (pcs_tx_sof),
    .pcs_tx_data (pcs_tx_data),
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_sof (pcs_rx_sof),
    .pcs_rx_fec_err (pcs_rx_fec_err),
    .pcs_rx_data (pcs_rx_data),
    .xb_eg_valid (xb_eg_valid),
    .xb_eg_last (xb_eg_last),
    .xb_eg_vc (xb_eg_vc),
    .xb_eg_data (xb_eg_data),
    .xb_eg_ready (xb_eg_ready),
    .xb_eg_credit_valid (xb_eg_credit_valid),
    .xb_eg_credit_vc (xb_eg_credit_vc),
    .xb_eg_link_up (xb_eg_link_up),
    .xb_ig_valid (xb_ig_valid),
    .xb_ig_last (xb_ig_last),
    .xb_ig_vc (xb_ig_vc),
    .xb_ig_data (xb_ig_data),
    .xb_ig_ready (xb_ig_ready),
    .xb_ig_credit_valid (xb_ig_credit_valid),
    .xb_ig_credit_vc (xb_ig_credit_vc),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq (apb_irq),
    .scan_mode (scan_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  llr_crossbar_model u_xbar (
    .xb_eg_valid (xb_eg_valid),
    .xb_eg_last (xb_eg_last),
    .xb_eg_vc (xb_eg_vc),
    .xb_eg_data (xb_eg_data),
    .xb_eg_ready (xb_eg_ready),
    .xb_eg_credit_valid (xb_eg_credit_valid),
    .xb_eg_credit_vc (xb_eg_credit_vc),
    .xb_eg_link_up (xb_eg_link_up),
    .xb_ig_valid (xb_ig_valid),
    .xb_ig_last (xb_ig_last),
    .xb_ig_vc (xb_ig_vc),
    .xb_ig_data (xb_ig_data),
    .xb_ig_ready (xb_ig_ready),
    .xb_ig_credit_valid (xb_ig_credit_valid),
    .xb_ig_credit_vc (xb_ig_credit_vc)
  );

  llr_link_channel u_channel (
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_sof (pcs_rx_sof),
    .pcs_rx_fec_err (pcs_rx_fec_err),
    .pcs_rx_data (pcs_rx_data)
  );

  llr_apb_master u_apb (
    .pclk (pclk),
    .presetn (presetn),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  llr_ref_model u_ref ();

  llr_far_end u_far ();

  // report a failed check and stop after too many
  function automatic void fail(string text);
    failures++;
    if (failures <= FAIL_LIMIT) $display("BENCH FAIL %t ns cycle %0d: %s", $realtime, link_cycle, text);
    if (failures == FAIL_LIMIT) begin
      $display("BENCH FAIL: %0d failures, stopping", failures);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%t ns] %s", $realtime, text);
  endfunction

  function automatic void step(string text);
    $display("[%t ns] %s: %s", $realtime, test_name, text);
  endfunction

  // generate the clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    if (period_ns <= 0.0) period_ns = 1.0;
    forever #(period_ns / 2.0) clk_link = ~clk_link;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #1.7;
    forever #5.0 scan_clk = ~scan_clk;
  end

  always @(posedge clk_link) link_cycle <= link_cycle + 1;

  // run every bench model half a clk_link period after each edge
  // The crossbar's clk_sw edges are the even clk_link edges, so clk_sw_phase
  // is high in the clk_link cycle that ends at each of them.
  always @(negedge clk_link) begin
    logic valid;
    logic sof;
    logic [255:0] data;
    u_ref.now = link_cycle;
    if (ticks_on) begin
      u_ref.tx_sample(pcs_tx_valid, pcs_tx_sof, pcs_tx_data);
      if (loopback) u_channel.push(pcs_tx_valid === 1'b1, pcs_tx_sof === 1'b1, pcs_tx_data);
      else begin
        u_far.next_beat(valid, sof, data);
        u_channel.push(valid, sof, data);
      end
      u_channel.pop();
      if (link_cycle % 2 == 0) u_xbar.tick();
      else u_xbar.mid_tick();
    end
    clk_sw_phase <= (link_cycle % 2 == 1) ^ sw_phase_shift;
  end

  // time the first start cell after each release of rst_n
  // The domain resets release at S + 16, where S is edge 3 to 6, and slot 1,
  // the first that the issue logic fills, has its beat 0 on the pins 19 cycles later.
  int release_cycle = -1;

  always @(posedge rst_n) release_cycle = link_cycle;
  always @(negedge rst_n) release_cycle = -1;

  always @(negedge clk_link) begin
    if (release_cycle >= 0 && pcs_tx_valid === 1'b1 && !scan_mode) begin
      if (link_cycle - release_cycle < FIRST_CELL_MIN || link_cycle - release_cycle > FIRST_CELL_MAX)
        fail($sformatf("first start cell on pcs_tx %0d clk_link cycles after rst_n rose, %0d to %0d expected",
                       link_cycle - release_cycle, FIRST_CELL_MIN, FIRST_CELL_MAX));
      release_cycle = -1;
    end
  end

  // check that pcs_tx_data is zero whenever pcs_tx_valid is low, in reset too
  always @(negedge clk_link) begin
    if (tx_zero_check && !tx_zero_failed && pcs_tx_valid !== 1'b1 && pcs_tx_data !== '0) begin
      tx_zero_failed = 1'b1;
      fail($sformatf("pcs_tx: pcs_tx_data not zero with pcs_tx_valid low, %0d clk_link cycles after rst_n fell", link_cycle - rst_fall_cycle));
    end
  end

  always @(posedge rst_n) u_xbar.reset_fall_cycle = -1;

  // stop a run that hangs
  initial begin
    if ($value$plusargs("watchdog_ns=%d", watchdog_ns)) ;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  function automatic logic [31:0] ctrl_value(logic enable, logic selective, int coalesce);
    return {24'd0, 4'(coalesce), 2'd0, selective, enable};
  endfunction

  // wait for clk_link cycles
  task automatic cycles(int n);
    repeat (n) @(negedge clk_link);
  endtask

  // APB access that must succeed
  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    logic cut;
    u_apb.access(1'b1, address, value, rdata, error, cut);
    if (error || cut) fail($sformatf("apb: write of 0x%08h to 0x%03h ended with pslverr", value, address));
    check_wait(address, error);
  endtask

  // check how long an access waited for pready
  // A pclk register access takes one wait state when its setup phase ends on
  // the first or second pclk rising edge after presetn rises.
  function automatic void check_wait(logic [11:0] address, logic error);
    int expected;
    expected = u_apb.last_setup_edge >= 1 && u_apb.last_setup_edge <= PRESET_WAIT_EDGES ? 1 : 0;
    if (address < 12'h100 && u_apb.last_wait != expected)
      fail($sformatf("apb: access to 0x%03h with its setup phase on pclk edge %0d after presetn rose took %0d wait states, expected %0d",
                     address, u_apb.last_setup_edge, u_apb.last_wait, expected));
    if (u_apb.last_wait > LINK_WAIT_LIMIT)
      fail($sformatf("apb: link register access to 0x%03h waited %0d pclk cycles", address, u_apb.last_wait));
  endfunction

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    logic error;
    logic cut;
    u_apb.access(1'b0, address, '0, value, error, cut);
    if (error || cut) fail($sformatf("apb: read of 0x%03h ended with pslverr", address));
    check_wait(address, error);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("apb: %s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // two accesses back to back, the second a read that must return expected
  task automatic pair_access(logic first_write, logic [11:0] first_address, logic [31:0] first_data,
                             logic second_write, logic [11:0] second_address, logic [31:0] expected);
    logic write [2];
    logic [11:0] address [2];
    logic [31:0] wdata [2];
    logic [31:0] rdata [2];
    logic error [2];
    logic cut;
    write = '{first_write, second_write};
    address = '{first_address, second_address};
    wdata = '{first_data, 32'd0};
    u_apb.access_pair(write, address, wdata, rdata, error, cut);
    if (cut || error[0] || error[1])
      fail($sformatf("apb: back-to-back accesses to 0x%03h and 0x%03h ended with pslverr %b %b", first_address, second_address, error[0], error[1]));
    else if (rdata[1] !== expected)
      fail($sformatf("apb: 0x%03h reads 0x%08h right after an access to 0x%03h, expected 0x%08h", second_address, rdata[1], first_address, expected));
    if (u_apb.first_wait > LINK_WAIT_LIMIT || u_apb.last_wait > LINK_WAIT_LIMIT)
      fail($sformatf("apb: back-to-back accesses to 0x%03h and 0x%03h waited %0d and %0d pclk cycles", first_address, second_address, u_apb.first_wait, u_apb.last_wait));
    if (second_address < 12'h100 && u_apb.last_wait != 0)
      fail($sformatf("apb: 0x%03h right after an access to 0x%03h took %0d wait states", second_address, first_address, u_apb.last_wait));
  endtask

  // wait until the link side answers APB again after rst_n
  task automatic wait_link_registers();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, value);
      tries++;
    end while (value[0] !== 1'b0 && tries < 50);
    if (value[0] !== 1'b0) fail("STATUS.link_in_reset stays high after rst_n rose");
  endtask

  // drive the resets
  task automatic link_reset_assert();
    @(negedge clk_link);
    rst_n = 1'b0;
    rst_fall_cycle = link_cycle;
    u_ref.armed = 1'b0;
    u_xbar.reset_fall_cycle = u_xbar.armed ? link_cycle : -1;
    u_xbar.reset_quiet_failed = 1'b0;
    tx_zero_failed = 1'b0;
    fork
      begin
        cycles(6);
        if (pcs_tx_valid !== 1'b0) fail("pcs_tx_valid still high 6 clk_link cycles into rst_n");
        cycles(LINK_DOWN_LATENCY - 6);
        if (xb_eg_link_up !== 1'b0) fail($sformatf("xb_eg_link_up still high %0d clk_link cycles into rst_n", LINK_DOWN_LATENCY));
        u_ref.link_reset();
        if (loopback) u_channel.drop_partial();
        u_ref.armed = 1'b1;
        u_xbar.armed = 1'b1;
        tx_zero_check = 1'b1;
      end
    join_none
  endtask

  task automatic link_reset(int length);
    link_reset_assert();
    cycles(length);
    @(negedge clk_link);
    rst_n = 1'b1;
    if (length < LINK_DOWN_LATENCY) begin
      cycles(LINK_DOWN_LATENCY - length);
    end
    for (int v = 0; v < NUM_VC; v++) credit_setting[v] = '0;
  endtask

  task automatic apb_reset(int length);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // program the link and wait for it to come up
  task automatic link_setup(int credits, logic selective, int coalesce);
    for (int v = 0; v < NUM_VC; v++) begin
      credit_setting[v] = credits;
      reg_write(REG_CREDIT_INIT + 12'(4 * v), credits);
      u_ref.credit_init[v] = credits;
      u_xbar.ig_capacity[v] = credits;
      u_far.credit_init[v] = credits;
    end
    link_enable(selective, coalesce);
  endtask

  task automatic link_setup_vc(logic [7:0] credits [NUM_VC], logic selective, int coalesce);
    for (int v = 0; v < NUM_VC; v++) begin
      credit_setting[v] = credits[v];
      reg_write(REG_CREDIT_INIT + 12'(4 * v), credits[v]);
      u_ref.credit_init[v] = credits[v];
      u_xbar.ig_capacity[v] = credits[v];
      u_far.credit_init[v] = credits[v];
    end
    link_enable(selective, coalesce);
  endtask

  task automatic link_enable(logic selective, int coalesce);
    u_ref.cfg_selective = selective;
    u_ref.cfg_coalesce = coalesce == 0 ? 8 : coalesce;
    u_ref.set_enable(1'b1);
    reg_write(REG_CTRL, ctrl_value(1'b1, selective, coalesce));
    wait_link_up(3000);
  endtask

  task automatic wait_link_up(int limit);
    int waited;
    waited = 0;
    while (!u_xbar.link_up && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!u_xbar.link_up) fail($sformatf("xb_eg_link_up not high %0d clk_link cycles after enable", limit));
    else step($sformatf("link up after %0d cycles", waited));
  endtask

  // stop traffic and wait for every flit and credit to settle
  task automatic drain(int limit);
    int waited;
    logic settled;
    u_xbar.eg_enable = 1'b0;
    u_far.gen_enable = 1'b0;
    waited = 0;
    settled = 1'b0;
    while (!settled && waited < limit) begin
      cycles(16);
      waited += 16;
      settled = u_ref.undelivered() == 0 && u_xbar.idle();
      if (!u_far.active) settled = settled && u_ref.eg_queue.size() == 0;
      if (u_far.active) settled = settled && u_far.oldest == u_far.next_seq && u_far.expected == u_ref.next_fresh;
      for (int v = 0; v < NUM_VC; v++) begin
        if (u_ref.granted[v] != u_ref.credit_base[v] + u_ref.gain[v]) settled = 1'b0;
        if (!u_far.active && u_ref.gain[v] != u_ref.ig_returned[v]) settled = 1'b0;
      end
    end
    if (u_ref.undelivered() != 0) fail($sformatf("%0d flits never delivered to ingress", u_ref.undelivered()));
    if (!u_far.active && u_ref.eg_queue.size() != 0) fail($sformatf("%0d egress flits never sent", u_ref.eg_queue.size()));
    if (u_far.active && u_far.expected != u_ref.next_fresh) fail($sformatf("far end received up to %0d, slice sent up to %0d", u_far.expected, u_ref.next_fresh));
    if (u_far.active && u_far.oldest != u_far.next_seq) fail($sformatf("far end flits %0d..%0d never acknowledged", u_far.oldest, u_far.next_seq));
    u_ref.check_credits_settled();
    step($sformatf("drained after %0d cycles: %0d flits delivered in all", waited, u_ref.delivered_total));
  endtask

  // compare the counter registers with the bench's own counts
  // With xb_ig_ready high since rst_n, no flit may be dropped.
  // A count that the bench takes during the read may be in the value or not.
  task automatic check_counters(logic [NUM_COUNTERS-1:0] exact);
    logic [31:0] value;
    int counted;
    if (!u_ref.ig_stalled) exact = exact | (1 << CNT_RX_DROP) | (1 << CNT_RX_SEQ) | (1 << CNT_RX_DATA);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      counted = u_ref.count[i];
      reg_read(REG_COUNTERS + 12'(4 * i), value);
      if (i == CNT_NAK_RECEIVED && exact[i]) begin
        if (value < counted || value > u_ref.count[i] + u_ref.nak_received_unsure)
          fail($sformatf("counter %s reads %0d, bench counted %0d and %0d more that may count", counter_name(i), value, u_ref.count[i], u_ref.nak_received_unsure));
      end
      else if (exact[i] && counted != u_ref.count[i] && (value < counted || value > u_ref.count[i]))
        fail($sformatf("counter %s reads %0d, bench counted %0d to %0d during the read", counter_name(i), value, counted, u_ref.count[i]));
      else if (exact[i] && counted == u_ref.count[i] && value != u_ref.count[i])
        fail($sformatf("counter %s reads %0d, bench counted %0d", counter_name(i), value, u_ref.count[i]));
      else if (!exact[i] && u_ref.count[i] > 0 && value == 0)
        fail($sformatf("counter %s reads 0, bench counted %0d", counter_name(i), u_ref.count[i]));
    end
  endtask

  // start traffic in loopback or towards the far end
  task automatic traffic_on();
    u_xbar.eg_enable = 1'b1;
    u_xbar.eg_budget = -1;
    if (u_far.active) begin
      u_far.gen_enable = 1'b1;
      u_far.gen_budget = -1;
    end
  endtask

  // wait until n more flits have been delivered to ingress
  task automatic wait_delivered(int n, int limit);
    int target;
    int waited;
    target = u_ref.delivered_total + n;
    waited = 0;
    while (u_ref.delivered_total < target && waited < limit) begin
      cycles(8);
      waited += 8;
    end
    if (u_ref.delivered_total < target) fail($sformatf("only %0d of %0d flits delivered in %0d cycles", n - (target - u_ref.delivered_total), n, limit));
  endtask

  // print the NAK-to-replay figures and check every slot phase
  task automatic nak_report(logic print_figures);
    int missing;
    missing = 0;
    for (int p = 0; p < 8; p++) begin
      step($sformatf("NAK at slot phase %0d: %0d measured, worst %0d cycles", p, u_ref.nak_phase_count[p], u_ref.nak_phase_worst[p]));
      if (u_ref.nak_phase_count[p] == 0) missing++;
    end
    if (missing != 0) fail($sformatf("NAK-to-replay not measured at %0d of the 8 slot phases", missing));
    if (u_ref.nak_worst > 32) fail($sformatf("NAK-to-replay takes %0d clk_link cycles, over 32", u_ref.nak_worst));
    if (print_figures) $display("FIGURE nak_to_replay_cycles %0d", u_ref.nak_worst);
  endtask

  // drop single data flits with the NAK arriving at each slot phase in turn
  task automatic nak_phase_sweep(int rounds);
    for (int p = 0; p < 8; p++) begin
      u_channel.add_delay = 1;
      cycles(120);
      for (int r = 0; r < rounds; r++) begin
        u_channel.drop_data = 1;
        cycles(320);
      end
    end
  endtask

  task automatic random_faults(int percent);
    u_channel.drop_data_percent = percent;
    u_channel.flip_data_percent = percent;
    u_channel.fec_data_percent = percent;
    u_channel.drop_ctrl_percent = percent;
    u_channel.flip_ctrl_percent = percent;
    u_channel.fec_ctrl_percent = percent;
  endtask

  // counters whose count the bench knows exactly
  localparam logic [NUM_COUNTERS-1:0] EXACT_ALL = '1;
  localparam logic [NUM_COUNTERS-1:0] EXACT_LOSSY = ~((1 << CNT_RX_SEQ) | (1 << CNT_RX_DROP) | (1 << CNT_REPLAY_TIMEOUT) | (1 << CNT_RX_DATA));

  // sustained load both ways, for throughput and power
  task automatic test_workload();
    real tx_figure;
    real tx_data_figure;
    real rx_figure;
    int window;
    step("bring up with 32 credits a VC, go-back, coalescing at 8");
    link_setup(32, 1'b0, 8);
    u_ref.expect_no_nak = 1'b1;
    u_ref.expect_no_replay = 1'b1;
    traffic_on();
    wait_delivered(150, 20000);
    while ((link_cycle - u_ref.tx_grid) % 8 != 0) cycles(1);
    window = 8000;
    step($sformatf("measuring over %0d clk_link cycles", window));
    u_ref.window_begin();
    cycles(window);
    u_ref.window_end();
    tx_figure = real'(window) / real'(u_ref.window_tx_flits);
    tx_data_figure = real'(window) / real'(u_ref.window_tx_data);
    rx_figure = real'(window) / real'(u_ref.window_rx_flits);
    step($sformatf("%0d flits sent (%0d data), %0d accepted", u_ref.window_tx_flits, u_ref.window_tx_data, u_ref.window_rx_flits));
    $display("FIGURE tx_cycles_per_flit %0.3f", tx_figure);
    $display("FIGURE tx_data_cycles_per_flit %0.3f", tx_data_figure);
    $display("FIGURE rx_cycles_per_flit %0.3f", rx_figure);
    if (tx_figure > 8.0) fail($sformatf("transmit carries one flit per %0.3f clk_link cycles, over 8", tx_figure));
    if (rx_figure > 8.0) fail($sformatf("receive accepts one flit per %0.3f clk_link cycles, over 8", rx_figure));
    step("running on past the sequence wrap");
    while (u_ref.count[CNT_TX_DATA] < 1100 && failures == 0) cycles(64);
    drain(8000);
    check_counters(EXACT_ALL);
  endtask

  // go-back replay under random loss, and the NAK latency at every phase
  task automatic test_goback();
    step("bring up, go-back, NAK timer 24 slots");
    reg_write(REG_NAK_TIMER, 24);
    link_setup(24, 1'b0, 8);
    traffic_on();
    wait_delivered(40, 8000);
    step("NAK latency at each slot phase");
    nak_phase_sweep(2);
    nak_report(1'b0);
    step("random loss of flits and cells, 2% each kind");
    random_faults(2);
    cycles(14000);
    random_faults(0);
    drain(8000);
    step($sformatf("%0d flits replayed, %0d NAKs applied", u_ref.tx_replays, u_ref.rx_naks_applied));
    if (u_ref.tx_replays == 0) fail("no flit was replayed");
    check_counters(EXACT_LOSSY);
    short_pair_case();
    short_store_case(1'b0);
  endtask

  // selective replay, its latency and the resume after it
  task automatic test_selective();
    step("bring up, selective, NAK timer 24 slots");
    reg_write(REG_NAK_TIMER, 24);
    link_setup(24, 1'b1, 8);
    traffic_on();
    wait_delivered(40, 8000);
    step("NAK latency at each slot phase");
    nak_phase_sweep(2);
    nak_report(1'b1);
    if (u_ref.resume_count == 0) fail("no replay was followed by waiting fresh flits");
    $display("FIGURE replay_resume_idle_beats %0d", u_ref.resume_worst);
    if (u_ref.resume_worst != 0) fail($sformatf("%0d idle beats between a replay and the fresh flits after it", u_ref.resume_worst));

    step("six flits lost, the replays of two lost again, so only their ranges stay open");
    for (int round = 0; round < 3; round++) begin
      logic [9:0] lost;
      lost = u_ref.next_fresh + 10'd24;
      u_channel.drop_seqs = '{int'(lost), int'(lost + 10'd2), int'(lost + 10'd4), int'(lost + 10'd6), int'(lost + 10'd8),
                              int'(lost + 10'd10), int'(lost), int'(lost + 10'd4)};
      cycles(1600);
      if (u_channel.drop_seqs.size() != 0) fail($sformatf("flit %0d not lost twice as planned", lost));
      u_channel.drop_seqs.delete();
    end
    step("random loss of flits and cells, 2% each kind");
    random_faults(2);
    cycles(14000);
    random_faults(0);
    drain(8000);
    step($sformatf("%0d flits replayed, %0d NAKs applied", u_ref.tx_replays, u_ref.rx_naks_applied));
    check_counters(EXACT_LOSSY);
    short_store_case(1'b1);
    nak_burst_case();
    walk_bad_flit_case();
    walk_nak_timer_case();
  endtask

  // every kind of fault, both modes, crafted cells from a far end
  task automatic test_errors();
    logic [31:0] value;
    ctrl_cell_t c;
    int replays;
    int naks;
    int waited;

    step("go-back with CRC errors, FEC flags, lost flits and lost or corrupted cells");
    reg_write(REG_NAK_TIMER, 24);
    reg_write(REG_REPLAY_TIMEOUT, 48);
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    link_setup(24, 1'b0, 8);
    traffic_on();
    wait_delivered(30, 8000);
    random_faults(3);
    u_channel.trunc_percent = 1;
    u_channel.long_percent = 1;
    u_channel.gap_percent = 2;
    cycles(9000);
    random_faults(0);
    u_channel.trunc_percent = 0;
    u_channel.long_percent = 0;
    u_channel.gap_percent = 0;
    step($sformatf("%0d flits truncated and %0d sent with nine beats", u_channel.truncated, u_channel.lengthened));
    step("all cells lost for 100 slots, so the replay timer fires");
    u_channel.drop_all_ctrl = 1'b1;
    cycles(800);
    u_channel.drop_all_ctrl = 1'b0;
    step("egress flits with non-zero link fields");
    u_xbar.eg_format_errors_wanted = 3;
    u_xbar.eg_last_errors_wanted = 2;
    u_xbar.eg_gap_percent = 20;
    u_channel.retype_data = 3;
    cycles(600);
    u_xbar.eg_gap_percent = 0;
    drain(8000);
    check_counters(EXACT_LOSSY);
    reg_read(REG_COUNTERS + 4 * CNT_REPLAY_TIMEOUT, value);
    if (value == 0) fail("REPLAY_TIMEOUTS is 0 after 100 slots without a cell");
    reg_read(REG_IRQ_STATUS, value);
    if (value[IRQ_REPLAY_TIMEOUT] !== 1'b1 || value[IRQ_EG_FORMAT] !== 1'b1)
      fail($sformatf("IRQ_STATUS 0x%02h after a replay timeout and a format error", value));

    // Shed the idle beats that the gaps left in the channel, and keep the replay
    // timer out of the way, so that only a NAK can replay the nine-beat flit.
    step("one data flit with its last beat sent twice, a bad flit of nine beats");
    reg_write(REG_REPLAY_TIMEOUT, 1024);
    u_channel.cut_delay = 1000;
    cycles(400);
    u_channel.cut_delay = 0;
    traffic_on();
    wait_delivered(10, 4000);

    // Hold the ACK checks off until the verdict, because a slice that took the first
    // eight beats as a good flit would leave the receive model one flit behind.
    u_ref.ack_check_off = 1'b1;
    u_channel.long_last_seq = -1;
    u_channel.long_last_beat = 1'b1;
    u_channel.long_data = 1;
    waited = 0;
    while (u_channel.long_data != 0 && waited < 2000) begin
      cycles(8);
      waited += 8;
    end
    waited = 0;
    while (u_channel.long_last_seq >= 0 && !u_ref.replayed[u_channel.long_last_seq] && waited < 1000) begin
      cycles(8);
      waited += 8;
    end
    if (u_channel.long_last_seq < 0) fail("no nine-beat flit was sent");
    else if (!u_ref.replayed[u_channel.long_last_seq])
      fail($sformatf("data flit %0d with nine beats, the first eight good, was taken as good and not replayed within %0d cycles", u_channel.long_last_seq, waited));
    else u_ref.ack_check_off = 1'b0;
    drain(6000);

    // The flit before the idle cycle stays delivered, so the NAK names the next
    // number and the flit itself is never replayed.
    step("one data flit followed by two more beats, each after an idle cycle, a good flit and one CRC error");
    traffic_on();
    wait_delivered(10, 4000);
    naks = u_ref.tx_naks;
    u_channel.late_data = 1;
    waited = 0;
    while (u_channel.late_extras == 0 && waited < 2000) begin
      cycles(8);
      waited += 8;
    end
    if (u_channel.late_extras == 0) fail("no beats after an idle cycle were sent");
    waited = 0;
    while (u_ref.tx_naks == naks && waited < 400) begin
      cycles(8);
      waited += 8;
    end
    if (u_ref.tx_naks == naks) fail($sformatf("no NAK within %0d cycles of the beats after data flit %0d", waited, u_channel.late_seq));
    cycles(400);
    if (u_channel.late_seq >= 0 && u_ref.replayed[u_channel.late_seq])
      fail($sformatf("data flit %0d, followed by beats after an idle cycle, was replayed", u_channel.late_seq));
    drain(6000);
    check_counters(EXACT_LOSSY);

    step("selective with bursts of lost flits, filling the NAK table");
    link_reset(RESET_CYCLES);
    wait_link_registers();
    reg_write(REG_NAK_TIMER, 24);
    link_setup(24, 1'b1, 8);
    traffic_on();
    wait_delivered(30, 8000);
    for (int burst = 0; burst < 3; burst++) begin
      u_channel.drop_data_percent = 50;
      cycles(600);
      u_channel.drop_data_percent = 0;
      cycles(1200);
    end
    random_faults(2);
    cycles(3000);
    random_faults(0);
    drain(8000);
    check_counters(EXACT_LOSSY);

    step("far end: stale and out-of-window ACKs and NAKs, lost cells both ways");
    link_reset(RESET_CYCLES);
    loopback = 1'b0;
    u_ref.far_mode = 1'b1;
    u_far.active = 1'b1;
    u_far.restart();
    wait_link_registers();
    link_setup(24, 1'b0, 8);
    traffic_on();
    wait_delivered(30, 8000);
    u_channel.drop_ctrl_percent = 5;
    u_channel.flip_ctrl_percent = 5;
    u_far.drop_rx_data = 3;
    cycles(2000);
    u_channel.drop_ctrl_percent = 0;
    u_channel.flip_ctrl_percent = 0;
    cycles(1000);

    // Wait until the far end wants no NAK, because a crafted cell copies the
    // far end's own NAK, which the slice must answer with a replay.
    waited = 0;
    while (u_far.nak_wanted && waited < 4000) begin
      cycles(8);
      waited += 8;
    end
    if (u_far.nak_wanted) fail($sformatf("far end still wants flit %0d after %0d cycles", u_far.expected, waited));
    for (int round = 0; round < 4; round++) begin
      replays = u_ref.tx_replays;
      u_ref.expect_no_replay = 1'b1;
      c = u_far.current_cell();
      if (c.nak_count != 0) fail($sformatf("round %0d: the far end wants flit %0d, so the crafted cell carries a live NAK", round, u_far.expected));
      case (round)
        0: c.ack_seq = u_far.expected - 10'd40;
        1: c.ack_seq = u_ref.next_fresh + 10'd300;
        2: begin
          c.nak_count = 3'd1;
          c.ranges[0].first = u_ref.peer_ack - 10'd20;
          c.ranges[0].last = u_ref.peer_ack - 10'd20;
        end
        default: begin
          c.nak_count = 3'd1;
          c.ranges[0].first = u_ref.next_fresh + 10'd200;
          c.ranges[0].last = u_ref.next_fresh + 10'd200;
        end
      endcase
      u_far.craft(c, 0);
      cycles(400);
      u_ref.expect_no_replay = 1'b0;
    end
    drain(8000);
    loopback = 1'b1;
  endtask

  // start-up credits, zero credit, lost credit cells and the refresh timer
  task automatic test_credits();
    logic [7:0] credits [NUM_VC];
    int waited;
    credits = '{8'd0, 8'd1, 8'd2, 8'd5, 8'd8, 8'd16, 8'd40, 8'd255};
    step("credits 0, 1, 2, 5, 8, 16, 40 and 255 on VCs 0 to 7");
    reg_write(REG_ACK_TIMER, 16);
    reg_write(REG_REFRESH_TIMER, 40);
    link_setup_vc(credits, 1'b0, 8);
    cycles(900);
    for (int v = 0; v < NUM_VC; v++)
      if (u_xbar.eg_granted[v] != credits[v]) fail($sformatf("VC %0d got %0d start-up credits, CREDIT_INIT is %0d", v, u_xbar.eg_granted[v], credits[v]));

    step("traffic on every VC, with credit cells corrupted and lost");
    traffic_on();
    wait_delivered(60, 8000);
    u_channel.flip_credit_cells = 4;
    cycles(1500);
    u_channel.drop_ctrl = 3;
    cycles(1500);
    drain(6000);
    if (u_xbar.eg_flits_epoch[0] != 0) fail("flits sent on VC 0, which has no credit");

    step("last credit cell lost after traffic stops, repaired by the refresh timer");
    u_xbar.eg_budget = 20;
    u_xbar.eg_enable = 1'b1;
    waited = 0;
    while ((u_xbar.eg_budget != 0 || u_ref.undelivered() != 0 || !u_xbar.idle()) && waited < 4000) begin
      cycles(8);
      waited += 8;
    end
    u_channel.drop_all_ctrl = 1'b1;
    cycles(8 * 24);
    u_channel.drop_all_ctrl = 1'b0;
    cycles(8 * 50);
    u_ref.check_credits_settled();

    step("refresh cells every 40 slots while idle");
    for (int i = 0; i < 3; i++) begin
      waited = u_ref.cells_seen;
      while (u_ref.cells_seen == waited) cycles(8);
      if (i > 0 && (u_ref.cell_interval < 8 * 39 || u_ref.cell_interval > 8 * 41))
        fail($sformatf("idle cells %0d clk_link cycles apart, REFRESH_TIMER is 40 slots", u_ref.cell_interval));
    end
    drain(4000);
    check_counters(EXACT_LOSSY);
  endtask

  // ingress backpressure within and beyond the allowance
  task automatic test_ingress();
    logic [31:0] value;
    step("ready low for four cycles at a time, no flit may be lost");
    link_setup(24, 1'b0, 8);
    u_ref.expect_no_nak = 1'b1;
    u_ref.expect_no_replay = 1'b1;
    traffic_on();
    wait_delivered(30, 8000);
    for (int k = 0; k < 32; k++) begin
      cycles(120 + 2 * (k % 8));
      u_xbar.ig_stall_ticks = 4;
    end
    cycles(200);
    reg_read(REG_COUNTERS + 4 * CNT_RX_DROP, value);
    if (value != 0) fail($sformatf("RX_DROPS is %0d after stalls within the allowance", value));
    u_ref.expect_no_nak = 1'b0;
    u_ref.expect_no_replay = 1'b0;

    step("random ready at 55%, with a per-beat scoreboard");
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    u_ref.drops_possible = 1'b1;
    u_xbar.ig_ready_percent = 55;
    u_xbar.ig_credit_jitter = 6;
    cycles(9000);
    u_xbar.ig_ready_percent = 100;
    drain(10000);
    reg_read(REG_COUNTERS + 4 * CNT_RX_DROP, value);
    step($sformatf("%0d flits dropped at a full store", value));
    if (value == 0) fail("RX_DROPS is 0 with ingress ready at 55%");
    reg_read(REG_IRQ_STATUS, value);
    if (value[IRQ_RX_DROP] !== 1'b1) fail("IRQ_STATUS.rx_drop not set after drops");
    if (apb_irq !== 1'b1) fail("apb_irq low with rx_drop pending and enabled");
    allowance_case();
    drop_place_case();
  endtask

  // full window, replay timeout and the sequence wrap
  task automatic test_window();
    int waited;
    step("bring up, replay timeout 160 slots");
    reg_write(REG_REPLAY_TIMEOUT, 160);
    link_setup(64, 1'b0, 8);
    traffic_on();
    wait_delivered(30, 8000);
    step("every cell lost, so the window fills");
    u_channel.drop_all_ctrl = 1'b1;
    cycles(2600);
    if (u_ref.max_outstanding != WINDOW) fail($sformatf("at most %0d flits outstanding with no ACK, window is %0d", u_ref.max_outstanding, WINDOW));
    u_channel.drop_all_ctrl = 1'b0;
    step($sformatf("%0d flits replayed after the timeout", u_ref.tx_replays));
    if (u_ref.tx_replays == 0) fail("no replay after the replay timeout");
    step("running past the sequence wrap");
    waited = 0;
    while (u_ref.count[CNT_TX_DATA] < 1100 && waited < 20000) begin
      cycles(64);
      waited += 64;
    end
    if (u_ref.count[CNT_TX_DATA] < 1100) fail("sequence numbers did not wrap");
    drain(8000);
    check_counters(EXACT_LOSSY);
  endtask

  // coalescing, timers and receive mode changed under traffic
  task automatic test_modes();
    int start;
    int waited;
    step("go-back, coalescing 1, 4 and 8 under load");
    link_setup(32, 1'b0, 8);
    traffic_on();
    wait_delivered(30, 8000);
    foreach (u_ref.count[i]) ;
    for (int n = 0; n < 3; n++) begin
      int coalesce;
      coalesce = n == 0 ? 1 : n == 1 ? 4 : 0;
      reg_write(REG_CTRL, ctrl_value(1'b1, 1'b0, coalesce));
      u_ref.cfg_coalesce = coalesce == 0 ? 8 : coalesce;
      u_ref.window_begin();
      cycles(1600);
      u_ref.window_end();
      step($sformatf("coalescing %0d: %0d data flits in %0d", u_ref.cfg_coalesce, u_ref.window_tx_data, u_ref.window_tx_flits));
    end

    step("NAK timer 30 slots, first two NAK cells lost");
    reg_write(REG_NAK_TIMER, 30);
    u_channel.drop_nak_cells = 2;
    start = u_ref.nak_cells_seen;
    u_channel.drop_data = 1;
    waited = 0;
    while (u_ref.nak_cells_seen < start + 3 && waited < 3000) begin
      cycles(8);
      waited += 8;
    end
    if (u_ref.nak_cells_seen < start + 3) fail("NAK not repeated by the NAK timer");
    else if (u_ref.nak_interval < 8 * 29 || u_ref.nak_interval > 8 * 31)
      fail($sformatf("NAK repeated after %0d clk_link cycles, NAK_TIMER is 30 slots", u_ref.nak_interval));
    cycles(400);

    step("ACK timer 20 then 60 slots after a short burst");
    foreach (u_ref.count[i]) ;
    for (int t = 0; t < 2; t++) begin
      int timer;
      timer = t == 0 ? 20 : 60;
      reg_write(REG_ACK_TIMER, timer);
      drain(4000);
      cycles(200);
      start = u_ref.cells_seen;
      u_xbar.eg_budget = 3;
      u_xbar.eg_enable = 1'b1;
      waited = 0;
      while ((u_ref.cells_seen == start || u_ref.last_cell_cycle < u_ref.last_rx_data_cycle) && waited < 4000) begin
        cycles(8);
        waited += 8;
      end
      if (u_ref.last_cell_cycle - u_ref.last_rx_data_cycle > 8 * (timer + 4))
        fail($sformatf("ACK cell %0d clk_link cycles after the last flit, ACK_TIMER is %0d slots", u_ref.last_cell_cycle - u_ref.last_rx_data_cycle, timer));
      step($sformatf("ACK cell %0d clk_link cycles after the last flit", u_ref.last_cell_cycle - u_ref.last_rx_data_cycle));
    end

    step("refresh timer 30 then 70 slots while idle");
    for (int t = 0; t < 2; t++) begin
      int timer;
      timer = t == 0 ? 30 : 70;
      reg_write(REG_REFRESH_TIMER, timer);
      for (int i = 0; i < 3; i++) begin
        start = u_ref.cells_seen;
        while (u_ref.cells_seen == start) cycles(8);
        if (i > 0 && (u_ref.cell_interval < 8 * (timer - 1) || u_ref.cell_interval > 8 * (timer + 1)))
          fail($sformatf("idle cells %0d clk_link cycles apart, REFRESH_TIMER is %0d slots", u_ref.cell_interval, timer));
      end
    end

    step("selective written while up, then applied by a restart under traffic");
    reg_write(REG_ACK_TIMER, 64);
    reg_write(REG_REFRESH_TIMER, 1024);
    traffic_on();
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
    u_ref.cfg_selective = 1'b1;
    cycles(1500);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 8));
    u_ref.set_enable(1'b0);
    cycles(300);
    if (u_xbar.link_up) fail("xb_eg_link_up still high with CTRL.enable low");
    link_enable(1'b1, 8);
    if (u_ref.rx_selective !== 1'b1) fail("selective mode not applied at the restart");
    u_channel.drop_data = 2;
    cycles(3000);
    drain(8000);
    ack_timer_case();
  endtask

  // run traffic for a while after a reset and check it drains
  task automatic traffic_check(int flits);
    traffic_on();
    wait_delivered(flits, 8000);
  endtask

  // each reset alone and together, at minimum length, and around APB transfers
  task automatic test_resets();
    logic [31:0] value;
    logic error;
    logic cut;
    int falls;

    step("rst_n alone in mid-traffic, 32 clk_link cycles");
    link_setup(16, 1'b0, 8);
    traffic_check(40);
    link_reset(RESET_CYCLES);
    wait_link_registers();
    reg_expect(REG_CTRL, 32'h80, "CTRL after rst_n");
    reg_expect(REG_COUNTERS + 4 * CNT_TX_DATA, 0, "TX_DATA_FLITS after rst_n");
    link_setup(16, 1'b0, 8);
    traffic_check(40);

    step("presetn alone in mid-traffic, 4 pclk cycles");
    falls = u_xbar.link_falls;
    apb_reset(PRESET_CYCLES);
    u_apb.access(1'b0, REG_ID, '0, value, error, cut);
    if (error || value !== ID_VALUE) fail($sformatf("ID reads 0x%08h in the first access after presetn", value));
    check_wait(REG_ID, error);
    reg_expect(REG_CTRL, ctrl_value(1'b1, 1'b0, 8), "CTRL after presetn");
    traffic_check(40);
    if (u_xbar.link_falls != falls) fail("the link went down on presetn");

    step("ID and STATUS read with the setup phase on each of the first four pclk edges after presetn rises");
    for (int setup_edge = 1; setup_edge <= 4; setup_edge++) begin
      for (int which = 0; which < 2; which++) begin
        logic [11:0] address;
        logic [31:0] expected;
        address = which == 0 ? REG_ID : REG_STATUS;
        expected = which == 0 ? ID_VALUE : 32'h2;
        fork
          apb_reset(PRESET_CYCLES);
          begin
            @(negedge pclk);
            repeat (PRESET_CYCLES + setup_edge - 2) @(negedge pclk);
            u_apb.access(1'b0, address, '0, value, error, cut);
          end
        join
        if (u_apb.last_setup_edge != setup_edge) fail($sformatf("apb: setup phase on pclk edge %0d after presetn rose, %0d planned", u_apb.last_setup_edge, setup_edge));
        if (error || cut || value !== expected)
          fail($sformatf("apb: read of 0x%03h with its setup phase on pclk edge %0d after presetn rose gave 0x%08h, pslverr %b, expected 0x%08h",
                         address, setup_edge, value, error, expected));
        check_wait(address, error);
        note($sformatf("0x%03h with its setup phase on pclk edge %0d after presetn rose: %0d wait states", address, setup_edge, u_apb.last_wait));
      end
    end
    if (u_xbar.link_falls != falls) fail("the link went down on presetn");

    step("both resets together at minimum length");
    fork
      link_reset(RESET_CYCLES);
      apb_reset(PRESET_CYCLES);
    join
    wait_link_registers();
    reg_expect(REG_CTRL, 32'h80, "CTRL after both resets");
    link_setup(16, 1'b0, 8);
    traffic_check(40);
    drain(6000);

    step("rst_n in each pclk cycle of a link register read");
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          u_apb.access(1'b0, REG_ACK_TIMER, '0, value, error, cut);
          if (cut) fail("access cut without presetn");
          else if (!error && value !== 32'd64) fail($sformatf("ACK_TIMER reads 0x%08h without pslverr, rst_n falling in pclk cycle %0d of the access", value, k));
        end
        begin
          @(negedge pclk);
          repeat (k) @(negedge pclk);
          link_reset(RESET_CYCLES);
        end
      join
      wait_link_registers();
      reg_expect(REG_ACK_TIMER, 32'd64, "ACK_TIMER after rst_n");
    end

    step("rst_n in each pclk cycle of two back-to-back link register reads");
    for (int k = 0; k < 16; k++) begin
      logic write [2];
      logic [11:0] address [2];
      logic [31:0] wdata [2];
      logic [31:0] rdata [2];
      logic errors [2];
      write = '{1'b0, 1'b0};
      address = '{REG_ACK_TIMER, REG_REFRESH_TIMER};
      wdata = '{32'd0, 32'd0};
      fork
        begin
          u_apb.access_pair(write, address, wdata, rdata, errors, cut);
          if (cut) fail("back-to-back accesses cut without presetn");
          else if (!errors[0] && rdata[0] !== 32'd64 || !errors[1] && rdata[1] !== 32'd1024)
            fail($sformatf("ACK_TIMER and REFRESH_TIMER read 0x%08h and 0x%08h without pslverr, rst_n falling in pclk cycle %0d", rdata[0], rdata[1], k));
        end
        begin
          @(negedge pclk);
          repeat (k) @(negedge pclk);
          link_reset(RESET_CYCLES);
        end
      join
      wait_link_registers();
    end

    step("presetn in each pclk cycle of a link register write");
    for (int k = 0; k < 12; k++) begin
      fork
        u_apb.access(1'b1, REG_NAK_TIMER, 32'd300 + k, value, error, cut);
        begin
          @(negedge pclk);
          repeat (k) @(negedge pclk);
          apb_reset(PRESET_CYCLES);
        end
      join
      u_apb.access(1'b0, REG_NAK_TIMER, '0, value, error, cut);
      if (error || cut) fail($sformatf("first access after presetn in cycle %0d ended with pslverr", k));
      else if (value != 32'd256 && value != 32'd300 + k)
        fail($sformatf("NAK_TIMER reads %0d after a write cut by presetn", value));
      reg_write(REG_NAK_TIMER, 32'd256);
      reg_expect(REG_NAK_TIMER, 32'd256, "NAK_TIMER after a write that followed presetn");
    end

    step("access in the first pclk cycle after rst_n ends");
    link_reset(RESET_CYCLES);
    u_apb.access(1'b0, REG_CTRL, '0, value, error, cut);
    if (!error && value !== 32'h80) fail($sformatf("CTRL reads 0x%08h just after rst_n", value));
    wait_link_registers();
    reg_expect(REG_CTRL, 32'h80, "CTRL after rst_n");

    step("scan shift, then rst_n, then traffic");
    u_ref.armed = 1'b0;
    u_xbar.armed = 1'b0;
    tx_zero_check = 1'b0;
    @(negedge scan_clk);
    @(negedge clk_link);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (20) begin
      @(negedge scan_clk);
      scan_in = $urandom;
    end
    scan_en = 1'b0;
    @(negedge scan_clk);
    @(negedge clk_link);
    scan_mode = 1'b0;

    // Forget the slice's epoch. On a gate netlist the shift loads every
    // flop, own_epoch too, which rst_n does not clear, so it leaves an
    // arbitrary epoch as power-up does. The RTL has no chains and keeps it.
    u_ref.dut_epoch_known = 1'b0;
    link_reset(RESET_CYCLES);
    apb_reset(PRESET_CYCLES);
    wait_link_registers();
    link_setup(16, 1'b0, 8);
    traffic_check(40);
    drain(6000);
    check_counters(EXACT_ALL);
    reset_traffic_case();
    reset_start_cell_case();
  endtask

  // one end restarts alone against a far end
  task automatic test_restart();
    logic [31:0] value;
    int rises;
    step("far end up with traffic both ways");
    loopback = 1'b0;
    u_ref.far_mode = 1'b1;
    u_far.active = 1'b1;
    u_far.restart();
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    link_setup(16, 1'b0, 8);
    traffic_on();
    wait_delivered(30, 8000);

    step("far end restarts alone, with ingress stalling so flits are partial");
    u_xbar.ig_ready_percent = 50;
    u_ref.drops_possible = 1'b1;
    rises = u_xbar.link_rises;
    cycles(50);
    u_far.restart();
    u_xbar.ig_credits_while_down = 8;
    wait_link_up_again(rises);
    u_xbar.ig_ready_percent = 100;
    reg_read(REG_COUNTERS + 4 * CNT_LINK_RESTART, value);
    if (value != 1) fail($sformatf("LINK_RESTARTS reads %0d after one far-end restart", value));
    reg_read(REG_IRQ_STATUS, value);
    if (value[IRQ_LINK_RESTART] !== 1'b1) fail("IRQ_STATUS.link_restart not set after a restart");
    if (apb_irq !== 1'b1) fail("apb_irq low with link_restart pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_read(REG_IRQ_STATUS, value);
    if (value[IRQ_LINK_RESTART] !== 1'b0) fail("IRQ_STATUS.link_restart not cleared by writing 1");
    step($sformatf("%0d partial egress and %0d partial ingress flits dropped", u_xbar.eg_partial_dropped, u_xbar.ig_partial_dropped));
    traffic_on();
    wait_delivered(30, 8000);

    step("slice rst_n alone while the far end is up");
    u_xbar.ig_ready_percent = 60;
    link_reset(RESET_CYCLES);
    u_xbar.ig_ready_percent = 100;
    wait_link_registers();
    link_setup(16, 1'b0, 8);
    traffic_on();
    wait_delivered(30, 8000);
    if (u_far.restarts == 0) fail("far end never saw the slice restart");

    step("CTRL.enable low then high while the far end is up");
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 8));
    u_ref.set_enable(1'b0);
    cycles(400);
    link_enable(1'b0, 8);
    traffic_on();
    wait_delivered(30, 8000);
    drain(8000);
    loopback = 1'b1;
  endtask

  task automatic wait_link_up_again(int rises);
    int waited;
    waited = 0;
    while (u_xbar.link_rises == rises && waited < 4000) begin
      cycles(8);
      waited += 8;
    end
    if (u_xbar.link_rises == rises) fail("xb_eg_link_up did not fall and rise again after a restart");
    else step($sformatf("link back up after %0d cycles", waited));
  endtask

  // register map, reset values, errors and interrupts
  task automatic test_apb();
    logic [31:0] value;
    logic error;
    logic cut;
    logic [11:0] unmapped [$];
    int count_start;
    int count_end;

    step("reset values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 32'h0, "STATUS");
    reg_expect(REG_CTRL, 32'h80, "CTRL");
    reg_expect(REG_ACK_TIMER, 32'd64, "ACK_TIMER");
    reg_expect(REG_NAK_TIMER, 32'd256, "NAK_TIMER");
    reg_expect(REG_REPLAY_TIMEOUT, 32'd1024, "REPLAY_TIMEOUT");
    reg_expect(REG_REFRESH_TIMER, 32'd1024, "REFRESH_TIMER");
    for (int v = 0; v < NUM_VC; v++) reg_expect(REG_CREDIT_INIT + 12'(4 * v), 32'd0, $sformatf("CREDIT_INIT[%0d]", v));
    reg_read(REG_LINK_STATUS, value);
    if (value[0] !== 1'b0 || value[2] !== 1'b0 || value[3] !== 1'b0 || value[31:4] !== '0) fail($sformatf("LINK_STATUS reads 0x%08h before enable", value));
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    for (int i = 0; i < NUM_COUNTERS; i++)
      if (i != CNT_TX_CTRL && i != CNT_RX_CTRL) reg_expect(REG_COUNTERS + 12'(4 * i), 32'd0, counter_name(i));

    step("write and read back every writable field");
    for (int pattern = 0; pattern < 2; pattern++) begin
      logic [31:0] bits;
      bits = pattern == 0 ? 32'hFFFF_FFFF : 32'h5A5A_A5A5;
      reg_write(REG_ACK_TIMER, bits);
      reg_expect(REG_ACK_TIMER, bits & 32'hFFFF, "ACK_TIMER");
      reg_write(REG_NAK_TIMER, ~bits);
      reg_expect(REG_NAK_TIMER, ~bits & 32'hFFFF, "NAK_TIMER");
      reg_write(REG_REPLAY_TIMEOUT, bits ^ 32'h1234);
      reg_expect(REG_REPLAY_TIMEOUT, (bits ^ 32'h1234) & 32'hFFFF, "REPLAY_TIMEOUT");
      reg_write(REG_REFRESH_TIMER, bits ^ 32'h4321);
      reg_expect(REG_REFRESH_TIMER, (bits ^ 32'h4321) & 32'hFFFF, "REFRESH_TIMER");
      for (int v = 0; v < NUM_VC; v++) begin
        reg_write(REG_CREDIT_INIT + 12'(4 * v), bits ^ v);
        reg_expect(REG_CREDIT_INIT + 12'(4 * v), (bits ^ v) & 32'hFF, $sformatf("CREDIT_INIT[%0d]", v));
      end
      reg_write(REG_IRQ_ENABLE, bits);
      reg_expect(REG_IRQ_ENABLE, bits & 32'h1F, "IRQ_ENABLE");
      reg_write(REG_CTRL, pattern == 0 ? 32'hFFFF_FF32 : 32'h0000_0050);
      reg_expect(REG_CTRL, pattern == 0 ? 32'h32 : 32'h50, "CTRL");
    end
    reg_write(REG_CTRL, 32'h80);
    reg_write(REG_ACK_TIMER, 64);
    reg_write(REG_NAK_TIMER, 256);
    reg_write(REG_REPLAY_TIMEOUT, 1024);
    reg_write(REG_REFRESH_TIMER, 1024);
    reg_write(REG_IRQ_ENABLE, 0);

    step("back-to-back accesses, a link access waiting for the acknowledge of the one before to drop");
    for (int i = 0; i < 2; i++) begin
      pair_access(1'b1, REG_ACK_TIMER, 32'd100 + i, 1'b0, REG_ACK_TIMER, 32'd100 + i);
      pair_access(1'b1, REG_IRQ_ENABLE, 32'h15 + i, 1'b0, REG_IRQ_ENABLE, 32'h15 + i);
      pair_access(1'b1, REG_REPLAY_TIMEOUT, 32'd500 + i, 1'b0, REG_REPLAY_TIMEOUT, 32'd500 + i);
    end
    pair_access(1'b1, REG_REFRESH_TIMER, 32'd900, 1'b0, REG_ID, ID_VALUE);
    pair_access(1'b0, REG_ID, '0, 1'b0, REG_NAK_TIMER, 32'd256);
    pair_access(1'b0, REG_REFRESH_TIMER, '0, 1'b0, REG_STATUS, 32'h0);
    pair_access(1'b0, REG_STATUS, '0, 1'b0, REG_REFRESH_TIMER, 32'd900);
    reg_write(REG_ACK_TIMER, 64);
    reg_write(REG_REPLAY_TIMEOUT, 1024);
    reg_write(REG_REFRESH_TIMER, 1024);
    reg_write(REG_IRQ_ENABLE, 0);

    step("writes to read-only registers are ignored");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_LINK_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    reg_read(REG_LINK_STATUS, value);
    if (value[0] !== 1'b0 || value[2] !== 1'b0 || value[3] !== 1'b0) fail($sformatf("LINK_STATUS reads 0x%08h after a write", value));

    step("pslverr on unmapped addresses");
    unmapped = '{12'h008, 12'h00C, 12'h0FC, 12'h114, 12'h11C, 12'h140 + 12'h00C, 12'h160, 12'h17C, 12'h1B8, 12'h200, 12'h800, 12'hFFC, 12'h101, 12'h106, 12'h003};
    foreach (unmapped[i]) begin
      u_apb.access(1'b0, unmapped[i], '0, value, error, cut);
      if (error !== 1'b1) fail($sformatf("read of unmapped 0x%03h without pslverr", unmapped[i]));
      u_apb.access(1'b1, unmapped[i], 32'hFFFF_FFFF, value, error, cut);
      if (error !== 1'b1) fail($sformatf("write of unmapped 0x%03h without pslverr", unmapped[i]));
    end
    reg_expect(REG_CTRL, 32'h80, "CTRL after unmapped writes");

    step("pslverr on link registers while rst_n is low");
    link_reset_assert();
    cycles(200);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS.link_in_reset low during rst_n (0x%08h)", value));
    u_apb.access(1'b0, REG_CTRL, '0, value, error, cut);
    if (error !== 1'b1) fail("CTRL read during rst_n without pslverr");
    if (u_apb.last_wait != 0) fail($sformatf("CTRL read during rst_n ended %0d pclk cycles late", u_apb.last_wait));
    u_apb.access(1'b1, REG_ACK_TIMER, 32'd99, value, error, cut);
    if (error !== 1'b1) fail("ACK_TIMER write during rst_n without pslverr");
    reg_expect(REG_ID, ID_VALUE, "ID during rst_n");
    @(negedge clk_link);
    rst_n = 1'b1;
    wait_link_registers();
    reg_expect(REG_ACK_TIMER, 32'd64, "ACK_TIMER after a write during rst_n");

    step("link status and interrupts with traffic");
    link_setup(16, 1'b0, 8);
    reg_read(REG_LINK_STATUS, value);
    if (value[1:0] !== 2'b11) fail($sformatf("LINK_STATUS reads 0x%08h with the link up", value));
    reg_read(REG_STATUS, value);
    if (value[2:0] !== 3'b010) fail($sformatf("STATUS reads 0x%08h with the link up", value));
    traffic_on();
    wait_delivered(20, 8000);
    u_xbar.eg_format_errors_wanted = 1;
    cycles(200);
    reg_read(REG_IRQ_STATUS, value);
    if (value !== 32'h10) fail($sformatf("IRQ_STATUS reads 0x%08h after one format error", value));
    cycles(40);
    if (apb_irq !== 1'b0) fail("apb_irq high with IRQ_ENABLE at 0");
    reg_write(REG_IRQ_ENABLE, 32'h10);
    cycles(60);
    if (apb_irq !== 1'b1) fail("apb_irq low with eg_format_error pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h0F);
    reg_expect(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after writing 1 to other bits");
    reg_write(REG_IRQ_STATUS, 32'h10);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing 1 to clear");
    cycles(60);
    if (apb_irq !== 1'b0) fail("apb_irq high after its cause was cleared");
    reg_expect(REG_COUNTERS + 4 * CNT_EG_FORMAT, 32'd1, "EG_FORMAT_ERRORS");

    step("counter clear against increments");
    for (int i = 0; i < 3; i++) begin
      count_start = u_ref.count[CNT_TX_DATA];
      u_apb.access(1'b1, REG_COUNTERS + 4 * CNT_TX_DATA, 32'h1234, value, error, cut);
      count_end = u_ref.count[CNT_TX_DATA];
      cycles(100 + 37 * i);
      u_apb.access(1'b0, REG_COUNTERS + 4 * CNT_TX_DATA, '0, value, error, cut);
      if (int'(value) > u_ref.count[CNT_TX_DATA] + 3 - count_start || int'(value) + 3 < (u_ref.count[CNT_TX_DATA] - count_end) - 8)
        fail($sformatf("TX_DATA_FLITS reads %0d after a clear, bench counted %0d to %0d since", value, u_ref.count[CNT_TX_DATA] - count_end, u_ref.count[CNT_TX_DATA] - count_start));
    end
    drain(6000);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      reg_write(REG_COUNTERS + 12'(4 * i), 32'd0);
      u_ref.count[i] = 0;
    end
    for (int i = 0; i < NUM_COUNTERS; i++)
      if (i != CNT_TX_CTRL && i != CNT_RX_CTRL) reg_expect(REG_COUNTERS + 12'(4 * i), 32'd0, counter_name(i));

    step("clk_sw_phase moved by one clk_link cycle, so phase_error sets");
    reg_write(REG_IRQ_ENABLE, 32'h04);
    u_xbar.armed = 1'b0;
    u_ref.armed = 1'b0;
    sw_phase_shift = 1'b1;
    cycles(200);
    reg_read(REG_STATUS, value);
    if (value[2] !== 1'b1) fail($sformatf("STATUS reads 0x%08h with clk_sw_phase off by one cycle", value));
    reg_read(REG_LINK_STATUS, value);
    if (value[2] !== 1'b1) fail($sformatf("LINK_STATUS reads 0x%08h with clk_sw_phase off by one cycle", value));
    reg_read(REG_IRQ_STATUS, value);
    if (value[IRQ_PHASE_ERROR] !== 1'b1) fail("IRQ_STATUS.phase_error not set");
    cycles(40);
    if (apb_irq !== 1'b1) fail("apb_irq low with phase_error pending and enabled");
    sw_phase_shift = 1'b0;
    link_reset(RESET_CYCLES);
    wait_link_registers();
    reg_read(REG_STATUS, value);
    if (value[2] !== 1'b0) fail($sformatf("STATUS reads 0x%08h after rst_n with clk_sw_phase restored", value));
    if (apb_irq !== 1'b0) fail("apb_irq high after rst_n");
    link_setup(8, 1'b0, 8);
    traffic_check(20);
    drain(4000);
  endtask

  // wait for the far end and the slice to exchange traffic again
  task automatic far_traffic_check(int flits, int limit);
    traffic_on();
    wait_delivered(flits, limit);
  endtask

  // send n flits and wait until the far end holds them, unacknowledged
  task automatic send_and_hold(int n);
    int waited;
    u_xbar.eg_budget = n;
    u_xbar.eg_enable = 1'b1;
    waited = 0;
    while ((u_xbar.eg_budget != 0 || u_ref.eg_queue.size() != 0 || u_far.expected != u_ref.next_fresh) && waited < 2000) begin
      cycles(4);
      waited += 4;
    end
    if (waited >= 2000)
      fail($sformatf("%0d flits not sent to the far end (budget left %0d, %0d staged, far end expects %0d, next fresh %0d, link up %b)",
                     n, u_xbar.eg_budget, u_ref.eg_queue.size(), u_far.expected, u_ref.next_fresh, u_xbar.link_up));
    if (waited >= 2000)
      note($sformatf("channel depth %0d add %0d cut %0d, far end up %b with %0d crafted cells, %0d link credits on VC 0, oldest unacknowledged %0d",
                     u_channel.depth(), u_channel.add_delay, u_channel.cut_delay, u_far.up, u_far.crafted.size(), u_xbar.eg_credits[0], u_ref.peer_ack));
  endtask

  // counterexamples of the link protocol model
  task automatic test_cases();
    logic [7:0] credits [NUM_VC];
    int waited;
    int restarts;

    step("lost last cell: 2 credits on VC 0, the cell after the credit return corrupted");
    for (int timer = 0; timer < 2; timer++) begin
      credits = '{8'd2, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0};
      if (timer == 1) begin
        link_reset(RESET_CYCLES);
        wait_link_registers();
      end
      reg_write(REG_REFRESH_TIMER, timer == 0 ? 4 : 1024);
      link_setup_vc(credits, 1'b0, 8);
      cycles(400);
      u_xbar.ig_credit_delay = 40;
      u_xbar.eg_budget = 2;
      u_xbar.eg_enable = 1'b1;
      waited = 0;
      while ((u_ref.ig_returned[0] < 2 || u_xbar.eg_budget != 0) && waited < 4000) begin
        cycles(1);
        waited++;
      end
      u_channel.flip_ctrl = 1;
      waited = 0;
      while (u_channel.flip_ctrl != 0 && waited < 4000) begin
        cycles(8);
        waited += 8;
      end
      if (u_channel.flip_ctrl != 0) fail("no cell followed the credit return");
      waited = 0;
      while (u_xbar.eg_credits[0] != 2 && waited < 8 * (timer == 0 ? 40 : 1100)) begin
        cycles(8);
        waited += 8;
      end
      if (u_xbar.eg_credits[0] != 2) fail($sformatf("VC 0 holds %0d credits after the lost cell, refresh timer %0d", u_xbar.eg_credits[0], timer == 0 ? 4 : 1024));
      else step($sformatf("credits back %0d cycles after the lost cell", waited));
      u_xbar.ig_credit_delay = 2;
      u_xbar.eg_enable = 1'b0;
      drain(4000);
    end

    step("crossbar holds ingress flits across a restart of the far end");
    link_reset(RESET_CYCLES);
    loopback = 1'b0;
    u_ref.far_mode = 1'b1;
    u_far.active = 1'b1;
    u_far.restart();
    wait_link_registers();
    credits = '{8'd2, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0};
    link_setup_vc(credits, 1'b0, 8);
    u_xbar.ig_credit_delay = 100000;
    u_far.gen_budget = 1;
    u_far.gen_enable = 1'b1;
    wait_delivered(1, 4000);
    restarts = u_xbar.link_rises;
    u_far.restart();
    wait_link_up_again(restarts);
    u_xbar.ig_credit_delay = 2;
    far_traffic_check(20, 8000);
    drain(8000);

    step("two quick resets of the slice against an up far end");
    link_setup(8, 1'b0, 8);
    far_traffic_check(10, 8000);
    restarts = u_far.restarts;
    link_reset(RESET_CYCLES);
    cycles(RESET_CYCLES);
    link_reset(RESET_CYCLES);
    wait_link_registers();
    link_setup(8, 1'b0, 8);
    far_traffic_check(20, 8000);
    if (u_far.restarts == restarts) fail("far end never restarted after the slice's resets");
    drain(8000);

    for (int offset = 0; offset < 24; offset += 11) begin
      step($sformatf("far end reset %0d cycles after the slice came up, its start cells still on the way", offset));
      link_reset(RESET_CYCLES);
      u_far.rx_delay = 1000;
      wait_link_registers();
      for (int v = 0; v < NUM_VC; v++) begin
        reg_write(REG_CREDIT_INIT + 12'(4 * v), 8);
        u_ref.credit_init[v] = 8;
        u_xbar.ig_capacity[v] = 8;
        u_far.credit_init[v] = 8;
      end
      u_far.restart();
      link_enable(1'b0, 8);
      cycles(offset);
      if (u_far.up) fail("far end already up, case not reached");
      restarts = u_xbar.link_rises;
      u_far.restart();
      far_traffic_check(20, 8000);
      if (!u_far.up) fail("far end not up after its reset during the start");
      drain(8000);
      u_far.rx_delay = 0;
      cycles(1200);
    end

    step("stale start cell reaching the slice after its reset and enable");
    link_reset(RESET_CYCLES);
    u_channel.add_delay = 1200;
    wait_link_registers();
    u_far.restart();
    link_setup(8, 1'b0, 8);
    u_xbar.eg_budget = 1;
    u_xbar.eg_enable = 1'b1;
    waited = 0;
    while (u_ref.count[CNT_TX_DATA] == 0 && waited < 4000) begin
      cycles(1);
      waited++;
    end
    restarts = u_ref.stale_start_cells;
    link_reset(RESET_CYCLES);
    wait_link_registers();
    link_setup(8, 1'b0, 8);
    far_traffic_check(20, 8000);
    if (u_ref.stale_start_cells == restarts) fail("no start cell of the far end's earlier start reached the enabled slice, case not reached");
    drain(8000);
    u_channel.cut_delay = 1300;
    cycles(1400);

    step("replay timeout at the edge where the last ACK empties the window, ACK at 16 offsets");
    reg_write(REG_REPLAY_TIMEOUT, 1);
    u_far.auto_cells = 1'b0;
    for (int round = 0; round < 16; round++) begin
      send_and_hold(2);
      u_far.craft(u_far.current_cell(), round % 8);
      cycles(120);
    end
    u_far.auto_cells = 1'b1;
    reg_write(REG_REPLAY_TIMEOUT, 1024);
    drain(4000);

    step("selective range acknowledged just before its promotion, ACK at 24 offsets");
    u_far.auto_cells = 1'b0;
    for (int round = 0; round < 24; round++) begin
      ctrl_cell_t c;
      logic [9:0] first;
      send_and_hold(6);
      first = u_ref.next_fresh - 10'd6;

      // start a run on the upper three flits and queue the lower two behind it
      c = u_far.current_cell();
      c.ack_seq = first;
      c.selective = 1'b1;
      c.nak_count = 3'd1;
      c.ranges[0].first = first + 10'd3;
      c.ranges[0].last = first + 10'd5;
      u_far.craft(c, 0);
      c.ranges[0].first = first;
      c.ranges[0].last = first + 10'd1;
      u_far.craft(c, 0);

      // clip the queued range, then release it as the run ends
      c = u_far.current_cell();
      c.ack_seq = first + 10'd1;
      u_far.craft(c, 0);
      c.ack_seq = first + 10'd2;
      u_far.craft(c, round);
      u_far.craft(u_far.current_cell(), 40);
      cycles(260);
    end

    step("four selective ranges in one cell, replayed in order through the NAK table");
    for (int round = 0; round < 3; round++) begin
      ctrl_cell_t c;
      logic [9:0] base;
      int expected [$];
      send_and_hold(12);
      base = u_ref.next_fresh - 10'd12;
      c = selective_nak(base);
      c.nak_count = 3'd4;
      c.ranges[0] = '{first: base + 10'd1, last: base + 10'd1};
      c.ranges[1] = '{first: base + 10'd3, last: base + 10'd4};
      c.ranges[2] = '{first: base + 10'd6, last: base + 10'd6};
      c.ranges[3] = '{first: base + 10'd8, last: base + 10'd10};
      expected = '{int'(base + 10'd1), int'(base + 10'd3), int'(base + 10'd4), int'(base + 10'd6),
                   int'(base + 10'd8), int'(base + 10'd9), int'(base + 10'd10)};
      u_ref.replay_log.delete();
      u_ref.log_replays = 1'b1;
      u_far.craft(c, 0);
      cycles(240);
      u_ref.log_replays = 1'b0;
      if (u_ref.replay_log != expected)
        fail($sformatf("ranges %0d, %0d..%0d, %0d and %0d..%0d replayed as %p", base + 10'd1, base + 10'd3, base + 10'd4,
                       base + 10'd6, base + 10'd8, base + 10'd10, u_ref.replay_log));
      u_far.craft(u_far.current_cell(), 0);
      cycles(100);
    end

    // Queue ranges behind a selective run, then go back while one of them
    // waits, at three spacings. The go-back must replace every queued range.
    step("a go-back NAK while selective ranges wait, replayed from its number to the last flit sent and no further");
    for (int round = 0; round < 3; round++) begin
      ctrl_cell_t c;
      logic [9:0] base;
      int start;
      int tail [$];
      int expected [$];
      send_and_hold(12);
      base = u_ref.next_fresh - 10'd12;
      c = selective_nak(base);
      c.nak_count = 3'd4;
      c.ranges[0] = '{first: base + 10'd1, last: base + 10'd1};
      c.ranges[1] = '{first: base + 10'd3, last: base + 10'd4};
      c.ranges[2] = '{first: base + 10'd6, last: base + 10'd6};
      c.ranges[3] = '{first: base + 10'd8, last: base + 10'd10};
      expected.delete();
      for (logic [9:0] s = base; s != base + 10'd12; s++) expected.push_back(int'(s));
      u_ref.replay_log.delete();
      u_ref.log_replays = 1'b1;
      u_far.craft(c, 0);
      c = u_far.current_cell();
      c.ack_seq = base;
      c.nak_count = 3'd1;
      c.ranges[0] = '{first: base, last: base};
      u_far.craft(c, 12 * round);
      cycles(400);
      u_ref.log_replays = 1'b0;

      // the go-back run starts at the first replay of base, which no range names
      start = -1;
      foreach (u_ref.replay_log[i]) if (start < 0 && u_ref.replay_log[i] == int'(base)) start = i;
      tail.delete();
      if (start >= 0) for (int i = start; i < u_ref.replay_log.size(); i++) tail.push_back(u_ref.replay_log[i]);
      if (tail != expected) begin
        string text;
        text = "";
        foreach (u_ref.replay_log[i]) text = {text, $sformatf(" %0d", u_ref.replay_log[i])};
        fail($sformatf("go-back NAK of %0d with ranges queued: replayed%s, expected %0d..%0d after the selective ones",
                       base, text, base, base + 10'd11));
      end
      else step($sformatf("go-back of %0d at spacing %0d: %0d selective replays, then %0d..%0d", base, 12 * round, start, base, base + 10'd11));
      u_far.craft(u_far.current_cell(), 0);
      cycles(100);
    end

    // Fill the table with two cells, then send one whose second range is the
    // oldest NAK'd number, so only a search of every range finds it.
    step("a cell with its ranges out of order meets a full table and goes back to the oldest of them");
    for (int round = 0; round < 2; round++) begin
      ctrl_cell_t c;
      logic [9:0] base;
      send_and_hold(48);
      base = u_ref.next_fresh - 10'd48;
      c = selective_nak(base);
      c.nak_count = 3'd4;
      for (int k = 0; k < 4; k++) c.ranges[k] = '{first: base + 10'(30 + 4 * k), last: base + 10'(32 + 4 * k)};
      u_far.craft(c, 0);
      for (int k = 0; k < 4; k++) c.ranges[k] = '{first: base + 10'(33 + 4 * k), last: base + 10'(33 + 4 * k)};
      u_far.craft(c, 0);
      c.ranges[0] = '{first: base + 10'd20, last: base + 10'd21};
      c.ranges[1] = '{first: base + 10'd5, last: base + 10'd6};
      c.ranges[2] = '{first: base + 10'd10, last: base + 10'd11};
      c.ranges[3] = '{first: base + 10'd25, last: base + 10'd26};
      u_far.craft(c, 0);
      wait_replayed(base + 10'd5, 5, 800);
      u_far.craft(u_far.current_cell(), 0);
      cycles(100);
    end

    step("an ACK passes a running selective replay, which goes on from the oldest unacknowledged flit");
    for (int round = 0; round < 3; round++) begin
      ctrl_cell_t c;
      logic [9:0] base;
      send_and_hold(32);
      base = u_ref.next_fresh - 10'd32;
      c = selective_nak(base);
      c.nak_count = 3'd1;
      c.ranges[0] = '{first: base, last: base + 10'd19};
      u_far.craft(c, 0);
      c = u_far.current_cell();
      c.ack_seq = base + 10'd12;
      u_far.craft(c, 16 + 16 * round);
      wait_replayed(base + 10'd12, 8, 600);
      u_far.craft(u_far.current_cell(), 0);
      cycles(100);
    end
    timeout_nak_case();
    u_far.auto_cells = 1'b1;
    drain(4000);
    loopback = 1'b1;
  endtask

  // a selective NAK cell from the far end, with no range yet
  function automatic ctrl_cell_t selective_nak(logic [9:0] ack);
    ctrl_cell_t c;
    c = u_far.current_cell();
    c.ack_seq = ack;
    c.selective = 1'b1;
    return c;
  endfunction

  // wait until every flit of a run has been replayed since it was sent
  task automatic wait_replayed(logic [9:0] first, int count, int limit);
    int waited;
    int missing;
    waited = 0;
    do begin
      cycles(8);
      waited += 8;
      missing = 0;
      for (int i = 0; i < count; i++) if (!u_ref.replayed[first + 10'(i)]) missing++;
    end while (missing != 0 && waited < limit);
    if (missing != 0) fail($sformatf("%0d of flits %0d..%0d not replayed within %0d cycles", missing, first, first + 10'(count - 1), limit));
  endtask

  // go-back NAKs ahead of the oldest flit, swept over the replay timer's interval
  // With no ACK progress the timeouts repeat every REPLAY_TIMEOUT slots, and
  // only they go back to the oldest unacknowledged flit, because each NAK
  // names a later one. A replay of the oldest flit must therefore follow
  // every timeout. A NAK taken in the cycle after a timeout's load would
  // replace that go-back and leave two intervals without one.
  task automatic timeout_nak_case();
    ctrl_cell_t c;
    logic [9:0] oldest;
    logic [9:0] named;
    int interval;
    int cells;
    int start;
    int stop;
    int last_oldest;
    int timeouts;
    int offset;
    int previous;
    int waited;
    step("go-back NAKs of the oldest flit + 1 to 4 with stale and out-of-window ACKs, one cell in each clk_sw cycle of the interval of REPLAY_TIMEOUT 2 to 6 slots");
    for (int timeout = 2; timeout <= 6; timeout++) begin
      interval = 8 * timeout;
      cells = interval / 2;
      for (int ahead = 1; ahead <= 4; ahead++) begin

        // Send the flits before the short timeout is set, because its
        // replays would take every slot and hold the fresh flits back.
        send_and_hold(ahead + 1);
        oldest = u_ref.peer_ack;
        named = oldest + 10'(ahead);
        if (u_ref.next_fresh != named + 10'd1)
          fail($sformatf("flits %0d..%0d held where %0d..%0d were due", oldest, u_ref.next_fresh - 10'd1, oldest, named));
        reg_write(REG_REPLAY_TIMEOUT, timeout);
        u_ref.replay_log.delete();
        u_ref.replay_log_cycle.delete();
        u_ref.rx_cell_log_cycle.delete();
        u_ref.log_replays = 1'b1;
        start = link_cycle;

        // Space the cells one interval and two clk_link cycles apart, so each
        // meets the timer one clk_sw cycle later than the one before.
        for (int i = 0; i < cells; i++) begin
          c = u_far.current_cell();
          c.ack_seq = i % 2 == 0 ? oldest - 10'd1 : oldest + 10'd534;
          c.nak_count = 3'd1;
          c.ranges[0] = '{first: named, last: named};
          u_far.craft(c, i == 0 ? 0 : interval - 6);
        end

        // wait for the last cell and two intervals more
        waited = 0;
        while (u_far.crafted.size() != 0 && waited < 2 * cells * interval) begin
          cycles(8);
          waited += 8;
        end
        cycles(2 * interval + 64);
        u_ref.log_replays = 1'b0;
        stop = link_cycle;
        if (u_ref.rx_cell_log_cycle.size() != cells)
          fail($sformatf("REPLAY_TIMEOUT %0d: %0d of %0d NAK cells reached pcs_rx", timeout, u_ref.rx_cell_log_cycle.size(), cells));

        // Check the oldest flit after each timeout, then the flits after it.
        // One slot more than the interval is allowed, for a refresh cell in
        // the slot of a timeout's replay.
        last_oldest = start;
        timeouts = 0;
        previous = -1;
        foreach (u_ref.replay_log[i]) begin
          offset = seq_diff(10'(u_ref.replay_log[i]), oldest);
          if (offset == 0) begin
            if (u_ref.replay_log_cycle[i] - last_oldest > interval + 8) timeout_skip_fail(timeout, oldest, named, last_oldest, u_ref.replay_log_cycle[i]);
            last_oldest = u_ref.replay_log_cycle[i];
            timeouts++;
          end
          else if (previous == 0 && offset != 1)
            fail($sformatf("REPLAY_TIMEOUT %0d, NAK of %0d: flit %0d replayed at cycle %0d right after the oldest flit %0d, %0d expected",
                           timeout, named, u_ref.replay_log[i], u_ref.replay_log_cycle[i], oldest, oldest + 10'd1));
          else if (previous >= 0 && offset > previous + 1)
            fail($sformatf("REPLAY_TIMEOUT %0d, NAK of %0d: flit %0d replayed at cycle %0d after flit %0d, so flit %0d was skipped",
                           timeout, named, u_ref.replay_log[i], u_ref.replay_log_cycle[i], oldest + 10'(previous), oldest + 10'(previous + 1)));
          previous = offset;
        end
        if (stop - last_oldest > interval + 8) timeout_skip_fail(timeout, oldest, named, last_oldest, stop);
        step($sformatf("REPLAY_TIMEOUT %0d, flits %0d..%0d held, NAK of %0d in %0d cells: %0d replays of %0d, %0d replays in all",
                       timeout, oldest, named, named, cells, timeouts, oldest, u_ref.replay_log.size()));

        // release the window
        reg_write(REG_REPLAY_TIMEOUT, 1024);
        u_far.craft(u_far.current_cell(), 0);
        waited = 0;
        while (u_ref.peer_ack != u_ref.next_fresh && waited < 400) begin
          cycles(8);
          waited += 8;
        end
        if (u_ref.peer_ack != u_ref.next_fresh)
          fail($sformatf("window not released: oldest unacknowledged %0d, next fresh %0d", u_ref.peer_ack, u_ref.next_fresh));
        cycles(64);
      end
    end
  endtask

  // report a timeout without a replay of the oldest flit
  // The flit replayed in its place is the first one within a slot of the
  // interval before the next replay of the oldest flit.
  function automatic void timeout_skip_fail(int timeout, logic [9:0] oldest, logic [9:0] named, int from, int to);
    int first;
    string cells;
    first = -1;
    foreach (u_ref.replay_log[i])
      if (first < 0 && u_ref.replay_log_cycle[i] > to - 8 * timeout - 8 && u_ref.replay_log_cycle[i] < to) first = i;
    cells = "";
    if (first >= 0)
      foreach (u_ref.rx_cell_log_cycle[i])
        if (u_ref.rx_cell_log_cycle[i] < u_ref.replay_log_cycle[first] && u_ref.rx_cell_log_cycle[i] >= u_ref.replay_log_cycle[first] - 16 * timeout - 8)
          cells = {cells, cells == "" ? " " : " and ", $sformatf("%0d", u_ref.replay_log_cycle[first] - u_ref.rx_cell_log_cycle[i])};
    if (first < 0)
      fail($sformatf("REPLAY_TIMEOUT %0d, NAK of %0d: no replay of the oldest flit %0d for %0d cycles from cycle %0d, with a timeout every %0d",
                     timeout, named, oldest, to - from, from, 8 * timeout));
    else
      fail($sformatf("REPLAY_TIMEOUT %0d, NAK of %0d: no replay of the oldest flit %0d for %0d cycles from cycle %0d, with a timeout every %0d; flit %0d replayed in its place at cycle %0d, NAK cells reached pcs_rx%s cycles before it",
                     timeout, named, oldest, to - from, from, 8 * timeout, u_ref.replay_log[first], u_ref.replay_log_cycle[first], cells));
  endfunction

  // read a counter register
  task automatic counter_read(int index, output int value);
    logic [31:0] data;
    reg_read(REG_COUNTERS + 12'(4 * index), data);
    value = int'(data);
  endtask

  // send the queued extras with the channel delay raised by delay cycles,
  // then stop traffic until the channel has shed the added beats again
  task automatic extras_round(int delay, int beats);
    int waited;
    u_channel.add_delay = delay;
    traffic_on();
    waited = 0;
    while (u_channel.extras.size() != 0 && waited < 2000) begin
      cycles(8);
      waited += 8;
    end
    if (u_channel.extras.size() != 0) fail($sformatf("%0d extra flits not sent within %0d cycles", u_channel.extras.size(), waited));
    cycles(120);
    u_xbar.eg_enable = 1'b0;
    u_channel.cut_delay = delay + beats;
    waited = 0;
    while ((u_channel.cut_delay != 0 || u_ref.eg_queue.size() != 0 || u_ref.undelivered() != 0) && waited < 2000) begin
      cycles(8);
      waited += 8;
    end
  endtask

  // link phase of the last extra flit at pcs_rx, counted from the slot start on pcs_tx
  function automatic int extra_phase();
    if (u_channel.extra_cycles.size() == 0) return -1;
    return (u_channel.extra_cycles[$] - u_ref.tx_grid + 80) % 8;
  endfunction

  // short flits between good ones, with xb_ig_ready high throughout
  task automatic short_store_case(logic selective);
    int drops;
    int drops_before;
    int beats;
    logic [9:0] base;
    logic [31:0] value;
    string pattern;
    step($sformatf("short data flits between good ones at each link phase, %s, xb_ig_ready high", selective ? "selective" : "go-back"));
    reg_write(REG_IRQ_STATUS, 32'h1F);
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase < 8; phase++) begin
        counter_read(CNT_RX_DROP, drops_before);
        base = u_ref.next_fresh + 10'd3;
        case (kind)
          0: begin
            u_channel.add_extra(base + 1, EXTRA_SHORT, 1, 1'b0);
            u_channel.add_extra(base + 1, EXTRA_SHORT, 1, 1'b0);
            beats = 2;
            pattern = "good, 1 beat, 1 beat, good, good";
          end
          1: begin
            u_channel.add_extra(base + 1, EXTRA_SHORT, 2, 1'b0);
            u_channel.add_extra(base + 2, EXTRA_SHORT, 2, 1'b0);
            beats = 4;
            pattern = "good, 2 beats, good, 2 beats, good";
          end
          default: begin
            u_channel.add_extra(base + 1, EXTRA_SHORT, 1, 1'b0);
            u_channel.add_extra(base + 2, EXTRA_SHORT, 4, 1'b0);
            beats = 5;
            pattern = "good, 1 beat, good, 4 beats, good";
          end
        endcase
        extras_round(phase, beats);
        counter_read(CNT_RX_DROP, drops);
        if (drops != drops_before)
          fail($sformatf("RX_DROPS rose by %0d with xb_ig_ready high, flits %s from %0d at link phase %0d",
                         drops - drops_before, pattern, base, extra_phase()));
      end
    end
    if (u_channel.extras_after_idle != 0) note($sformatf("%0d short flit groups followed an idle beat", u_channel.extras_after_idle));
    reg_read(REG_IRQ_STATUS, value);
    if (value[IRQ_RX_DROP] !== 1'b0) fail("IRQ_STATUS.rx_drop set with xb_ig_ready high");
    check_counters(EXACT_ALL);
  endtask

  // a short data flit cut by a one-beat flit, so two verdicts fall one cycle apart
  task automatic short_pair_case();
    int crc_before;
    int fec_before;
    int crc;
    int fec;
    int model_crc;
    int model_fec;
    int phases;
    logic [9:0] base;
    for (int flagged = 0; flagged < 2; flagged++) begin
      step($sformatf("a data flit of 1 to 7 beats cut by a one-beat flit, at each link phase, %s", flagged ? "both with a flagged beat" : "no beat flagged"));
      counter_read(CNT_RX_CRC, crc_before);
      counter_read(CNT_RX_FEC, fec_before);
      model_crc = u_ref.count[CNT_RX_CRC];
      model_fec = u_ref.count[CNT_RX_FEC];
      phases = 0;
      for (int phase = 0; phase < 8; phase++) begin
        int beats;
        beats = 1 + phase % 7;
        base = u_ref.next_fresh + 10'd4;
        u_channel.add_extra(base, EXTRA_SHORT, beats, flagged);
        u_channel.add_extra(base, EXTRA_SHORT, 1, flagged);
        extras_round((phase - beats + 8) % 8, beats + 1);
        phases |= 1 << extra_phase();
      end
      if (phases != 8'hFF) fail($sformatf("one-beat flits reached pcs_rx at link phases 0x%02h only", phases));
      counter_read(CNT_RX_CRC, crc);
      counter_read(CNT_RX_FEC, fec);
      if (crc - crc_before != u_ref.count[CNT_RX_CRC] - model_crc || fec - fec_before != u_ref.count[CNT_RX_FEC] - model_fec)
        fail($sformatf("RX_CRC_ERRORS rose by %0d and RX_FEC_ERRORS by %0d over 8 pairs of short flits, %0d and %0d expected",
                       crc - crc_before, fec - fec_before, u_ref.count[CNT_RX_CRC] - model_crc, u_ref.count[CNT_RX_FEC] - model_fec));
    end
    check_counters(EXACT_ALL);
  endtask

  // stalls within the allowance, with flits between flits 3 and 4 that deliver nothing
  // The stall starts from the arrival of flit 1 at pcs_rx up to 18 cycles
  // later, so the slots that deliver nothing fall inside or after it. A
  // dropped new flit shows as a NAK and a replay. A discarded copy that finds
  // its place in use may count as a drop or as a sequence error, but once.
  task automatic allowance_case();
    int drops_before;
    int drops;
    int seq_before;
    int seq;
    int naks;
    int replays;
    int waited;
    logic [9:0] base;
    step("eight flits at the full rate from an empty store, bad or discarded flits between flits 3 and 4, xb_ig_ready low for 4 + 4 per such flit clk_sw cycles");
    link_reset(RESET_CYCLES);
    wait_link_registers();
    reg_write(REG_ACK_TIMER, 8);
    link_setup(24, 1'b1, 8);
    u_ref.drops_possible = 1'b0;
    for (int kind = EXTRA_BAD; kind <= EXTRA_COPY; kind++) begin
      for (int extra = 1; extra <= 2; extra++) begin
        for (int offset = 0; offset <= 18; offset += 6) begin
          string what;
          int copies;
          what = kind == EXTRA_BAD ? "bad flits" : "discarded flits";
          copies = kind == EXTRA_COPY ? extra : 0;
          cycles(160);
          counter_read(CNT_RX_DROP, drops_before);
          counter_read(CNT_RX_SEQ, seq_before);
          naks = u_ref.tx_naks;
          replays = u_ref.tx_replays;
          base = u_ref.next_fresh;
          for (int k = 0; k < extra; k++) u_channel.add_extra(base + 3, kind, 8, 1'b0);
          u_channel.watch_seq = base;
          u_channel.watch_cycle = -1;
          u_xbar.eg_budget = 8;
          u_xbar.eg_enable = 1'b1;
          waited = 0;
          while (u_channel.watch_cycle < 0 && waited < 1000) begin
            cycles(1);
            waited++;
          end
          while (link_cycle < u_channel.watch_cycle + offset) cycles(1);
          u_xbar.ig_stall_ticks = 4 + 4 * extra;
          wait_delivered(8, 2000);
          u_channel.cut_delay = 8 * extra;
          cycles(100);
          counter_read(CNT_RX_DROP, drops);
          counter_read(CNT_RX_SEQ, seq);
          if (u_ref.tx_naks != naks || u_ref.tx_replays != replays || drops - drops_before + seq - seq_before != copies || drops - drops_before > copies)
            fail($sformatf("flit dropped with xb_ig_ready low for %0d clk_sw cycles from %0d cycles after flit %0d reached pcs_rx, %0d %s between flits %0d and %0d: %0d NAKs, %0d replays, RX_DROPS +%0d, RX_SEQ_ERRORS +%0d",
                           4 + 4 * extra, offset, base, extra, what, base + 10'd2, base + 10'd3, u_ref.tx_naks - naks, u_ref.tx_replays - replays,
                           drops - drops_before, seq - seq_before));
        end
      end
    end
    if (u_channel.extras_after_idle != 0) note($sformatf("%0d extra flits followed an idle beat", u_channel.extras_after_idle));
    drain(4000);
    check_counters(EXACT_LOSSY);
    reg_write(REG_ACK_TIMER, 64);
  endtask

  // long stalls at the full rate in selective mode, each drop checked against its place
  task automatic drop_place_case();
    int drops_before;
    int drops;
    int dropped;
    int total;
    step("selective at the full rate, xb_ig_ready low for 12 to 15 clk_sw cycles, each drop checked against the place it reuses");
    u_ref.drops_possible = 1'b1;
    traffic_on();
    wait_delivered(40, 8000);
    total = 0;
    for (int stall = 12; stall <= 15; stall++) begin
      for (int offset = 0; offset < 8; offset += 2) begin
        counter_read(CNT_RX_DROP, drops_before);
        while ((link_cycle - u_ref.tx_grid + 80) % 8 != offset) cycles(1);
        u_ref.store_watch_begin();
        cycles(80);
        u_xbar.ig_stall_ticks = stall;
        cycles(400);
        dropped = u_ref.store_watch_end();
        total += dropped;
        counter_read(CNT_RX_DROP, drops);
        if (drops - drops_before != dropped)
          fail($sformatf("RX_DROPS rose by %0d over a stall of %0d clk_sw cycles, %0d flits never left the store", drops - drops_before, stall, dropped));
      end
    end
    step($sformatf("%0d flits dropped over 16 stalls", total));
    if (total == 0) fail("no flit dropped over 16 stalls of 12 to 15 clk_sw cycles, case not reached");
    drain(8000);
  endtask

  // four bad flits in a row while a range is missing, the missing flit right after
  task automatic nak_burst_case();
    int waited;
    int start;
    int naks;
    int untriggered;
    logic [9:0] base;
    step("selective, timers 3000 slots: flit n lost, the following flits good, then four bad flits and the replay of n");
    link_reset(RESET_CYCLES);
    wait_link_registers();
    reg_write(REG_ACK_TIMER, 3000);
    reg_write(REG_NAK_TIMER, 3000);
    reg_write(REG_REFRESH_TIMER, 3000);
    link_setup(24, 1'b1, 8);
    cycles(200);
    base = u_ref.next_fresh;
    u_channel.drop_seqs = '{int'(base)};
    for (int k = 0; k < 4; k++) u_channel.add_extra(base, EXTRA_BAD, 8, 1'b0);
    u_ref.cell_log.delete();
    u_ref.cell_log_cycle.delete();
    u_ref.log_cells = 1'b1;
    traffic_on();
    waited = 0;
    while (u_channel.extras.size() != 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    u_xbar.eg_enable = 1'b0;
    start = link_cycle;
    untriggered = u_ref.untriggered_cells;
    if (u_channel.extras.size() != 0) fail($sformatf("no replay of flit %0d within %0d cycles", base, waited));
    cycles(600);
    u_ref.log_cells = 1'b0;
    if (u_ref.rx_map[base] !== 1'b1 && u_ref.rx_expected == base) fail($sformatf("flit %0d not received after the bad flits", base));

    // the replay of n entered the channel just behind the bad flits
    naks = 0;
    foreach (u_ref.cell_log[i]) begin
      if (u_ref.cell_log_cycle[i] < start || u_ref.cell_log[i].nak_count == 0) continue;
      naks++;
      if (naks == 1 && (u_ref.cell_log[i].nak_count != 1 || u_ref.cell_log[i].ranges[0].first != base || u_ref.cell_log[i].ranges[0].last != base))
        fail($sformatf("the NAK after four bad flits is %s, a NAK of %0d..%0d expected", u_ref.cell_text(u_ref.cell_log[i]), base, base));
      if (naks > 1)
        fail($sformatf("NAK %0d, %0d cycles after the replay of %0d entered the channel behind four bad flits: %s",
                       naks, u_ref.cell_log_cycle[i] - start, base, u_ref.cell_text(u_ref.cell_log[i])));
    end
    if (u_ref.untriggered_cells != untriggered)
      fail($sformatf("%0d cells with no trigger followed four bad flits and the replay of %0d", u_ref.untriggered_cells - untriggered, base));
    if (naks == 0) fail("no NAK answered four bad flits with a range missing");
    reg_write(REG_ACK_TIMER, 64);
    reg_write(REG_NAK_TIMER, 256);
    reg_write(REG_REFRESH_TIMER, 1024);
    u_channel.cut_delay = 32;
    drain(4000);
    check_counters(EXACT_ALL);
  endtask

  // a bad flit while the expected number steps over received flits, with a range missing beyond them
  // The scan for the NAK starts no further back than the oldest missing number
  // and runs one number a cycle to the highest number received. The cell then
  // waits up to two slots for a decision, because the decision after a control
  // slot ignores it, and its beat 0 is at the pins 13 cycles after the decision.
  task automatic walk_bad_flit_case();
    int start;
    int waited;
    int good_cycle;
    int bad_cycle;
    int bound;
    int index;
    logic paired;
    logic [9:0] first;
    logic [9:0] second;
    step("selective, timers 3000 slots: flits n and n + 61 lost and NAK'd in one cell, n replayed good, then the replay of n + 61 bad while the expected number steps over n + 1 to n + 60");
    reg_write(REG_ACK_TIMER, 3000);
    reg_write(REG_NAK_TIMER, 3000);
    reg_write(REG_REFRESH_TIMER, 3000);
    first = u_ref.next_fresh + 10'd37;
    second = first + 10'd61;

    // n and its first replay lost, n + 61 lost and its replay corrupted
    u_channel.drop_seqs = '{int'(first), int'(first), int'(second)};
    u_channel.flip_seqs = '{int'(second)};
    u_ref.cell_log.delete();
    u_ref.cell_log_cycle.delete();
    u_ref.log_cells = 1'b1;
    start = link_cycle;
    u_xbar.eg_budget = 102;
    u_xbar.eg_enable = 1'b1;
    waited = 0;
    while (u_ref.last_rx_bad_cycle < start && waited < 3000) begin
      cycles(1);
      waited++;
    end
    good_cycle = u_ref.rx_time[first];
    bad_cycle = u_ref.last_rx_bad_cycle;
    paired = 1'b0;
    foreach (u_ref.cell_log[i]) if (single_ranges(u_ref.cell_log[i], first, second)) paired = 1'b1;
    if (!paired) fail($sformatf("no cell NAK'd %0d and %0d together, case not reached", first, second));
    if (bad_cycle < start || !u_ref.rx_map[first] || good_cycle < start || bad_cycle <= good_cycle || bad_cycle - good_cycle >= seq_diff(second, first) - 1)
      fail($sformatf("no bad flit ended while the expected number stepped over %0d to %0d (flit %0d at cycle %0d, bad flit at %0d), case not reached",
                     first + 10'd1, second - 10'd1, first, good_cycle, bad_cycle));

    // verdict, scan, its start and end, two slots, decision to pins
    bound = 3 + seq_diff(u_ref.rx_limit, first) + 2 + 16 + 13;
    while (link_cycle < bad_cycle + bound + 16) cycles(1);
    index = next_nak_cell(bad_cycle);
    if (index < 0)
      fail($sformatf("no NAK within %0d cycles (%0d allowed) of a bad flit that ended %0d cycles after flit %0d, with %0d missing",
                     bound + 16, bound, bad_cycle - good_cycle, first, second));
    else if (u_ref.cell_log_cycle[index] - bad_cycle > bound || !single_ranges(u_ref.cell_log[index], second, -1))
      fail($sformatf("the first NAK after a bad flit with %0d missing leaves %0d cycles after it, at most %0d allowed: %s",
                     second, u_ref.cell_log_cycle[index] - bad_cycle, bound, u_ref.cell_text(u_ref.cell_log[index])));
    else step($sformatf("NAK of %0d leaves %0d cycles after the bad flit, at most %0d allowed", second, u_ref.cell_log_cycle[index] - bad_cycle, bound));
    if (u_channel.drop_seqs.size() != 0 || u_channel.flip_seqs.size() != 0) fail($sformatf("flits %0d and %0d not lost as planned", first, second));

    // Shorten the NAK timer to recover, because a slice that sent no NAK would
    // wait 3000 slots for it.
    reg_write(REG_NAK_TIMER, 24);
    waited = 0;
    while (!u_ref.rx_map[second] && waited < 2000) begin
      cycles(8);
      waited += 8;
    end
    u_ref.log_cells = 1'b0;
    u_channel.drop_seqs.delete();
    u_channel.flip_seqs.delete();
    reg_write(REG_ACK_TIMER, 64);
    reg_write(REG_NAK_TIMER, 256);
    reg_write(REG_REFRESH_TIMER, 1024);
    drain(4000);
    check_counters(EXACT_ALL);
  endtask

  // the NAK timer while the expected number steps over received flits, with a range missing beyond them
  // Every flit up to h2 + 1 must arrive before the timer repeats the NAK of h1
  // alone. With a cell in one slot of nine, that allows at most 60 flits between.
  task automatic walk_nak_timer_case();
    localparam int TIMER = 96;
    int gaps [3];
    int delays [3];
    int carry;
    int again;
    int interval;
    int waited;
    logic [9:0] first;
    logic [9:0] second;
    step($sformatf("selective, NAK timer %0d slots: flits h1 and h2 lost and NAK'd in one cell, h1 replayed good and h2 lost again, the NAK of h2 repeated %0d slots after that cell",
                   TIMER, TIMER));
    gaps = '{30, 45, 60};
    delays = '{0, 56, 128};
    reg_write(REG_NAK_TIMER, TIMER);
    foreach (gaps[trial]) begin
      reg_write(REG_ACK_TIMER, 3000);
      reg_write(REG_REFRESH_TIMER, 3000);
      first = u_ref.next_fresh + 10'd4;
      second = first + 10'(gaps[trial] + 1);

      // h1, h2 and the first replay of each lost
      u_channel.drop_seqs = '{int'(first), int'(first), int'(second), int'(second)};
      u_ref.cell_log.delete();
      u_ref.cell_log_cycle.delete();
      u_ref.log_cells = 1'b1;
      u_xbar.eg_budget = seq_diff(second, first) + 7;
      u_xbar.eg_enable = 1'b1;
      carry = -1;
      waited = 0;
      while (carry < 0 && waited < 4000) begin
        cycles(1);
        waited++;
        foreach (u_ref.cell_log[i]) if (carry < 0 && single_ranges(u_ref.cell_log[i], first, second)) carry = i;
      end

      // Hold the channel to delay the replay of h1. The NAK cell is still in
      // the channel and is held as well, which doubles the delay of h1.
      u_channel.add_delay = delays[trial];
      again = -1;
      waited = 0;
      while (carry >= 0 && again < 0 && waited < 16 * TIMER + 800) begin
        cycles(8);
        waited += 8;
        again = next_nak_cell(u_ref.cell_log_cycle[carry]);
      end
      if (carry < 0) fail($sformatf("no cell NAK'd %0d and %0d together, case not reached", first, second));
      else if (again < 0) fail($sformatf("NAK of %0d not repeated within %0d cycles of the cell that carried it", second, waited));
      else begin
        interval = u_ref.cell_log_cycle[again] - u_ref.cell_log_cycle[carry];
        if (!u_ref.rx_map[first] || u_ref.rx_time[first] < u_ref.cell_log_cycle[carry] || u_ref.rx_time[first] > u_ref.cell_log_cycle[again]
            || u_channel.drop_seqs.size() != 0)
          fail($sformatf("flit %0d not back, or %0d not lost again, before the repeat, case not reached", first, second));

        // The timer restarts when the carrying cell is loaded, and a cell can
        // reach the pins one or two slots after its load, so allow a slot either way.
        if (interval < 8 * (TIMER - 1) || interval > 8 * (TIMER + 1) || !single_ranges(u_ref.cell_log[again], second, -1))
          fail($sformatf("gap %0d, flit %0d back %0d cycles after the cell that NAK'd it with %0d: the next NAK follows after %0d cycles, NAK_TIMER is %0d slots: %s",
                         gaps[trial], first, u_ref.rx_time[first] - u_ref.cell_log_cycle[carry], second, interval, TIMER, u_ref.cell_text(u_ref.cell_log[again])));
        else step($sformatf("gap %0d, flit %0d back %0d cycles after the cell: NAK of %0d repeated after %0d cycles",
                            gaps[trial], first, u_ref.rx_time[first] - u_ref.cell_log_cycle[carry], second, interval));
      end

      // recover, then shed the held beats
      waited = 0;
      while (!u_ref.rx_map[second] && waited < 4000) begin
        cycles(8);
        waited += 8;
      end
      u_ref.log_cells = 1'b0;
      u_channel.drop_seqs.delete();
      reg_write(REG_ACK_TIMER, 64);
      reg_write(REG_REFRESH_TIMER, 1024);
      drain(4000);
      u_channel.cut_delay = delays[trial];
      waited = 0;
      while (u_channel.cut_delay != 0 && waited < 2000) begin
        cycles(8);
        waited += 8;
      end
    end
    reg_write(REG_NAK_TIMER, 256);
    check_counters(EXACT_ALL);
  endtask

  // index of the first logged NAK cell after a cycle, or -1
  function automatic int next_nak_cell(int after);
    foreach (u_ref.cell_log[i])
      if (u_ref.cell_log_cycle[i] > after && u_ref.cell_log[i].nak_count != 0) return i;
    return -1;
  endfunction

  // a NAK of the single number first and, unless second is -1, of second
  function automatic logic single_ranges(ctrl_cell_t c, logic [9:0] first, int second);
    if (c.nak_count != (second < 0 ? 3'd1 : 3'd2)) return 1'b0;
    if (c.ranges[0].first != first || c.ranges[0].last != first) return 1'b0;
    return second < 0 || c.ranges[1].first == 10'(second) && c.ranges[1].last == 10'(second);
  endfunction

  // a second ingress credit returned around the load of the cell that the first one asks for
  // A calibration round gives the time from a credit to its cell on pcs_tx,
  // and the second credit then steps by one clk_sw cycle over the 24 cycles
  // before that cell.
  task automatic ack_timer_case();
    int timers [3];
    int latency;
    int start;
    int seen;
    int repeats;
    step("ACK_TIMER 8, 11 and 15 slots, a second ingress credit in each clk_sw cycle before the cell that the first one asks for");
    link_reset(RESET_CYCLES);
    wait_link_registers();
    reg_write(REG_REFRESH_TIMER, 3000);
    link_setup(24, 1'b0, 8);
    u_xbar.ig_credit_delay = 1000000;
    u_xbar.eg_budget = 80;
    u_xbar.eg_enable = 1'b1;
    wait_delivered(80, 4000);
    timers = '{8, 11, 15};
    foreach (timers[t]) begin
      reg_write(REG_ACK_TIMER, timers[t]);
      cycles(16 * timers[t] + 200);
      u_ref.cell_log.delete();
      u_ref.cell_log_cycle.delete();
      u_ref.log_cells = 1'b1;
      latency = -1;
      for (int round = -1; round < 12; round++) begin
        while ((link_cycle - u_ref.tx_grid + 80) % 8 > 1 || link_cycle % 2 != 0) cycles(1);
        start = link_cycle;
        seen = u_ref.cells_seen;
        void'(u_xbar.release_credit());
        if (round >= 0) begin
          while (link_cycle < start + latency - 24 + 2 * round) cycles(1);
          void'(u_xbar.release_credit());
          cycles(latency + 8 * timers[t] + 64 - (link_cycle - start));
        end
        else begin
          while (u_ref.cells_seen == seen && link_cycle - start < 8 * timers[t] + 200) cycles(1);
          latency = u_ref.last_cell_cycle - start;
          step($sformatf("ACK_TIMER %0d: the cell follows an ingress credit after %0d cycles", timers[t], latency));
          cycles(8 * timers[t] + 64);
        end
      end
      u_ref.log_cells = 1'b0;
      repeats = 0;
      for (int i = 1; i < u_ref.cell_log.size(); i++)
        if (u_ref.cell_log[i].nak_count == 0 && u_ref.cell_log[i].ack_seq == u_ref.cell_log[i - 1].ack_seq
            && u_ref.cell_log[i].credits == u_ref.cell_log[i - 1].credits) repeats++;
      if (repeats != 0)
        fail($sformatf("ACK_TIMER %0d: %0d of %0d cells carry the ACK and credit counts of the cell before them and no NAK",
                       timers[t], repeats, u_ref.cell_log.size()));
    end
    u_xbar.release_all_credits();
    u_xbar.ig_credit_delay = 2;
    reg_write(REG_ACK_TIMER, 64);
    reg_write(REG_REFRESH_TIMER, 1024);
    drain(4000);
    check_counters(EXACT_ALL);
  endtask

  // rst_n with traffic both ways, falling on an even and on an odd clk_link edge
  task automatic reset_traffic_case();
    step("rst_n with traffic both ways, falling after an even and after an odd clk_link edge");
    for (int parity = 0; parity < 2; parity++) begin
      link_setup(16, 1'b0, 8);
      traffic_on();
      wait_delivered(30, 8000);
      while (!(xb_eg_valid === 1'b1 && xb_ig_valid === 1'b1 && xb_eg_link_up === 1'b1 && (link_cycle + 1) % 2 == parity)) cycles(1);
      link_reset(RESET_CYCLES);
      wait_link_registers();
    end
  endtask

  // rst_n of the shortest length at each slot phase while start cells go out
  task automatic reset_start_cell_case();
    step("rst_n of 32 cycles at each slot phase while start cells go out");
    for (int phase = 0; phase < 8; phase++) begin
      while (!u_ref.tx_grid_known) cycles(1);
      while ((link_cycle + 1 - u_ref.tx_grid + 80) % 8 != phase) cycles(1);
      link_reset(RESET_CYCLES);
      wait_link_registers();
    end
  endtask

  // run the selected test
  initial begin
    for (int v = 0; v < NUM_VC; v++) credit_setting[v] = '0;
    $timeformat(-9, 1, "", 0);
    if ($value$plusargs("test=%s", test_name)) ;
    $display("[0 ns] usakos_llr_tb: test %s, clk_link period %0.3f ns", test_name, period_ns);

    // hold both resets from the start
    rst_n = 1'b0;
    presetn = 1'b0;
    cycles(RESET_CYCLES + 8);
    u_ref.link_reset();

    // Drop any beat that the slice put out before its reset acted. Random
    // start states can leave pcs_tx_valid high for the first cycles.
    if (loopback) u_channel.drop_partial();
    u_ref.armed = 1'b1;
    u_xbar.armed = 1'b1;
    tx_zero_check = 1'b1;
    rst_n = 1'b1;
    apb_reset_release();
    u_far.restart();
    repeat (4) @(negedge pclk);
    wait_link_registers();

    case (test_name)
      "workload": test_workload();
      "goback": test_goback();
      "selective": test_selective();
      "errors": test_errors();
      "credits": test_credits();
      "ingress": test_ingress();
      "window": test_window();
      "modes": test_modes();
      "resets": test_resets();
      "restart": test_restart();
      "apb": test_apb();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(32);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  task automatic apb_reset_release();
    @(negedge pclk);
    presetn = 1'b1;
  endtask

endmodule
