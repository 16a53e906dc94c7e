// Link state, receive protocol and control cell content

module llr_ack_ctrl
  import llr_pkg::*;
(
  input  logic clk_link,
  input  logic clk_sw,
  input  logic rst_link,
  input  logic rst_sw,
  input  logic link_sw_end,
  input  logic scan_en,
  // replay_timeout and credit_init belong to the transmitter
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic verdict_valid,
  input  logic verdict_good,
  input  logic verdict_crc_error,
  input  logic verdict_fec_error,
  input  logic [1:0] verdict_type,
  input  logic [SEQ_W-1:0] verdict_seq,
  input  ctrl_cell_t rx_cell,
  input  logic store_drop,
  output logic deliver,

  input  logic [NUM_VC-1:0][CREDIT_W-1:0] ig_credit_count,

  output logic link_up,
  output logic link_up_sw,
  output logic link_restart,
  output logic peer_seen,
  output logic ctl_want,
  output ctrl_cell_t ctl_cell,
  input  logic ctl_taken,
  output logic peer_cell_valid,
  output ctrl_cell_t peer_cell,
  output events_t events
);

  localparam int MAP_W = WINDOW;
  localparam int INDEX_W = $clog2(WINDOW);

  // link state
  logic up;
  logic peer_found;
  logic selective;
  logic good_data;
  logic good_ctrl;
  logic bad_flit;
  logic cell_seen;
  logic [EPOCH_W-1:0] cell_peer_epoch;
  logic paired;
  logic go_up;
  logic go_init;
  logic restart;
  logic peer_start;
  logic [EPOCH_W-1:0] own_epoch;
  logic [EPOCH_W-1:0] peer_epoch;
  logic in_reset;
  logic enable_last;

  assign good_data = verdict_valid && verdict_good && verdict_type == TYPE_DATA;
  assign good_ctrl = verdict_valid && verdict_good && verdict_type == TYPE_CTRL;
  assign bad_flit = verdict_valid && !good_data && !good_ctrl;

  // a start cell can set peer_found and bring the link up at once
  assign cell_seen = peer_found || rx_cell.init;
  assign cell_peer_epoch = rx_cell.init ? rx_cell.epoch : peer_epoch;
  assign paired = rx_cell.epoch == peer_epoch;

  assign go_up = !up && cfg.enable && good_ctrl && rx_cell.init_ack && cell_seen
                 && rx_cell.epoch == cell_peer_epoch && rx_cell.echo == own_epoch;
  assign restart = up && good_ctrl && rx_cell.init && !paired;
  assign peer_start = up && good_ctrl && rx_cell.init && paired;
  assign go_init = up && !cfg.enable || restart;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      up <= 1'b0;
      peer_found <= 1'b0;
      selective <= 1'b0;
      peer_epoch <= '0;
    end else if (!cfg.enable) begin
      up <= 1'b0;
      peer_found <= 1'b0;
    end else if (restart) begin
      up <= 1'b0;
      peer_found <= 1'b1;
      peer_epoch <= rx_cell.epoch;
    end else if (!up && good_ctrl) begin
      if (rx_cell.init) begin
        peer_found <= 1'b1;
        peer_epoch <= rx_cell.epoch;
      end
      if (go_up) begin
        up <= 1'b1;
        selective <= cfg.selective;
      end
    end
  end

  // own epoch, advanced at every entry to INIT
  // rst_n leaves it as it is, so that cells sent before a reset never match
  // the epoch that the end uses after it.
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      in_reset <= 1'b1;
      enable_last <= 1'b0;
    end else begin
      in_reset <= 1'b0;
      enable_last <= cfg.enable;
    end
  end

  always_ff @(posedge clk_link) begin
    if (!rst_link && (in_reset || enable_last && !cfg.enable || restart)) begin
      own_epoch <= own_epoch + EPOCH_W'(1);
    end
  end

  // sequence check
  logic [SEQ_W-1:0] expected;
  logic [SEQ_W-1:0] limit;
  logic [MAP_W-1:0] received;
  logic nak_wait;
  logic [SEQ_W-1:0] offset;
  logic [SEQ_W-1:0] limit_offset;
  logic in_window;
  logic in_map;
  logic accept;
  logic beyond_limit;
  logic lost_accept;
  logic walk;
  logic missing;
  logic seq_error;
  logic range_event;
  logic nak_event;

  assign offset = verdict_seq - expected;
  assign limit_offset = limit - expected;
  assign in_window = offset < SEQ_W'(WINDOW);
  assign in_map = received[verdict_seq[INDEX_W-1:0]];
  assign beyond_limit = offset > limit_offset;

  always_comb begin
    if (selective) begin
      accept = up && good_data && in_window && !in_map;
    end else begin
      accept = up && good_data && offset == '0;
    end
  end

  assign deliver = accept && !store_drop;
  assign lost_accept = accept && store_drop;

  // The received map is walked one bit a cycle behind the cumulative ACK,
  // which is fast enough because flits arrive at most once per slot. A range
  // can be missing beyond the bits being walked, so a walk does not clear
  // missing; a NAK wanted during a walk that ends at the limit finds no range.
  assign walk = up && selective && received[expected[INDEX_W-1:0]];
  assign missing = selective ? limit != expected : nak_wait;

  always_comb begin
    if (selective) begin
      seq_error = up && good_data && !store_drop && (!accept || beyond_limit);
      range_event = up && (accept && beyond_limit || lost_accept);
      nak_event = range_event || up && bad_flit && missing;
    end else begin
      seq_error = up && good_data && !store_drop && !accept;
      range_event = 1'b0;
      nak_event = up && !nak_wait && (bad_flit || lost_accept || good_data && !accept && in_window);
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link || !up) begin
      expected <= '0;
      limit <= '0;
      received <= '0;
      nak_wait <= 1'b0;
    end else if (selective) begin
      if (walk) begin
        received[expected[INDEX_W-1:0]] <= 1'b0;
        expected <= expected + SEQ_W'(1);
      end else if (deliver && offset == '0) begin
        expected <= expected + SEQ_W'(1);
      end
      if (deliver && offset != '0) begin
        received[verdict_seq[INDEX_W-1:0]] <= 1'b1;
      end
      if (accept && offset >= limit_offset) begin
        limit <= verdict_seq + SEQ_W'(1);
      end
    end else begin
      if (deliver) begin
        expected <= expected + SEQ_W'(1);
        nak_wait <= 1'b0;
      end else if (nak_event) begin
        nak_wait <= 1'b1;
      end
    end
  end

  // slot phase and timers
  logic [2:0] slot_phase;
  logic slot_end;
  logic take_cell;
  logic credit_changed;
  logic changed;
  logic [TIMER_W-1:0] ack_slots;
  logic [TIMER_W-1:0] nak_slots;
  logic [TIMER_W-1:0] refresh_slots;
  logic ack_fire;
  logic nak_fire;
  logic refresh_fire;
  logic nak_in_cell;

  assign slot_end = slot_phase == 3'd7;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      slot_phase <= 3'd0;
    end else begin
      slot_phase <= slot_phase + 3'd1;
    end
  end

  assign changed = expected != ctl_cell.ack_seq || credit_changed;
  assign ack_fire = changed && ack_slots >= cfg.ack_timer;
  assign nak_fire = missing && nak_slots >= cfg.nak_timer;
  assign refresh_fire = refresh_slots >= cfg.refresh_timer;

  always_ff @(posedge clk_link) begin
    if (rst_link || !up) begin
      ack_slots <= '0;
      nak_slots <= '0;
      refresh_slots <= '0;
      credit_changed <= 1'b0;
    end else begin
      if (take_cell || !changed) begin
        ack_slots <= '0;
      end else if (slot_end && ack_slots != '1) begin
        ack_slots <= ack_slots + TIMER_W'(1);
      end
      if (take_cell && nak_in_cell || nak_fire || !missing) begin
        nak_slots <= '0;
      end else if (slot_end && nak_slots != '1) begin
        nak_slots <= nak_slots + TIMER_W'(1);
      end
      if (take_cell) begin
        refresh_slots <= '0;
      end else if (slot_end && refresh_slots != '1) begin
        refresh_slots <= refresh_slots + TIMER_W'(1);
      end
      // The compare still sees the previous cell's counts in the load cycle.
      credit_changed <= !take_cell && ig_credit_count != ctl_cell.credits;
    end
  end

  // coalescing
  logic [3:0] delivered;
  logic [3:0] coalesce_limit;
  logic coalesce_fire;

  assign coalesce_limit = cfg.coalesce_count == 4'd0 ? 4'd8 : cfg.coalesce_count;
  assign coalesce_fire = delivered >= coalesce_limit;

  always_ff @(posedge clk_link) begin
    if (rst_link || !up) begin
      delivered <= 4'd0;
    end else if (take_cell) begin
      delivered <= {3'd0, deliver};
    end else if (deliver && delivered != 4'hf) begin
      delivered <= delivered + 4'd1;
    end
  end

  // selective NAK ranges, found by a scan of the received map
  logic nak_pending;
  logic nak_again;
  logic nak_unsent;
  logic nak_drop;
  logic scan_busy;
  logic scan_done;
  logic scan_open;
  logic [SEQ_W-1:0] scan_position;
  logic [SEQ_W-1:0] scan_end;
  logic [SEQ_W-1:0] scan_first;
  logic [2:0] scan_count;
  logic [SEQ_W-1:0] range_first [NAK_CELL_RANGES];
  logic [SEQ_W-1:0] range_last [NAK_CELL_RANGES];
  logic [SEQ_W-1:0] range_end;
  logic scan_missing;
  logic scan_behind;
  logic scan_stop;
  logic ranges_gone;
  logic nak_ready;

  assign scan_behind = scan_position - expected >= SEQ_W'(WINDOW);
  assign scan_missing = !scan_behind && !received[scan_position[INDEX_W-1:0]];
  assign scan_stop = scan_position == scan_end || scan_count == 3'(NAK_CELL_RANGES);
  assign nak_ready = nak_pending && (selective ? scan_done && !ranges_gone : nak_wait);
  assign nak_drop = scan_done && ranges_gone;

  always_ff @(posedge clk_link) begin
    if (rst_link || !up || !selective) begin
      scan_busy <= 1'b0;
      scan_done <= 1'b0;
      scan_open <= 1'b0;
      scan_count <= 3'd0;
    end else if (scan_busy) begin
      if (scan_stop) begin
        scan_busy <= 1'b0;
        scan_done <= 1'b1;
        scan_open <= 1'b0;
        if (scan_open) begin
          scan_count <= scan_count + 3'd1;
        end
      end else if (scan_missing && !scan_open) begin
        scan_open <= 1'b1;
      end else if (!scan_missing && scan_open) begin
        scan_open <= 1'b0;
        scan_count <= scan_count + 3'd1;
      end
    end else if (take_cell && nak_in_cell || nak_drop) begin
      scan_done <= 1'b0;
    end else if (nak_pending && !scan_done) begin
      scan_busy <= 1'b1;
      scan_count <= 3'd0;
    end
  end

  always_ff @(posedge clk_link) begin
    if (scan_busy) begin
      scan_position <= scan_position + SEQ_W'(1);
      if (scan_missing && !scan_open) begin
        scan_first <= scan_position;
      end
      if (scan_open && (scan_stop || !scan_missing)) begin
        range_first[scan_count[1:0]] <= scan_first;
        range_last[scan_count[1:0]] <= scan_position - SEQ_W'(1);
        range_end <= scan_position;
      end
    end else begin
      scan_position <= expected;
      scan_end <= limit;
    end
  end

  // Judge the newest range one cycle ahead, so that no subtraction lies on
  // the cell load. A step of the expected number, seen on its lowest bit,
  // then passes a range that ends at it.
  logic [SEQ_W-1:0] newest_end;
  logic [SEQ_W-1:0] newest_ahead;
  logic newest_found;
  logic ranges_behind;
  logic ranges_at_expected;
  logic expected_lsb;

  assign newest_found = scan_open || scan_count != 3'd0;
  assign newest_end = scan_open ? scan_position : range_end;
  assign newest_ahead = newest_end - expected;

  always_ff @(posedge clk_link) begin
    ranges_behind <= !newest_found || newest_ahead == '0 || newest_ahead > SEQ_W'(WINDOW);
    ranges_at_expected <= newest_ahead == SEQ_W'(1);
    expected_lsb <= expected[0];
  end

  assign ranges_gone = ranges_behind || ranges_at_expected && expected[0] != expected_lsb;

  // Drop the ranges that the cumulative ACK has passed since the scan and
  // cut the first one left at the expected number, because the scan can end
  // well before the cell is loaded. Ranges lie in ascending order, so the
  // passed ones are always the first ones.
  logic [NAK_CELL_RANGES-1:0] range_passed;
  logic [SEQ_W-1:0] open_first [NAK_CELL_RANGES];
  logic [2:0] range_drop;
  logic [2:0] open_count;
  logic [NAK_CELL_RANGES*CC_RANGE_W-1:0] open_ranges;

  for (genvar k = 0; k < NAK_CELL_RANGES; k++) begin : g_range_open
    assign range_passed[k] = scan_count > 3'(k) && range_last[k] - expected >= SEQ_W'(WINDOW);
    assign open_first[k] = range_first[k] - expected >= SEQ_W'(WINDOW) ? expected : range_first[k];
  end

  always_comb begin
    range_drop = 3'd0;
    for (int k = 0; k < NAK_CELL_RANGES; k++) begin
      if (range_passed[k]) begin
        range_drop = 3'(k + 1);
      end
    end
  end

  assign open_count = scan_count - range_drop;

  // open ranges in cell order, unused ones zero
  for (genvar k = 0; k < NAK_CELL_RANGES; k++) begin : g_cell_range
    logic [2:0] source;

    assign source = 3'(k) + range_drop;
    assign open_ranges[CC_RANGE_W*k +: CC_RANGE_W] = source < scan_count ? {range_last[source[1:0]], open_first[source[1:0]]} : '0;
  end

  // NAK requests, consumed by the cell that carries them
  // In selective mode a bad flit or the NAK timer adds no range, so a NAK
  // that is pending, or loaded and not yet taken, answers it. A NAK whose
  // ranges have all arrived is dropped, but a scan cut at four ranges runs
  // again.
  always_ff @(posedge clk_link) begin
    if (rst_link || !up) begin
      nak_pending <= 1'b0;
      nak_again <= 1'b0;
      nak_unsent <= 1'b0;
    end else begin
      if (take_cell) begin
        nak_unsent <= nak_in_cell && selective;
      end else if (ctl_taken) begin
        nak_unsent <= 1'b0;
      end
      if (take_cell && nak_in_cell || nak_drop) begin
        nak_pending <= nak_again || range_event || !selective && (nak_event || nak_fire)
                       || nak_drop && scan_count == 3'(NAK_CELL_RANGES);
        nak_again <= 1'b0;
      end else begin
        nak_pending <= nak_pending || range_event || (nak_event || nak_fire) && !nak_unsent;
        nak_again <= nak_again || nak_pending && range_event;
      end
    end
  end

  // cell requests
  logic answer_start;
  logic need_cell;
  logic taken_seen;
  logic taken;
  logic load_edge;

  always_ff @(posedge clk_link) begin
    if (rst_link || !up) begin
      answer_start <= 1'b1;
    end else if (take_cell) begin
      answer_start <= peer_start;
    end else if (peer_start) begin
      answer_start <= 1'b1;
    end
  end

  assign need_cell = !up || answer_start || coalesce_fire || nak_ready || ack_fire || refresh_fire;
  assign nak_in_cell = up && nak_ready;

  // ctl_want and the cell content load only on clk_link edges that are not
  // clk_sw edges, because the issue logic reads ctl_want on clk_sw. A taken
  // cell is replaced at once when another one is wanted, so INIT sends one
  // every slot. No cell is loaded in the first cycle out of reset, because
  // own_epoch steps at the end of that cycle.
  assign load_edge = !link_sw_end;
  assign taken = taken_seen || ctl_taken;
  assign take_cell = load_edge && !in_reset && need_cell && (!ctl_want || taken);

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      ctl_want <= 1'b0;
      taken_seen <= 1'b0;
    end else if (load_edge) begin
      taken_seen <= 1'b0;
      if (take_cell) begin
        ctl_want <= 1'b1;
      end else if (taken) begin
        ctl_want <= 1'b0;
      end
    end else begin
      taken_seen <= taken_seen || ctl_taken;
    end
  end

  // outgoing cell content
  logic cell_clock;

  llr_icg cell_gate (
    .clk(clk_link),
    .enable(take_cell),
    .test_enable(scan_en),
    .gated_clk(cell_clock)
  );

  // The receive state clears one cycle after the fall to INIT, so a start
  // cell loaded in that cycle takes a zero ACK here.
  always_ff @(posedge cell_clock) begin
    ctl_cell.epoch <= own_epoch;
    ctl_cell.echo <= peer_epoch;
    ctl_cell.selective <= up && selective;
    ctl_cell.init_ack <= up || peer_found;
    ctl_cell.init <= !up;
    ctl_cell.ack_seq <= up ? expected : '0;
    ctl_cell.credits <= up ? ig_credit_count : '0;
    if (nak_in_cell && selective) begin
      ctl_cell.nak_count <= open_count;
      ctl_cell.ranges <= open_ranges;
    end else if (nak_in_cell) begin
      ctl_cell.nak_count <= 3'd1;
      ctl_cell.ranges <= {{(3 * CC_RANGE_W){1'b0}}, expected, expected};
    end else begin
      ctl_cell.nak_count <= 3'd0;
      ctl_cell.ranges <= '0;
    end
  end

  // peer cells to the transmitter
  logic peer_pending;
  logic peer_now;

  assign peer_cell = rx_cell;
  assign peer_now = up && good_ctrl && !rx_cell.init && paired;

  // clk_sw logic reads these, so they load on edges that are not clk_sw edges
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      peer_pending <= 1'b0;
      peer_cell_valid <= 1'b0;
    end else if (load_edge) begin
      peer_pending <= 1'b0;
      peer_cell_valid <= peer_pending || peer_now;
    end else begin
      peer_pending <= peer_pending || peer_now;
    end
  end

  // state seen from the clk_sw side
  logic restart_pending;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      link_up <= 1'b0;
      link_restart <= 1'b0;
      restart_pending <= 1'b0;
      peer_seen <= 1'b0;
    end else if (load_edge) begin
      link_up <= up && !go_init;
      link_restart <= restart_pending || go_init;
      restart_pending <= 1'b0;
      peer_seen <= peer_found;
    end else begin
      restart_pending <= restart_pending || go_init;
    end
  end

  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      link_up_sw <= 1'b0;
    end else begin
      link_up_sw <= link_up;
    end
  end

  // events, each held for one clk_sw cycle
  events_t event_now;
  events_t event_pending;

  always_comb begin
    event_now = '0;
    event_now.rx_data_flit = deliver;
    event_now.rx_ctrl_cell = good_ctrl;
    event_now.rx_crc_error = {1'b0, verdict_valid && verdict_crc_error};
    event_now.rx_fec_error = {1'b0, verdict_valid && verdict_fec_error};
    event_now.rx_seq_error = seq_error;
    event_now.rx_drop = good_data && store_drop;
    event_now.nak_sent = ctl_taken && ctl_cell.nak_count != 3'd0;
    event_now.link_restart = go_init;
  end

  // Add the CRC and FEC counts of the two clk_link cycles. Every other event
  // comes at most once in a clk_sw cycle.
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      event_pending <= '0;
      events <= '0;
    end else if (load_edge) begin
      event_pending <= '0;
      events <= event_pending | event_now;
      events.rx_crc_error <= event_pending.rx_crc_error + event_now.rx_crc_error;
      events.rx_fec_error <= event_pending.rx_fec_error + event_now.rx_fec_error;
    end else begin
      event_pending <= event_pending | event_now;
    end
  end

endmodule
