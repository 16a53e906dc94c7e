// Scripted far end of the link

`timescale 1ns/1ps

module llr_far_end;
  import llr_pkg::*;
  import llr_bench_pkg::*;

  localparam int SEQ_SPACE = 1024;

  // settings
  logic active = 1'b0;
  logic auto_cells = 1'b1;
  logic gen_enable = 1'b0;
  int gen_budget = -1;
  logic [NUM_VC-1:0] gen_vc_mask = '1;
  int credit_init [NUM_VC];
  int cell_every = 8;
  int ack_timer_slots = 12;
  int timeout_slots = 200;
  int drop_rx_data = 0;
  int hold_beats = 0;
  int rx_delay = 0;

  // link state
  logic up = 1'b0;
  logic peer_seen = 1'b0;
  logic [EPOCH_W-1:0] own_epoch = '0;
  logic [EPOCH_W-1:0] peer_epoch = '0;
  logic cell_wanted = 1'b0;
  int restarts = 0;
  int ups = 0;

  // transmit state
  logic [9:0] next_seq = '0;
  logic [9:0] oldest = '0;
  flit_t store [SEQ_SPACE];
  logic replaying = 1'b0;
  logic [9:0] replay_ptr = '0;
  int credits [NUM_VC];
  logic [7:0] last_credit_count [NUM_VC];
  int slots_since_progress = 0;
  int next_tag = 0;
  int sent_fresh = 0;
  int sent_replay = 0;
  int sent_cells = 0;

  // receive state
  logic [9:0] expected = '0;
  int good_since_cell = 0;
  logic nak_wanted = 1'b0;
  logic nak_done = 1'b0;
  int nak_timer_slots = 96;
  int nak_slots = 0;
  logic [7:0] credit_count [NUM_VC];
  logic changed = 1'b0;
  int slots_since_cell = 0;
  int accepted = 0;
  int duplicates = 0;
  int naks_received = 0;
  logic [9:0] last_nak_first = '0;
  int stale_cells = 0;

  // flits from the slice, held for rx_delay cycles
  flit_t rx_queue [$];
  int rx_due [$];

  // crafted cells, sent ahead of everything else
  ctrl_cell_t crafted [$];
  int crafted_gap [$];

  // slot output
  int beat = 0;
  flit_t slot_flit = '0;
  logic slot_valid = 1'b0;

  initial begin
    for (int v = 0; v < NUM_VC; v++) begin
      credit_init[v] = 0;
      credits[v] = 0;
      last_credit_count[v] = '0;
      credit_count[v] = '0;
    end
    for (int s = 0; s < SEQ_SPACE; s++) store[s] = '0;
    own_epoch = $urandom;
  end

  // clear both directions, as an end entering INIT does
  function automatic void clear();
    next_seq = '0;
    oldest = '0;
    replaying = 1'b0;
    expected = '0;
    good_since_cell = 0;
    nak_wanted = 1'b0;
    nak_done = 1'b0;
    changed = 1'b0;
    slots_since_progress = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      credits[v] = 0;
      last_credit_count[v] = '0;
      credit_count[v] = '0;
    end
    usakos_llr_tb.u_ref.far_restarted();
  endfunction

  // restart this end alone
  function automatic void restart();
    up = 1'b0;
    peer_seen = 1'b0;
    own_epoch = own_epoch + 1;
    crafted.delete();
    crafted_gap.delete();
    sent_fresh = 0;
    clear();
  endfunction

  // queue a crafted cell after gap idle beats
  function automatic void craft(ctrl_cell_t c, int gap);
    crafted.push_back(c);
    crafted_gap.push_back(gap);
  endfunction

  // the cell this end would send now
  function automatic ctrl_cell_t current_cell();
    ctrl_cell_t c;
    c = '0;
    c.init = !up;
    c.init_ack = up || peer_seen;
    c.epoch = own_epoch;
    c.echo = peer_epoch;
    if (up) begin
      c.ack_seq = expected;
      if (nak_wanted) begin
        c.nak_count = 3'd1;
        c.ranges[0].first = expected;
        c.ranges[0].last = expected;
      end
      for (int v = 0; v < NUM_VC; v++) c.credits[v] = credit_count[v];
    end
    return c;
  endfunction

  function automatic flit_t new_data(logic [2:0] vc);
    flit_t f;
    for (int i = 0; i < FLIT_W / 32; i++) f[32 * i +: 32] = $urandom;
    f = strip(f);
    f[TAG_LSB +: TAG_W] = 32'h8000_0000 | next_tag;
    f[TAG_LSB + TAG_W +: 3] = vc;
    next_tag++;
    return f;
  endfunction

  function automatic int pick_vc();
    int choices [$];
    for (int v = 0; v < NUM_VC; v++)
      if (gen_vc_mask[v] && credits[v] > 0) choices.push_back(v);
    if (choices.size() == 0) return -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  // choose the content of the next slot
  function automatic void next_slot();
    int v;
    flit_t payload;
    slot_valid = 1'b0;
    slots_since_cell++;

    // NAK timer, so that a lost NAK cell is sent again
    if (nak_wanted && nak_done) begin
      nak_slots++;
      if (nak_slots >= nak_timer_slots) begin
        nak_done = 1'b0;
        nak_slots = 0;
      end
    end
    else nak_slots = 0;
    if (up && seq_diff(next_seq, oldest) != 0) slots_since_progress++;
    if (up && slots_since_progress > timeout_slots && !replaying) begin
      replaying = 1'b1;
      replay_ptr = oldest;
      slots_since_progress = 0;
    end
    if (crafted.size() > 0) begin
      void'(crafted_gap.pop_front());
      slot_flit = make_cell(crafted.pop_front());
      slot_valid = 1'b1;
      sent_cells++;
      return;
    end
    if (auto_cells && (!up || cell_wanted || nak_wanted && !nak_done || good_since_cell >= cell_every ||
        changed && slots_since_cell >= ack_timer_slots)) begin
      slot_flit = make_cell(current_cell());
      slot_valid = 1'b1;
      sent_cells++;
      if (nak_wanted) nak_done = 1'b1;
      cell_wanted = 1'b0;
      good_since_cell = 0;
      changed = 1'b0;
      slots_since_cell = 0;
      return;
    end
    if (!up) return;
    if (replaying) begin
      slot_flit = store[replay_ptr];
      slot_valid = 1'b1;
      sent_replay++;
      replay_ptr = replay_ptr + 1;
      if (replay_ptr == next_seq) replaying = 1'b0;
      return;
    end
    if (gen_enable && gen_budget != 0 && seq_diff(next_seq, oldest) < WINDOW) begin
      v = pick_vc();
      if (v >= 0) begin
        payload = new_data(v);
        usakos_llr_tb.u_ref.add_source(payload, v, 1'b1);
        store[next_seq] = make_data(payload, v, next_seq);
        slot_flit = store[next_seq];
        slot_valid = 1'b1;
        next_seq = next_seq + 1;
        credits[v]--;
        sent_fresh++;
        if (gen_budget > 0) gen_budget--;
      end
    end
  endfunction

  // give one beat to the channel, once per clk_link cycle
  task automatic next_beat(output logic valid, output logic sof, output logic [255:0] data);
    valid = 1'b0;
    sof = 1'b0;
    data = '0;
    if (!active) return;
    while (rx_queue.size() > 0 && rx_due[0] <= usakos_llr_tb.link_cycle) begin
      void'(rx_due.pop_front());
      take(rx_queue.pop_front());
    end
    if (beat == 0) begin
      if (hold_beats > 0) begin
        hold_beats--;
        return;
      end
      if (crafted.size() > 0 && crafted_gap[0] > 0) begin
        crafted_gap[0]--;
        return;
      end
      next_slot();
    end
    valid = slot_valid;
    sof = slot_valid && beat == 0;
    data = slot_flit[256 * beat +: 256];
    beat = (beat + 1) % 8;
  endtask

  // take one flit sent by the slice, at once or after rx_delay
  function automatic void receive(flit_t f);
    if (!active) return;
    if (rx_delay == 0 && rx_queue.size() == 0) take(f);
    else begin
      rx_queue.push_back(f);
      rx_due.push_back(usakos_llr_tb.link_cycle + rx_delay);
    end
  endfunction

  function automatic void take(flit_t f);
    ctrl_cell_t c;
    int d;
    logic [9:0] s;
    logic [2:0] vc;
    if (flit_type(f) == TYPE_CTRL) begin
      c = read_cell(f);

      // start and restart, with the epoch rules
      if (up && c.init) begin
        if (c.epoch != peer_epoch) begin
          restarts++;
          up = 1'b0;
          crafted.delete();
    crafted_gap.delete();
          own_epoch = own_epoch + 1;
          clear();
          peer_seen = 1'b1;
          peer_epoch = c.epoch;
        end
        else cell_wanted = 1'b1;
        return;
      end
      if (!up) begin
        if (c.init) begin
          peer_seen = 1'b1;
          peer_epoch = c.epoch;
        end
        if (c.init_ack && peer_seen && c.epoch == peer_epoch && c.echo == own_epoch) go_up();
        else if (!c.init) stale_cells++;
        return;
      end
      if (c.epoch != peer_epoch) begin
        stale_cells++;
        return;
      end

      // apply the ACK, NAK and credits
      d = seq_diff(c.ack_seq, oldest);
      if (d > 0 && d <= seq_diff(next_seq, oldest)) begin
        oldest = c.ack_seq;
        slots_since_progress = 0;
      end
      if (c.nak_count != 0) begin
        naks_received++;
        last_nak_first = c.ranges[0].first;
        d = seq_diff(c.ranges[0].first, oldest);
        if (d < seq_diff(next_seq, oldest)) begin
          replaying = 1'b1;
          replay_ptr = c.ranges[0].first;
        end
      end
      for (int v = 0; v < NUM_VC; v++) begin
        credits[v] += (c.credits[v] - last_credit_count[v]) & 8'hFF;
        last_credit_count[v] = c.credits[v];
        if (credits[v] > credit_init[v])
          usakos_llr_tb.fail($sformatf("far end: VC %0d holds %0d link credits, CREDIT_INIT is %0d", v, credits[v], credit_init[v]));
      end
      return;
    end

    // data flit, go-back receiver
    if (!up) return;
    s = flit_seq(f);
    vc = flit_vc(f);
    if (drop_rx_data > 0) begin
      drop_rx_data--;
      return;
    end
    if (s == expected) begin
      expected = expected + 1;
      accepted++;
      good_since_cell++;
      credit_count[vc] = credit_count[vc] + 1;
      changed = 1'b1;
      nak_wanted = 1'b0;
      nak_done = 1'b0;
    end
    else if (seq_diff(s, expected) < 512) begin
      if (!nak_wanted) begin
        nak_wanted = 1'b1;
        nak_done = 1'b0;
      end
    end
    else duplicates++;
  endfunction

  function automatic void go_up();
    up = 1'b1;
    ups++;
    cell_wanted = 1'b1;
    for (int v = 0; v < NUM_VC; v++) credits[v] = credit_init[v];
    changed = 1'b1;
  endfunction

endmodule
