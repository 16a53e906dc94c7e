// Replay window and pointer control

module llr_replay_ctrl
  import llr_pkg::*;
#(
  parameter int NAK_RANGES = 16
) (
  input  logic clk_sw,
  input  logic rst_sw,
  // only replay_timeout is read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0] slot_phase,
  input  logic link_active,
  input  logic [SEQ_W-1:0] next_seq,

  input  logic peer_cell_valid,
  // the start fields and credit counts belong to the link state and issue
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctrl_cell_t peer_cell,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic replay_take,
  output logic replay_valid,
  output logic [SEQ_W-1:0] replay_seq,
  output logic window_full,

  output logic replay_active,
  output events_t events
);

  localparam int WIN_W = $clog2(WINDOW) + 1;
  localparam int PTR_W = $clog2(NAK_RANGES);
  localparam int COUNT_W = $clog2(NAK_RANGES + 1);

  // a NAK'd number with its distance from the oldest unacknowledged flit
  typedef struct packed {
    logic valid;
    logic [WIN_W-1:0] offset;
    logic [SEQ_W-1:0] seq;
  } point_t;

  function automatic point_t older(point_t a, point_t b);
    if (!b.valid || (a.valid && a.offset <= b.offset)) begin
      return a;
    end
    return b;
  endfunction

  function automatic logic [PTR_W-1:0] wrap_add(logic [PTR_W-1:0] pointer, logic [2:0] step);
    logic [PTR_W:0] sum;
    sum = {1'b0, pointer} + (PTR_W + 1)'(step);
    if (sum >= (PTR_W + 1)'(NAK_RANGES)) begin
      sum = sum - (PTR_W + 1)'(NAK_RANGES);
    end
    return sum[PTR_W-1:0];
  endfunction

  logic clear;
  assign clear = rst_sw | ~link_active;

  // received cell
  logic cell_valid;
  logic [SEQ_W-1:0] cell_ack;
  logic cell_selective;
  logic [2:0] cell_nak_count;
  logic [SEQ_W-1:0] cell_first [NAK_CELL_RANGES];
  logic [SEQ_W-1:0] cell_last [NAK_CELL_RANGES];

  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= peer_cell_valid;
    end
  end

  always_ff @(posedge clk_sw) begin
    cell_ack <= peer_cell.ack_seq;
    cell_selective <= peer_cell.selective;
    cell_nak_count <= peer_cell.nak_count;
  end

  for (genvar k = 0; k < NAK_CELL_RANGES; k++) begin : g_cell_range
    always_ff @(posedge clk_sw) begin
      cell_first[k] <= peer_cell.ranges[k].first;
      cell_last[k] <= peer_cell.ranges[k].last;
    end
  end

  // window
  logic [SEQ_W-1:0] oldest;
  logic [WIN_W-1:0] in_flight;
  logic [WIN_W-1:0] outstanding;

  assign in_flight = WIN_W'(next_seq - oldest);

  always_ff @(posedge clk_sw) begin
    if (clear) begin
      outstanding <= '0;
    end else begin
      outstanding <= in_flight;
    end
  end

  assign window_full = outstanding == WIN_W'(WINDOW);

  // current replay run and its distance from oldest
  logic cur_valid;
  logic cur_goback;
  logic [SEQ_W-1:0] cur_ptr;
  logic [SEQ_W-1:0] cur_last;
  logic [SEQ_W-1:0] cur_offset;
  logic [SEQ_W-1:0] cur_last_offset;
  logic cur_loaded;
  logic cur_behind;
  logic cur_released;

  // next range from the table
  nak_range_t head;
  logic next_valid;
  logic [SEQ_W-1:0] next_first;
  logic [SEQ_W-1:0] next_last;
  logic [SEQ_W-1:0] next_first_offset;
  logic [SEQ_W-1:0] next_last_offset;
  logic [SEQ_W-1:0] offset_base;
  logic next_stale;
  logic next_clipped;
  logic cur_at_end;
  logic promote;

  always_ff @(posedge clk_sw) begin
    cur_offset <= cur_ptr - oldest;
    cur_last_offset <= cur_last - oldest;
  end

  // An ACK past the pointer moves it up to the oldest unacknowledged flit,
  // so a released flit is not replayed. The offsets are one cycle old, so
  // the test waits one cycle after a load.
  assign cur_behind = cur_valid & ~cur_loaded & (cur_offset >= SEQ_W'(outstanding));
  assign cur_released = cur_goback ? (oldest == next_seq) : (cur_last_offset >= SEQ_W'(outstanding));

  assign replay_valid = cur_valid;
  assign replay_seq = cur_ptr;

  // oldest NAK'd number since the queue was last empty
  logic floor_valid;
  logic [SEQ_W-1:0] floor_seq;

  // decode stage: offsets against oldest
  logic d2_valid;
  logic [SEQ_W-1:0] d2_ack;
  logic [SEQ_W-1:0] d2_ack_offset;
  logic d2_selective;
  logic [NAK_CELL_RANGES-1:0] d2_listed;
  logic [SEQ_W-1:0] d2_first [NAK_CELL_RANGES];
  logic [SEQ_W-1:0] d2_last [NAK_CELL_RANGES];
  logic [SEQ_W-1:0] d2_first_offset [NAK_CELL_RANGES];
  logic [SEQ_W-1:0] d2_last_offset [NAK_CELL_RANGES];
  logic d2_floor_valid;
  logic [SEQ_W-1:0] d2_floor;
  logic [SEQ_W-1:0] d2_floor_offset;
  logic event_nak;

  always_ff @(posedge clk_sw) begin
    if (clear) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= cell_valid;
    end
  end

  // Cells arrive at least one slot apart, so these hold through the append
  // stage as well.
  always_ff @(posedge clk_sw) begin
    if (cell_valid) begin
      d2_ack <= cell_ack;
      d2_ack_offset <= cell_ack - oldest;
      d2_selective <= cell_selective;
      for (int k = 0; k < NAK_CELL_RANGES; k++) begin
        d2_listed[k] <= cell_nak_count > 3'(k);
        d2_first[k] <= cell_first[k];
        d2_last[k] <= cell_last[k];
        d2_first_offset[k] <= cell_first[k] - oldest;
        d2_last_offset[k] <= cell_last[k] - oldest;
      end
      d2_floor_valid <= floor_valid;
      d2_floor <= floor_seq;
      d2_floor_offset <= floor_seq - oldest;
    end
  end

  // check stage: window compares
  logic ack_ok;
  logic goback_nak;
  logic [NAK_CELL_RANGES-1:0] range_ok;
  logic engine_idle;
  logic bypass;
  logic [1:0] bypass_index;
  logic [NAK_CELL_RANGES-1:0] append_mask;
  point_t range_point [NAK_CELL_RANGES];
  point_t floor_point;

  logic [NAK_CELL_RANGES-1:0] range_in_window;
  logic selective_nak;

  assign ack_ok = d2_valid & (d2_ack_offset != '0) & (d2_ack_offset <= SEQ_W'(outstanding));

  // A NAK is checked against the window that the ACK of its own cell
  // leaves, and a selective NAK is taken only if every range is in it.
  always_comb begin
    for (int k = 0; k < NAK_CELL_RANGES; k++) begin
      range_in_window[k] = (d2_first_offset[k] <= d2_last_offset[k]) & (d2_last_offset[k] < SEQ_W'(outstanding)) & (~ack_ok | (d2_first_offset[k] >= d2_ack_offset));
    end
  end

  assign goback_nak = d2_valid & d2_listed[0] & ~d2_selective & range_in_window[0];
  assign selective_nak = d2_valid & d2_listed[0] & d2_selective & &(range_in_window | ~d2_listed);

  always_ff @(posedge clk_sw) begin
    if (clear) begin
      event_nak <= 1'b0;
    end else begin
      event_nak <= goback_nak | selective_nak;
    end
  end

  for (genvar k = 0; k < NAK_CELL_RANGES; k++) begin : g_range_point
    assign range_ok[k] = selective_nak & d2_listed[k];
    assign range_point[k] = {range_ok[k], d2_first_offset[k][WIN_W-1:0], d2_first[k]};
  end

  // An acknowledged floor stands for the oldest unacknowledged flit.
  always_comb begin
    floor_point.valid = d2_floor_valid;
    if (d2_floor_offset < SEQ_W'(outstanding)) begin
      floor_point.offset = d2_floor_offset[WIN_W-1:0];
      floor_point.seq = d2_floor;
    end else begin
      floor_point.offset = '0;
      floor_point.seq = oldest;
    end
  end

  always_comb begin
    bypass_index = 2'd0;
    for (int k = NAK_CELL_RANGES - 1; k >= 0; k--) begin
      if (range_ok[k]) begin
        bypass_index = 2'(k);
      end
    end
  end

  logic table_empty;

  assign bypass = engine_idle & |range_ok;
  assign append_mask = bypass ? range_ok & ~(NAK_CELL_RANGES'(1) << bypass_index) : range_ok;

  // table slots for the ranges, found one stage ahead of the write
  logic [PTR_W-1:0] write_pointer;
  logic [COUNT_W-1:0] table_count;
  logic [2:0] append_count;
  logic [2:0] append_rank [NAK_CELL_RANGES];
  logic table_full;

  always_comb begin
    append_count = 3'd0;
    for (int k = 0; k < NAK_CELL_RANGES; k++) begin
      append_rank[k] = append_count;
      append_count = append_count + 3'(append_mask[k]);
    end
  end

  // A pop at the same edge is not counted, so the test errs on full.
  assign table_full = (COUNT_W + 1)'(table_count) + (COUNT_W + 1)'(append_count) > (COUNT_W + 1)'(NAK_RANGES);

  // append stage: table fill or fallback
  logic d3_valid;
  logic d3_full;
  logic [2:0] d3_count;
  logic [NAK_CELL_RANGES-1:0] d3_append_mask;
  logic [PTR_W-1:0] d3_slot [NAK_CELL_RANGES];
  point_t d3_pair_low;
  point_t d3_pair_high;
  point_t d3_last_range;

  always_ff @(posedge clk_sw) begin
    if (clear) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= |range_ok;
    end
  end

  always_ff @(posedge clk_sw) begin
    d3_full <= table_full;
    d3_count <= append_count;
    d3_append_mask <= append_mask;
    for (int k = 0; k < NAK_CELL_RANGES; k++) begin
      d3_slot[k] <= wrap_add(write_pointer, append_rank[k]);
    end
    d3_pair_low <= older(floor_point, range_point[0]);
    d3_pair_high <= older(range_point[1], range_point[2]);
    d3_last_range <= range_point[3];
  end

  logic fallback;
  // the valid bit is implied by d3_valid wherever the minimum is used
  /* verilator lint_off UNUSEDSIGNAL */
  point_t nak_oldest;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fallback = d3_valid & d3_full;
  assign nak_oldest = older(older(d3_pair_low, d3_pair_high), d3_last_range);

  // replay timeout
  logic [TIMER_W-1:0] timer;
  logic timer_last;
  logic progress;
  logic timeout_request;
  logic timeout_load;
  logic event_timeout;

  always_ff @(posedge clk_sw) begin
    timer_last <= {1'b0, timer} + 1'b1 >= {1'b0, cfg.replay_timeout};
  end

  always_ff @(posedge clk_sw) begin
    if (clear) begin
      timer <= '0;
      progress <= 1'b0;
      timeout_request <= 1'b0;
    end else if (slot_phase == 2'd3) begin
      progress <= 1'b0;
      if (outstanding == '0 || progress || ack_ok) begin
        timer <= '0;
      end else if (timer_last) begin
        timer <= '0;
        timeout_request <= 1'b1;
      end else begin
        timer <= timer + 1'b1;
      end
    end else begin
      timeout_request <= 1'b0;
      if (ack_ok) begin
        progress <= 1'b1;
      end
    end
  end

  assign timeout_load = timeout_request & (outstanding != '0);

  always_ff @(posedge clk_sw) begin
    if (clear) begin
      event_timeout <= 1'b0;
    end else begin
      event_timeout <= timeout_load;
    end
  end

  always_comb begin
    events = '0;
    events.nak_received = event_nak;
    events.replay_timeout = event_timeout;
  end

  // go-back requests, oldest source first
  logic [SEQ_W-1:0] goback_seq;
  logic goback_load;
  logic nak_covered;
  logic fallback_covered;
  logic d4_fallback;
  logic [WIN_W-1:0] d4_offset;
  logic [SEQ_W-1:0] d4_cur_offset;
  logic [SEQ_W-1:0] d4_base;
  logic [SEQ_W-1:0] d4_seq;
  logic [SEQ_W-1:0] ptr_offset;
  logic [SEQ_W-1:0] fallback_ptr_offset;

  // Offset of the flit that the replay issues next, against the oldest
  // number that the NAK's offsets were taken against. cur_offset is taken
  // from the pointer one cycle earlier, so in the cycle after a load it
  // still holds the pointer before the load; the loaded pointer is measured
  // directly then.
  assign ptr_offset = cur_loaded ? cur_ptr - offset_base : cur_offset;
  assign fallback_ptr_offset = cur_loaded ? cur_ptr - d4_base : d4_cur_offset;

  // A newer number that a running go-back will reach anyway is dropped.
  assign nak_covered = cur_valid & cur_goback & (d2_first_offset[0] > ptr_offset);
  assign fallback_covered = cur_valid & cur_goback & (SEQ_W'(d4_offset) > fallback_ptr_offset);

  // Register the fallback decision, so the table search and the pointer
  // load do not sit behind the minimum of the NAK'd numbers. The pointer
  // offset is taken with it, because oldest moves at the edge before.
  always_ff @(posedge clk_sw) begin
    if (clear) begin
      d4_fallback <= 1'b0;
    end else begin
      d4_fallback <= fallback & ~goback_load;
    end
  end

  always_ff @(posedge clk_sw) begin
    d4_offset <= nak_oldest.offset;
    d4_cur_offset <= ptr_offset;
    d4_base <= offset_base;
    d4_seq <= nak_oldest.seq;
  end

  always_comb begin
    if (timeout_load) begin
      goback_seq = oldest;
    end else if (d4_fallback) begin
      goback_seq = d4_seq;
    end else begin
      goback_seq = d2_first[0];
    end
  end

  assign goback_load = timeout_load | (d4_fallback & ~fallback_covered) | (goback_nak & ~nak_covered);

  // window release
  always_ff @(posedge clk_sw) begin
    if (clear) begin
      oldest <= '0;
    end else if (ack_ok) begin
      oldest <= d2_ack;
    end
  end

  // NAK range table
  nak_range_t table_entry [NAK_RANGES];
  logic [PTR_W-1:0] read_pointer;
  logic table_pop;
  logic table_append;

  assign table_empty = table_count == '0;
  assign table_pop = ~table_empty & (~next_valid | ~cur_valid);
  // A go-back load at the same edge resets the pointers, which drops the
  // written ranges, so the write itself does not wait for it.
  assign table_append = d3_valid & ~d3_full;

  always_ff @(posedge clk_sw) begin
    if (clear || goback_load) begin
      read_pointer <= '0;
      write_pointer <= '0;
      table_count <= '0;
    end else begin
      if (table_pop) begin
        read_pointer <= wrap_add(read_pointer, 3'd1);
      end
      if (table_append) begin
        write_pointer <= wrap_add(write_pointer, d3_count);
      end
      table_count <= table_count + (table_append ? COUNT_W'(d3_count) : '0) - COUNT_W'(table_pop);
    end
  end

  always_ff @(posedge clk_sw) begin
    for (int k = 0; k < NAK_CELL_RANGES; k++) begin
      if (table_append && d3_append_mask[k]) begin
        table_entry[d3_slot[k]] <= {d2_last[k], d2_first[k]};
      end
    end
  end

  // next range, read and checked ahead of its use

  assign head = table_entry[read_pointer];
  assign next_stale = next_last_offset >= SEQ_W'(outstanding);
  assign next_clipped = next_first_offset >= SEQ_W'(outstanding);
  assign cur_at_end = cur_goback ? (cur_ptr + 1'b1 == next_seq) : (cur_ptr == cur_last);
  // Move the next range up in the cycle after the current run ends. A run
  // ends at a decision edge, so this is still three cycles ahead of the
  // next decision. A go-back load at the same edge overrides both the pop
  // and the promotion.
  assign promote = next_valid & ~next_stale & ~cur_valid;

  always_ff @(posedge clk_sw) begin
    if (clear || goback_load) begin
      next_valid <= 1'b0;
    end else if (table_pop) begin
      next_valid <= 1'b1;
    end else if (promote || next_stale) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_sw) begin
    if (table_pop) begin
      next_first <= head.first;
      next_last <= head.last;
    end
  end

  // Recompute the offsets every cycle, so a range acknowledged while it
  // waits here is still skipped. A clipped range starts at the oldest number
  // that its offsets were taken against, not the live one, so a range that
  // an ACK released whole one cycle earlier cannot become a run whose last
  // number lies behind its first.
  logic [SEQ_W-1:0] head_first_offset;
  logic [SEQ_W-1:0] head_last_offset;
  logic [SEQ_W-1:0] held_first_offset;
  logic [SEQ_W-1:0] held_last_offset;

  assign head_first_offset = head.first - oldest;
  assign head_last_offset = head.last - oldest;
  assign held_first_offset = next_first - oldest;
  assign held_last_offset = next_last - oldest;

  always_ff @(posedge clk_sw) begin
    next_first_offset <= table_pop ? head_first_offset : held_first_offset;
    next_last_offset <= table_pop ? head_last_offset : held_last_offset;
    offset_base <= oldest;
  end

  assign engine_idle = ~cur_valid & ~next_valid & table_empty;

  // replay pointer
  always_ff @(posedge clk_sw) begin
    if (clear) begin
      cur_valid <= 1'b0;
      cur_goback <= 1'b0;
      cur_ptr <= '0;
      cur_last <= '0;
    end else if (goback_load) begin
      cur_valid <= 1'b1;
      cur_goback <= 1'b1;
      cur_ptr <= goback_seq;
    end else if (promote) begin
      cur_valid <= 1'b1;
      cur_goback <= 1'b0;
      cur_ptr <= next_clipped ? offset_base : next_first;
      cur_last <= next_last;
    end else if (cur_behind) begin
      cur_valid <= ~cur_released;
      cur_ptr <= oldest;
    end else if (replay_take) begin
      if (cur_at_end) begin
        cur_valid <= 1'b0;
      end else begin
        cur_ptr <= cur_ptr + 1'b1;
      end
    end else if (bypass) begin
      cur_valid <= 1'b1;
      cur_goback <= 1'b0;
      cur_ptr <= d2_first[bypass_index];
      cur_last <= d2_last[bypass_index];
    end
  end

  always_ff @(posedge clk_sw) begin
    if (clear) begin
      cur_loaded <= 1'b0;
    end else begin
      cur_loaded <= goback_load | promote | bypass | cur_behind;
    end
  end

  // floor of the pending NAK'd numbers
  always_ff @(posedge clk_sw) begin
    if (clear || goback_load) begin
      floor_valid <= 1'b0;
    end else if (d3_valid) begin
      floor_valid <= 1'b1;
    end else if (engine_idle) begin
      floor_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_sw) begin
    if (d3_valid) begin
      floor_seq <= nak_oldest.seq;
    end
  end

  always_ff @(posedge clk_sw) begin
    if (clear) begin
      replay_active <= 1'b0;
    end else begin
      replay_active <= ~engine_idle;
    end
  end

endmodule
