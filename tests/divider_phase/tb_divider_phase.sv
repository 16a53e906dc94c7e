// Divider phase testbench

`timescale 1ps / 1ps

module tb_divider_phase;

  localparam int LINK_HALF = 500;
  localparam int SCAN_HALF = 5000;
  localparam int RESET_CYCLES = 32;
  localparam int SW_COPIES = 3;
  localparam int RB_COPIES = 1;
  localparam int COPIES = SW_COPIES + RB_COPIES;
  localparam int CLOCKS = 2 + COPIES;
  localparam int BROKEN_COPY = 1;

  logic clk_link = 1'b0;
  logic scan_clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic clk_sw_phase;
  bit link_run = 1'b1;
  bit scan_run = 1'b0;
  bit break_divider;
  bit break_gate;
  bit chain_phase;

  logic clk_link_g;
  logic clk_sw;
  logic clk_rb;
  logic [SW_COPIES-1:0] sw_phase;
  logic [RB_COPIES-1:0] rb_phase;
  logic pclk_g;
  logic rst_link;
  logic rst_sw;
  logic rst_rb;
  logic link_sw_end;
  logic link_rb_end;
  logic link_in_reset;
  logic phase_error;
  logic [COPIES-1:0] copy_clk;
  logic [CLOCKS-1:0] gated;

  int unsigned xb_count;
  time link_rise_time;
  time link_g_rise_time;
  time scan_rise_time;
  time sw_rise_time;
  time rb_rise_time;
  bit xb_rise_now;
  bit expect_aligned;
  bit check_edges;
  bit check_shape;
  bit check_state;
  int scan_entries;
  int errors;
  int checks;
  int sw_edges;
  int rb_edges;
  int pulses;
  int entry_cuts;
  int copy_pulses;
  int copy_skips;
  int enable_changes_low;
  int enable_changes_high;
  int entry_rb_edges;
  int entry_sw_edges;
  int worst_park_edge;
  int worst_start_edge;
  int worst_release_edge;
  bit scramble_ones;
  event scramble_now;

  llr_clock_reset #(
    .SW_COPIES(SW_COPIES),
    .RB_COPIES(RB_COPIES)
  ) dut (
    .clk_link(clk_link),
    .clk_sw_phase(clk_sw_phase),
    .rst_n(rst_n),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk_link_g(clk_link_g),
    .clk_sw(clk_sw),
    .clk_rb(clk_rb),
    .sw_phase(sw_phase),
    .rb_phase(rb_phase),
    .pclk_g(pclk_g),
    .rst_link(rst_link),
    .rst_sw(rst_sw),
    .rst_rb(rst_rb),
    .link_sw_end(link_sw_end),
    .link_rb_end(link_rb_end),
    .link_in_reset(link_in_reset),
    .phase_error(phase_error)
  );

  assign gated = {copy_clk, clk_rb, clk_sw};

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

  // Load the phase registers with chain data on each shift edge for
  // +chain_phase, as scan flops would take it. The RTL holds them low in
  // scan mode, so the run must fail.
  always @(posedge scan_clk) begin
    if (chain_phase && scan_mode && scan_en) begin
      #1;
      dut.sw_phase_q = $urandom;
      dut.rb_phase_q = $urandom;
    end
  end

  // record the clock edges
  always @(posedge clk_link_g) begin
    link_g_rise_time = $time;
  end

  always @(posedge scan_clk) begin
    scan_rise_time = $time;
  end

  always @(posedge scan_mode) begin
    scan_entries++;
  end

  // count an error and print the first 20
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // name a gated clock for messages
  function automatic string clock_name(input int index);
    if (index == 0) begin
      return "clk_sw";
    end
    if (index == 1) begin
      return "clk_rb";
    end
    if (index < 2 + SW_COPIES) begin
      return $sformatf("clk_sw gate copy %0d", index - 2);
    end
    return $sformatf("clk_rb gate copy %0d", index - 2 - SW_COPIES);
  endfunction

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

  always @(dut.count or dut.running or dut.phase_mark) begin
    if (scan_held) begin
      fail($sformatf("divider flop changed in scan mode (count %b running %b mark %b)",
                     dut.count, dut.running, dut.phase_mark));
    end
  end

  always @(posedge clk_link) begin
    if (scan_held) begin
      held_checks++;
      checks++;
      if (dut.count !== 2'd3 || dut.running !== 1'b0 || dut.phase_mark !== 1'b0) begin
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

  // Toggle a register on clk_link_g. Zero-delay simulation must let a flop
  // on any gated clock take its value from before a shared edge, as a
  // balanced tree does in silicon.
  logic link_toggle;
  logic link_toggle_before;

  always @(posedge clk_link_g) begin
    link_toggle_before = link_toggle;
    link_toggle <= (link_toggle === 1'b1) ? 1'b0 : 1'b1;
  end

  // Check the shape of every gated clock pulse. A divided pulse is one high
  // phase of clk_link_g, so it is 500 ps wide, or 5 ns in scan mode.
  for (genvar index = 0; index < CLOCKS; index++) begin : g_shape
    localparam int RATIO = (index == 1 || index >= 2 + SW_COPIES) ? 4 : 2;
    localparam int PERIOD = 2 * RATIO * LINK_HALF;

    time rise_time;
    time last_rise_time;
    bit rise_in_scan;
    bit last_in_scan;
    int rise_entries;
    bit high = 1'b0;
    bit seen = 1'b0;
    logic sample;

    always @(gated[index]) begin
      if (check_shape && $isunknown(gated[index])) begin
        fail($sformatf("%s unknown", clock_name(index)));
      end
    end

    always @(posedge gated[index]) begin
      rise_time = $time;
      rise_in_scan = scan_mode;
      high = 1'b1;
      sample <= link_toggle;
      #1;
      if (check_shape) begin
        checks++;
        if (link_g_rise_time != rise_time) begin
          fail($sformatf("%s rose off a clk_link_g edge", clock_name(index)));
        end
        if (sample !== link_toggle_before) begin
          fail($sformatf("flop on %s took the clk_link_g value from after the shared edge",
                         clock_name(index)));
        end
      end
      if (check_state && seen && rise_entries == scan_entries && rise_in_scan == last_in_scan) begin
        checks++;
        if (rise_time - last_rise_time < (rise_in_scan ? 2 * SCAN_HALF : PERIOD)) begin
          fail($sformatf("%s rose %0d ps after its last edge", clock_name(index),
                         rise_time - last_rise_time));
        end
      end
      last_rise_time = rise_time;
      last_in_scan = rise_in_scan;
      rise_entries = scan_entries;
      seen = 1'b1;
    end

    // Accept one short pulse per clock at scan entry with clk_link parked
    // high. The AO22 mux itself cuts clk_link_g there, and the gate passes
    // that cut unchanged.
    always @(negedge gated[index]) begin
      if (check_shape && high) begin
        checks++;
        pulses++;
        if ($time == rise_time) begin
          fail($sformatf("%s glitch", clock_name(index)));
        end else if (!rise_in_scan && scan_mode) begin
          if (clk_link === 1'b1 && scan_clk === 1'b0 && clk_link_g === 1'b0) begin
            entry_cuts++;
          end else begin
            fail($sformatf("%s pulse ran into scan mode", clock_name(index)));
          end
        end else if (rise_in_scan && !scan_mode) begin
          fail($sformatf("%s pulse ran out of scan mode", clock_name(index)));
        end else if ($time - rise_time != (scan_mode ? SCAN_HALF : LINK_HALF)) begin
          fail($sformatf("%s pulse %0d ps wide", clock_name(index), $time - rise_time));
        end
      end
      high = 1'b0;
    end
  end

  // gate clk_link_g again from the unit phase outputs
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    localparam int RATIO = (copy < SW_COPIES) ? 2 : 4;
    localparam int PHASE_DELAY = (copy * 70) % 250;
    localparam int MAIN = (copy < SW_COPIES) ? 0 : 1;

    logic main_clk;
    logic phase_source;
    logic phase_delayed;
    logic phase_late;
    logic copy_phase;
    logic enable_q;
    logic enable;
    logic expected;
    time main_rise_time;
    int enable_delay;

    if (copy < SW_COPIES) begin : g_sw
      assign main_clk = clk_sw;
      assign phase_source = sw_phase[copy];
    end else begin : g_rb
      assign main_clk = clk_rb;
      assign phase_source = rb_phase[copy - SW_COPIES];
    end

    // Delay the phase term by up to 210 ps, as a long route would. Keep it
    // under the 250 ps from scan exit to the first clk_link edge, which the
    // phase term must meet as well.
    assign #(PHASE_DELAY) phase_delayed = phase_source;

    // take the phase term one clk_link cycle late for +break_gate
    always @(posedge clk_link_g) begin
      phase_late <= phase_delayed;
    end

    assign copy_phase = (break_gate && copy == BROKEN_COPY) ? phase_late : phase_delayed;

    // toggle the enable at random
    always @(posedge main_clk) begin
      enable_q <= $urandom_range(0, 1);
    end

    // Settle the enable up to one divided period less 100 ps later, as
    // unit logic may, so that it also changes while the phase term is high.
    always @(enable_q) begin
      enable_delay = $urandom_range(0, 2 * RATIO * LINK_HALF - 100);
      enable <= #(enable_delay) enable_q;
    end

    // count enable changes against the phase term
    always @(enable) begin
      if (check_state && copy_phase === 1'b1) begin
        enable_changes_high++;
      end else if (check_state) begin
        enable_changes_low++;
      end
    end

    // scramble with the unit at power-up
    always @(scramble_now) begin
      enable_q = scramble_ones ? 1'b1 : 1'($urandom);
      phase_late = scramble_ones ? 1'b1 : 1'($urandom);
    end

    // gate as the units do
    llr_div_gate #(
      .RATIO(RATIO)
    ) u_gate (
      .clk(clk_link_g),
      .phase(copy_phase),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(copy_clk[copy])
    );

    // Check the copy on every main edge against the enable of the previous
    // divided edge. In scan mode the phase term is forced high and scan_en
    // opens the cell.
    always @(posedge main_clk) begin
      main_rise_time = $time;
      expected = enable_q | scan_en;
      #1;
      if (check_state && !$isunknown(expected)) begin
        checks++;
        if (copy_clk[copy] !== expected && expected) begin
          fail($sformatf("%s missed a pulse on a %s edge", clock_name(2 + copy), clock_name(MAIN)));
        end else if (copy_clk[copy] !== expected) begin
          fail($sformatf("%s pulsed on a %s edge with its enable low", clock_name(2 + copy),
                         clock_name(MAIN)));
        end else if (expected) begin
          copy_pulses++;
        end else begin
          copy_skips++;
        end
      end
    end

    // check that no copy rises alone
    always @(posedge copy_clk[copy]) begin
      #1;
      if (check_state) begin
        checks++;
        if (main_rise_time != $time - 1) begin
          fail($sformatf("%s rose without %s", clock_name(2 + copy), clock_name(MAIN)));
        end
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

  // wait a number of clk_link cycles
  task automatic wait_link(input int cycles);
    repeat (cycles) @(posedge clk_link);
  endtask

  // Check the stopped reset state, reached before the release of rst_n.
  task automatic check_stopped(input string where);
    checks++;
    if (dut.count !== 2'd3 || dut.running !== 1'b0) begin
      fail($sformatf("%s: divider not stopped at 3 (count %b running %b)", where, dut.count, dut.running));
    end
    if (dut.sw_phase_q !== '0 || dut.rb_phase_q !== '0 || sw_phase !== '0 || rb_phase !== '0) begin
      fail($sformatf("%s: phase terms not low (%b %b)", where, dut.sw_phase_q, dut.rb_phase_q));
    end
    if (clk_sw !== 1'b0 || clk_rb !== 1'b0 || copy_clk !== '0) begin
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

  // Enter scan with clk_link parked at a level, shift, and leave with both
  // clocks low. The crossbar clock is slipped by the offset while clk_link
  // is parked. Without shift, no scan_clk edge falls in scan mode.
  task automatic scan_case(input logic [1:0] count, input logic level, input int offset, input bit shift);
    string where;
    int sw_start;
    int rb_start;
    where = $sformatf("scan count %0d level %0d offset %0d", count, level, offset);
    if (!shift) begin
      where = {where, " without shift"};
    end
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
    if (sw_phase !== '1 || rb_phase !== '1) begin
      fail($sformatf("%s: unit phase terms not forced high in scan mode", where));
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

    // shift three pulses with scan_en high, then capture
    if (shift) begin
      scan_en = 1'b1;
      scan_run = 1'b1;
      repeat (3) @(posedge scan_clk);
      @(negedge scan_clk);
      scan_en = 1'b0;
      repeat (1 + offset) @(posedge scan_clk);
      @(negedge scan_clk);
      scan_run = 1'b0;
    end

    // end on an unload shift for +chain_phase
    if (shift && chain_phase) begin
      scan_en = 1'b1;
      scan_run = 1'b1;
      repeat (3) @(posedge scan_clk);
      @(negedge scan_clk);
      scan_run = 1'b0;
      scan_en = 1'b0;
    end

    // park clk_link low for the exit
    if (level) begin
      link_run = 1'b1;
      @(negedge clk_link);
      link_run = 1'b0;
    end
    xb_count = xb_count + offset;
    #(LINK_HALF / 2);
    checks++;
    if (dut.sw_phase_q !== '0 || dut.rb_phase_q !== '0) begin
      fail($sformatf("%s: phase registers high at scan exit (%b %b)", where, dut.sw_phase_q, dut.rb_phase_q));
    end
    sw_start = sw_edges;
    rb_start = rb_edges;
    scan_mode = 1'b0;
    #(LINK_HALF / 4);
    link_run = 1'b1;
    check_restart(where, 1'b0, sw_start, rb_start);
  endtask

  // Load every flop of the unit with random values, or with all ones, as
  // at power-up. Leave the gate latches alone. They are open while
  // clk_link is low, when the scramble runs.
  task automatic scramble(input bit ones);
    dut.count = ones ? '1 : $urandom;
    dut.running = ones ? '1 : $urandom;
    dut.sw_phase_q = ones ? '1 : $urandom;
    dut.rb_phase_q = ones ? '1 : $urandom;
    dut.u_rst_sync.stage = ones ? '1 : $urandom;
    dut.phase_mark = ones ? '1 : $urandom;
    dut.request_age = ones ? '1 : $urandom;
    dut.east_seen = ones ? '1 : $urandom;
    dut.reset_hold = ones ? '1 : $urandom;
    dut.restart_edges = ones ? '1 : $urandom;
    dut.rst_link_q = ones ? '1 : $urandom;
    dut.rst_sw_q = ones ? '1 : $urandom;
    dut.rst_rb_q = ones ? '1 : $urandom;
    dut.link_sw_end = ones ? '1 : $urandom;
    dut.link_rb_end = ones ? '1 : $urandom;
    dut.phase_error = ones ? '1 : $urandom;

    // Restart the history of the RTL phase check. A real power-up leaves it
    // unknown, which keeps the check off until its history is known.
    dut.phase_history = '0;
    scramble_ones = ones;
    -> scramble_now;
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
    check_state = 1'b0;
    @(negedge clk_link);
    rst_n = 1'b0;
    scramble(index < 0);
    xb_count = xb_count + $urandom_range(0, 1);
    wait_link(RESET_CYCLES);
    check_stopped(where);
    check_edges = 1'b1;
    check_state = 1'b1;
    rst_n = 1'b1;
    check_restart(where, 1'b1, sw_edges, rb_edges);
  endtask

  initial begin
    int cases;
    break_divider = $test$plusargs("break_divider");
    break_gate = $test$plusargs("break_gate");
    chain_phase = $test$plusargs("chain_phase");
    if (break_divider) begin
      $display("divider_phase: +break_divider given, the checker expects clk_sw one clk_link edge late");
    end
    if (break_gate) begin
      $display("divider_phase: +break_gate given, %s takes its phase term one clk_link cycle late",
               clock_name(2 + BROKEN_COPY));
    end
    if (chain_phase) begin
      $display("divider_phase: +chain_phase given, the phase registers take chain data in shift");
    end
    xb_count = 0;
    link_toggle = 1'b0;

    // start from unknown flops
    $display("divider_phase: power-up from unknown state");
    check_edges = 1'b0;
    check_shape = 1'b0;
    check_state = 1'b0;
    rst_n = 1'b0;
    wait_link(RESET_CYCLES);
    check_stopped("unknown power-up");
    check_edges = 1'b1;
    check_shape = 1'b1;
    check_state = 1'b1;
    rst_n = 1'b1;
    check_restart("unknown power-up", 1'b1, sw_edges, rb_edges);

    // sweep reset and scan over counts, levels and offsets
    cases = 0;
    for (int count = 0; count < 4; count++) begin
      for (int level = 0; level < 2; level++) begin
        for (int offset = 0; offset < 4; offset++) begin
          reset_case(count[1:0], level[0], offset);
          scan_case(count[1:0], level[0], offset, 1'b1);
          cases += 2;
        end
      end
      $display("divider_phase: count %0d done, %0d cases, %0d errors", count, cases, errors);
    end

    // leave scan mode without a scan_clk edge
    if ($test$plusargs("scan_without_shift")) begin
      for (int count = 0; count < 4; count++) begin
        for (int level = 0; level < 2; level++) begin
          for (int offset = 0; offset < 2; offset++) begin
            scan_case(count[1:0], level[0], offset, 1'b0);
          end
        end
      end
      $display("divider_phase: scan cases without shift done, %0d errors", errors);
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

    // report the pulses and the gate copies
    $display("divider_phase: %0d gated pulses checked, %0d cut by scan entry with clk_link high",
             pulses, entry_cuts);
    $display("divider_phase: gate copies pulsed on %0d divided edges and held low on %0d",
             copy_pulses, copy_skips);
    $display("divider_phase: copy enables changed %0d times with the phase term low and %0d times with it high",
             enable_changes_low, enable_changes_high);
    checks++;
    if (copy_pulses < 1000 || copy_skips < 1000) begin
      fail("gate copies not exercised both ways");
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
