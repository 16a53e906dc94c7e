// Divider phase testbench

`timescale 1ps / 1ps

module tb_divider_phase;

  localparam int LINK_HALF = 500;
  localparam int SCAN_HALF = 5000;
  localparam int RESET_CYCLES = 32;

  logic clk_link = 1'b0;
  logic scan_clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic clk_sw_phase;
  bit link_run = 1'b1;
  bit scan_run = 1'b0;
  bit break_divider;

  logic clk_link_g;
  logic clk_sw;
  logic clk_rb;
  logic pclk_g;
  logic rst_link;
  logic rst_sw;
  logic rst_rb;
  logic link_sw_end;
  logic link_rb_end;
  logic link_in_reset;
  logic phase_error;

  int unsigned xb_count;
  time link_rise_time;
  time scan_rise_time;
  time sw_rise_time;
  time rb_rise_time;
  bit xb_rise_now;
  bit expect_aligned;
  bit check_edges;
  int errors;
  int checks;
  int sw_edges;
  int rb_edges;
  int release_rb_edges;
  int entry_rb_edges;
  int entry_sw_edges;
  int worst_park_edge;
  int worst_start_edge;
  int worst_release_edge;

  llr_clock_reset dut (
    .clk_link(clk_link),
    .clk_sw_phase(clk_sw_phase),
    .rst_n(rst_n),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_link_g(clk_link_g),
    .clk_sw(clk_sw),
    .clk_rb(clk_rb),
    .pclk_g(pclk_g),
    .rst_link(rst_link),
    .rst_sw(rst_sw),
    .rst_rb(rst_rb),
    .link_sw_end(link_sw_end),
    .link_rb_end(link_rb_end),
    .link_in_reset(link_in_reset),
    .phase_error(phase_error)
  );

  // run the clocks unless parked
  always begin
    #LINK_HALF;
    if (link_run) begin
      clk_link = ~clk_link;
    end
  end

  always begin
    #SCAN_HALF;
    if (scan_run) begin
      scan_clk = ~scan_clk;
    end
  end

  always #5000 pclk = ~pclk;

  // Model the crossbar clock as every other clk_link edge. The phase mark
  // is high in the clk_link cycle before each of its rising edges.
  always @(posedge clk_link) begin
    link_rise_time = $time;
    xb_rise_now = xb_count[0];
    xb_count <= xb_count + 1;
  end

  assign #100 clk_sw_phase = xb_count[0];

  always @(posedge scan_clk) begin
    scan_rise_time = $time;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // While scan_mode is high the divider's flops on clk_link hold their
  // values, clk_link running or not. The shift constraints bound the paths
  // from them to one scan_clk period on this ground.
  bit scan_held = 1'b0;
  int held_checks = 0;

  always @(posedge scan_mode) begin
    #50;
    scan_held = scan_mode;
  end

  always @(negedge scan_mode) begin
    scan_held = 1'b0;
  end

  always @(dut.count or dut.running or dut.sw_divided or dut.rb_divided or dut.phase_mark) begin
    if (scan_held) begin
      fail($sformatf("divider flop changed in scan mode (count %b running %b levels %b%b mark %b)",
                     dut.count, dut.running, dut.sw_divided, dut.rb_divided, dut.phase_mark));
    end
  end

  always @(posedge clk_link) begin
    if (scan_held) begin
      held_checks++;
      checks++;
      if (dut.count !== 2'd3 || dut.running !== 1'b0 || dut.sw_divided !== 1'b0 ||
          dut.rb_divided !== 1'b0 || dut.phase_mark !== 1'b0) begin
        fail("divider not held at a clk_link edge in scan mode");
      end
    end
  end

  // check every divided clock edge
  always @(posedge clk_sw) begin
    sw_rise_time = $time;
    sw_edges++;
    checks++;
    if (!check_edges) begin
    end else if (scan_mode) begin
      if ($time != scan_rise_time) begin
        fail("clk_sw rose off a scan_clk edge in scan mode");
      end
    end else if ($time != link_rise_time) begin
      fail("clk_sw rose off a clk_link edge");
    end else if (xb_rise_now == break_divider) begin
      fail("clk_sw rose off the crossbar clock edge");
    end
  end

  always @(posedge clk_rb) begin
    rb_rise_time = $time;
    rb_edges++;
    #1;
    checks++;
    if (check_edges && !scan_mode && sw_rise_time != rb_rise_time) begin
      fail("clk_rb rose without clk_sw");
    end
  end

  // check that no crossbar edge is missed while aligned
  always @(posedge clk_link) begin
    if (expect_aligned && xb_count[0] && !scan_mode) begin
      #1;
      checks++;
      if (sw_rise_time != $time - 1) begin
        fail("clk_sw missed a crossbar clock edge");
      end
    end
  end

  // check the domain resets against the divided clocks
  always @(negedge rst_rb) begin
    if (check_edges && !scan_mode && rst_n) begin
      #1;
      checks++;
      if (rb_rise_time != $time - 1) begin
        fail("domain resets released off a clk_rb edge");
      end
      if (rst_link || rst_sw) begin
        fail("domain resets not released together");
      end
    end
  end

  // Sample a clk_link toggle on clk_sw. Zero-delay simulation must take the
  // value from before a shared edge, as a balanced tree does in silicon.
  logic link_toggle;
  logic link_toggle_before;
  logic sw_sample;

  always @(posedge clk_link_g) begin
    link_toggle_before = link_toggle;
    link_toggle <= (link_toggle === 1'b1) ? 1'b0 : 1'b1;
  end

  always @(posedge clk_sw) begin
    sw_sample <= link_toggle;
    if (check_edges && !scan_mode && $time == link_rise_time) begin
      #1;
      checks++;
      if (sw_sample !== link_toggle_before) begin
        fail("clk_sw flop took the clk_link value from after the shared edge");
      end
    end
  end

  // wait until the divider shows the count
  task automatic wait_count(input logic [1:0] value);
    do begin
      @(posedge clk_link);
      #2;
    end while (!(dut.running && dut.count == value));
  endtask

  task automatic wait_link(input int cycles);
    repeat (cycles) @(posedge clk_link);
  endtask

  // Check the stopped reset state, reached before the release of rst_n.
  task automatic check_stopped(input string where);
    checks++;
    if (dut.count !== 2'd3 || dut.running !== 1'b0) begin
      fail($sformatf("%s: divider not stopped at 3 (count %b running %b)", where, dut.count, dut.running));
    end
    if (clk_sw !== 1'b0 || clk_rb !== 1'b0) begin
      fail($sformatf("%s: divided clocks not low", where));
    end
    if (rst_link !== 1'b1 || rst_sw !== 1'b1 || rst_rb !== 1'b1 || link_in_reset !== 1'b1) begin
      fail($sformatf("%s: domain resets not asserted", where));
    end
  endtask

  // Release and watch the restart. The first divided edge must raise both
  // clocks on a crossbar edge, and the resets must end on the fifth
  // clk_rb edge with both clocks then running aligned.
  task automatic check_restart(input string where, input bit expect_resets, input int sw_start, input int rb_start);
    int wait_cycles;
    wait_cycles = 0;
    while (sw_edges == sw_start && wait_cycles < 40) begin
      @(posedge clk_link);
      #2;
      wait_cycles++;
    end
    if (wait_cycles > worst_start_edge) begin
      worst_start_edge = wait_cycles;
    end
    checks++;
    if (sw_edges == sw_start) begin
      fail($sformatf("%s: divider did not start", where));
      return;
    end
    if (rb_edges != rb_start + 1 || rb_rise_time != sw_rise_time) begin
      fail($sformatf("%s: first clk_sw edge without clk_rb", where));
    end
    expect_aligned = 1'b1;
    if (expect_resets) begin
      while (rst_rb !== 1'b0) begin
        @(posedge clk_link);
        #2;
        wait_cycles++;
      end
      if (wait_cycles > worst_release_edge) begin
        worst_release_edge = wait_cycles;
      end
      checks++;
      if (rb_edges - rb_start != 5) begin
        fail($sformatf("%s: resets ended after %0d clk_rb edges, not 5", where, rb_edges - rb_start));
      end
    end
    wait_link(24);
    checks++;
    if (phase_error !== 1'b0) begin
      fail($sformatf("%s: phase error after an aligned start", where));
    end
  endtask

  // Drop rst_n at the count and clk_link level, hold it, and release.
  // Edges are counted from the first clk_link edge after each rst_n change.
  task automatic reset_case(input logic [1:0] count, input logic level, input int offset);
    string where;
    int edge_count;
    int park_edge;
    bit hold_seen;
    bit sw_seen;
    where = $sformatf("reset count %0d level %0d offset %0d", count, level, offset);
    wait_count(count);
    #(level ? LINK_HALF / 2 : LINK_HALF + LINK_HALF / 2);
    rst_n = 1'b0;
    expect_aligned = 1'b0;
    hold_seen = 1'b0;
    sw_seen = 1'b0;
    park_edge = 0;
    for (edge_count = 1; edge_count <= RESET_CYCLES + offset; edge_count++) begin
      @(posedge clk_link);
      #2;
      if (!hold_seen && dut.reset_hold === 1'b1) begin
        hold_seen = 1'b1;
        entry_rb_edges = rb_edges;
      end
      if (!sw_seen && rst_sw === 1'b1) begin
        sw_seen = 1'b1;
        entry_sw_edges = sw_edges;
      end
      if (park_edge == 0 && hold_seen && dut.running === 1'b0) begin
        park_edge = edge_count;
      end
    end
    check_stopped(where);
    checks++;
    if (rb_edges - entry_rb_edges != 5) begin
      fail($sformatf("%s: %0d clk_rb edges ran at entry, not 5", where, rb_edges - entry_rb_edges));
    end
    if (sw_edges - entry_sw_edges < 2) begin
      fail($sformatf("%s: clk_sw stopped with rst_sw seen on %0d edges", where, sw_edges - entry_sw_edges));
    end
    if (park_edge > worst_park_edge) begin
      worst_park_edge = park_edge;
    end
    #(level ? LINK_HALF / 5 : LINK_HALF + LINK_HALF / 5);
    rst_n = 1'b1;
    check_restart(where, 1'b1, sw_edges, rb_edges);
  endtask

  // Enter scan with clk_link parked at a level, shift, and leave. The
  // crossbar clock is slipped by the offset while clk_link is parked.
  task automatic scan_case(input logic [1:0] count, input logic level, input int offset);
    string where;
    int sw_start;
    int rb_start;
    where = $sformatf("scan count %0d level %0d offset %0d", count, level, offset);
    wait_count(count);
    if (!level) begin
      @(negedge clk_link);
    end
    link_run = 1'b0;
    #(LINK_HALF / 2);
    expect_aligned = 1'b0;
    scan_mode = 1'b1;
    #100;
    checks++;
    if (clk_sw !== scan_clk || clk_rb !== scan_clk || dut.count !== 2'd3 || dut.running !== 1'b0) begin
      fail($sformatf("%s: scan mode did not take the clocks or hold the divider", where));
    end
    // Run clk_link for eight cycles in scan mode, an even count that keeps
    // the crossbar model's phase. +bad_scan_hold disturbs the count there,
    // which the hold checks above must report.
    link_run = 1'b1;
    repeat (4) @(posedge clk_link);
    if ($test$plusargs("bad_scan_hold")) begin
      dut.count = 2'd1;
    end
    repeat (4) @(posedge clk_link);
    if (!level) begin
      @(negedge clk_link);
    end
    link_run = 1'b0;
    scan_run = 1'b1;
    repeat (4 + offset) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_run = 1'b0;
    if (level) begin
      link_run = 1'b1;
      @(negedge clk_link);
      link_run = 1'b0;
    end
    xb_count = xb_count + offset;
    #(LINK_HALF / 2);
    sw_start = sw_edges;
    rb_start = rb_edges;
    scan_mode = 1'b0;
    #(LINK_HALF / 4);
    link_run = 1'b1;
    check_restart(where, 1'b0, sw_start, rb_start);
  endtask

  // Load every flop of the unit with random values, or with all ones, as
  // at power-up.
  task automatic scramble(input bit ones);
    dut.count = ones ? '1 : $urandom;
    dut.running = ones ? '1 : $urandom;
    dut.sw_divided = ones ? '1 : $urandom;
    dut.rb_divided = ones ? '1 : $urandom;
    dut.u_rst_sync.stage = ones ? '1 : $urandom;
    dut.phase_mark = ones ? '1 : $urandom;
    dut.request_age = ones ? '1 : $urandom;
    dut.reset_hold = ones ? '1 : $urandom;
    dut.restart_edges = ones ? '1 : $urandom;
    dut.rst_link_q = ones ? '1 : $urandom;
    dut.rst_sw_q = ones ? '1 : $urandom;
    dut.rst_rb_q = ones ? '1 : $urandom;
    dut.link_sw_end = ones ? '1 : $urandom;
    dut.link_rb_end = ones ? '1 : $urandom;
    dut.phase_error = ones ? '1 : $urandom;
  endtask

  task automatic power_up_case(input int index);
    string where;
    if (index < 0) begin
      where = "power-up all ones";
    end else begin
      where = $sformatf("power-up %0d", index);
    end
    expect_aligned = 1'b0;
    check_edges = 1'b0;
    @(negedge clk_link);
    rst_n = 1'b0;
    scramble(index < 0);
    xb_count = xb_count + $urandom_range(0, 1);
    wait_link(RESET_CYCLES);
    check_stopped(where);
    check_edges = 1'b1;
    rst_n = 1'b1;
    check_restart(where, 1'b1, sw_edges, rb_edges);
  endtask

  initial begin
    int cases;
    break_divider = $test$plusargs("break_divider");
    if (break_divider) begin
      $display("divider_phase: +break_divider given, the checker expects clk_sw one clk_link edge late");
    end
    xb_count = 0;
    link_toggle = 1'b0;

    // start from unknown flops
    $display("divider_phase: power-up from unknown state");
    check_edges = 1'b0;
    rst_n = 1'b0;
    wait_link(RESET_CYCLES);
    check_stopped("unknown power-up");
    check_edges = 1'b1;
    rst_n = 1'b1;
    check_restart("unknown power-up", 1'b1, sw_edges, rb_edges);

    // sweep reset and scan over counts, levels and offsets
    cases = 0;
    for (int count = 0; count < 4; count++) begin
      for (int level = 0; level < 2; level++) begin
        for (int offset = 0; offset < 4; offset++) begin
          reset_case(count[1:0], level[0], offset);
          scan_case(count[1:0], level[0], offset);
          cases += 2;
        end
      end
      $display("divider_phase: count %0d done, %0d cases, %0d errors", count, cases, errors);
    end

    // start from random flop states and from all ones
    for (int index = -1; index < 32; index++) begin
      power_up_case(index);
    end
    $display("divider_phase: all-ones and 32 random power-up cases done, %0d errors", errors);

    // Slip the crossbar by one clk_link cycle. The divider must keep its
    // phase, flag the error, and realign only at the next reset.
    expect_aligned = 1'b0;
    check_edges = 1'b0;
    @(negedge clk_link);
    xb_count = xb_count + 1;
    wait_link(8);
    checks++;
    if (phase_error !== 1'b1) begin
      fail("phase slip not flagged");
    end
    wait_link(8);
    checks++;
    if (phase_error !== 1'b1 || !dut.running) begin
      fail("phase error not sticky or divider moved");
    end
    rst_n = 1'b0;
    wait_link(RESET_CYCLES);
    check_stopped("after phase slip");
    check_edges = 1'b1;
    rst_n = 1'b1;
    check_restart("after phase slip", 1'b1, sw_edges, rb_edges);
    $display("divider_phase: phase slip case done, %0d errors", errors);

    // report and bound the sequence lengths
    $display("divider_phase: entry parks by clk_link edge %0d, exit starts by edge %0d and releases by edge %0d",
             worst_park_edge, worst_start_edge, worst_release_edge);
    checks++;
    if (worst_park_edge > 27 || worst_start_edge > 6 || worst_release_edge > 22) begin
      fail("reset sequence longer than its bounds (park 27, start 6, release 22)");
    end
    $display("divider_phase: %0d clk_link edges checked in scan mode", held_checks);
    checks++;
    if (held_checks < 32 * 8) begin
      fail("fewer clk_link edges in scan mode than the scan cases run");
    end
    $display("divider_phase: %0d checks, %0d clk_sw edges, %0d clk_rb edges", checks, sw_edges, rb_edges);
    if (errors == 0) begin
      $display("PASS divider_phase");
    end else begin
      $display("FAIL divider_phase: %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #50ms;
    $display("FAIL divider_phase: time-out");
    $finish;
  end

endmodule
