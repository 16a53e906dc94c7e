// Link channel into pcs_rx, with error injection

`timescale 1ns/1ps

module llr_link_channel
  import llr_pkg::*;
  import llr_bench_pkg::*;
(
  output logic pcs_rx_valid,
  output logic pcs_rx_sof,
  output logic pcs_rx_fec_err,
  output logic [255:0] pcs_rx_data
);

  typedef struct packed {
    logic extra;
    logic bad;
    logic valid;
    logic sof;
    logic fec;
    logic [255:0] data;
  } beat_t;

  typedef enum int {PASS, DROP, FLIP, FEC, TRUNC, RETYPE, LONG, LATE} action_t;

  // a flit sent ahead of a chosen data flit, with no idle beat between
  typedef struct {
    int before_seq;
    int kind;
    int beats;
    logic fec;
  } extra_t;

  // one-shot faults for the next flits of each kind
  int drop_data = 0;
  int flip_data = 0;
  int fec_data = 0;
  int trunc_data = 0;
  int trunc_ctrl = 0;
  int retype_data = 0;
  int long_percent = 0;
  int long_data = 0;
  logic long_last_beat = 1'b0;
  int long_last_seq = -1;
  int late_data = 0;
  int late_seq = -1;
  int drop_ctrl = 0;
  int flip_ctrl = 0;
  int fec_ctrl = 0;

  // faults at random, in percent
  int drop_data_percent = 0;
  int flip_data_percent = 0;
  int fec_data_percent = 0;
  int drop_ctrl_percent = 0;
  int flip_ctrl_percent = 0;
  int fec_ctrl_percent = 0;
  int trunc_percent = 0;
  int gap_percent = 0;

  // targeted faults
  logic drop_all_ctrl = 1'b0;
  logic drop_all_data = 1'b0;
  int drop_seqs [$];
  int flip_seqs [$];
  extra_t extras [$];
  int watch_seq = -1;
  int watch_cycle = -1;
  int drop_nak_cells = 0;
  int flip_credit_cells = 0;

  // delay
  int latency = 2;
  int add_delay = 0;
  int cut_delay = 0;
  logic garbage_when_idle = 1'b1;

  beat_t pipe [$];
  action_t in_action = PASS;
  int in_beat = 0;
  int in_bad_beat = 0;
  int in_bad_bit = 0;
  logic in_busy = 1'b0;
  flit_t in_flit = '0;
  flit_t in_copy = '0;
  flit_t last_data_flit = '0;

  int out_beat = 0;
  flit_t out_flit = '0;
  logic out_fec = 1'b0;
  logic out_bad = 1'b0;
  logic out_complete = 1'b0;
  logic out_late = 1'b0;
  logic out_extra = 1'b0;
  int out_beat_cycle [8];

  // totals
  int dropped_data = 0;
  int dropped_ctrl = 0;
  int flipped_data = 0;
  int flipped_ctrl = 0;
  int fec_flagged_data = 0;
  int fec_flagged_ctrl = 0;
  int truncated = 0;
  int retyped = 0;
  int lengthened = 0;
  int late_extras = 0;
  int extras_sent = 0;
  int extras_after_idle = 0;
  int extra_cycles [$];
  logic last_push_valid = 1'b0;
  int flits_out = 0;

  initial begin
    pcs_rx_valid = 1'b0;
    pcs_rx_sof = 1'b0;
    pcs_rx_fec_err = 1'b0;
    pcs_rx_data = '0;
    for (int i = 0; i < 2; i++) pipe.push_back('0);
  end

  function automatic logic roll(int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  // choose what happens to a flit from its first beat
  function automatic action_t choose(logic [255:0] beat0);
    logic is_data;
    logic is_nak;
    logic has_credit;
    is_data = beat0[HDR_TYPE_LSB +: 2] == TYPE_DATA;
    is_nak = !is_data && beat0[CC_NAK_COUNT_LSB +: 3] != 0;
    has_credit = !is_data && beat0[CC_CREDIT_LSB +: 64] != 0;
    if (is_data) begin
      if (drop_all_data) return DROP;
      // Match the listed numbers in any order, because a selective replay
      // can overtake fresh flits that are still to be lost.
      foreach (drop_seqs[i]) begin
        if (int'(beat0[9:0]) == drop_seqs[i]) begin
          drop_seqs.delete(i);
          return DROP;
        end
      end
      foreach (flip_seqs[i]) begin
        if (int'(beat0[9:0]) == flip_seqs[i]) begin
          flip_seqs.delete(i);
          return FLIP;
        end
      end
      if (drop_data > 0) begin
        drop_data--;
        return DROP;
      end
      if (flip_data > 0) begin
        flip_data--;
        return FLIP;
      end
      if (fec_data > 0) begin
        fec_data--;
        return FEC;
      end
      if (trunc_data > 0) begin
        trunc_data--;
        return TRUNC;
      end
      if (retype_data > 0) begin
        retype_data--;
        return RETYPE;
      end
      if (long_data > 0) begin
        long_data--;
        return LONG;
      end
      if (late_data > 0) begin
        late_data--;
        return LATE;
      end
      if (roll(drop_data_percent)) return DROP;
      if (roll(flip_data_percent)) return FLIP;
      if (roll(fec_data_percent)) return FEC;
      if (roll(trunc_percent)) return TRUNC;
      if (roll(long_percent)) return LONG;
      return PASS;
    end
    if (drop_all_ctrl) return DROP;
    if (is_nak && drop_nak_cells > 0) begin
      drop_nak_cells--;
      return DROP;
    end
    if (has_credit && flip_credit_cells > 0) begin
      flip_credit_cells--;
      return FLIP;
    end
    if (drop_ctrl > 0) begin
      drop_ctrl--;
      return DROP;
    end
    if (flip_ctrl > 0) begin
      flip_ctrl--;
      return FLIP;
    end
    if (fec_ctrl > 0) begin
      fec_ctrl--;
      return FEC;
    end
    if (trunc_ctrl > 0) begin
      trunc_ctrl--;
      return TRUNC;
    end
    if (roll(drop_ctrl_percent)) return DROP;
    if (roll(flip_ctrl_percent)) return FLIP;
    if (roll(fec_ctrl_percent)) return FEC;
    if (roll(trunc_percent)) return TRUNC;
    if (roll(long_percent)) return LONG;
    return PASS;
  endfunction

  // send the extras listed for this data flit just ahead of its first beat
  // A short extra repeats the header beat, so it is a data flit cut short by
  // the next start of flit. A bad or copied extra is the data flit before.
  // Extras wait for the first copy of their flit that the channel passes.
  function automatic void push_extras(logic [255:0] beat0);
    beat_t e;
    int i;
    if (beat0[HDR_TYPE_LSB +: 2] != TYPE_DATA) return;
    foreach (extras[j]) if (extras[j].before_seq == int'(beat0[9:0]) && !last_push_valid) begin
      extras_after_idle++;
      break;
    end
    i = 0;
    while (i < extras.size()) begin
      if (extras[i].before_seq != int'(beat0[9:0])) begin
        i++;
        continue;
      end
      for (int k = 0; k < (extras[i].kind == EXTRA_SHORT ? extras[i].beats : 8); k++) begin
        e = '0;
        e.extra = 1'b1;
        e.valid = 1'b1;
        e.sof = k == 0;
        e.fec = extras[i].fec && k == 0;
        if (extras[i].kind == EXTRA_SHORT) e.data = k == 0 ? beat0 : {8{$urandom}};
        else e.data = last_data_flit[256 * k +: 256];
        if (extras[i].kind == EXTRA_BAD && k == 3) e.data[17] = ~e.data[17];
        pipe.push_back(e);
      end
      extras_sent++;
      extras.delete(i);
    end
  endfunction

  function automatic void add_extra(int before_seq, int kind, int beats, logic fec);
    extra_t e;
    e.before_seq = before_seq % 1024;
    e.kind = kind;
    e.beats = beats;
    e.fec = fec;
    extras.push_back(e);
  endfunction

  // take one beat from the source, once per clk_link cycle
  task automatic push(logic valid, logic sof, logic [255:0] data);
    beat_t b;
    logic is_data;
    b = '0;
    if (valid === 1'b1) begin
      if (sof === 1'b1) begin
        in_action = choose(data);
        if (in_action != DROP) push_extras(data);
        in_beat = 0;
        in_busy = 1'b1;
        in_bad_beat = in_action == TRUNC ? $urandom_range(7, 1) : in_action == LONG ? $urandom_range(6) : $urandom_range(7);
        in_bad_bit = $urandom_range(255);
        is_data = data[HDR_TYPE_LSB +: 2] == TYPE_DATA;
        if (in_action == LONG && is_data) long_last_seq = int'(data[9:0]);
        if (in_action == LATE) late_seq = int'(data[9:0]);
        if (in_action == LONG && long_last_beat) begin
          long_last_beat = 1'b0;
          in_bad_beat = 7;
        end
        case (in_action)
          DROP: if (is_data) dropped_data++; else dropped_ctrl++;
          FLIP: if (is_data) flipped_data++; else flipped_ctrl++;
          FEC: if (is_data) fec_flagged_data++; else fec_flagged_ctrl++;
          TRUNC: truncated++;
          RETYPE: retyped++;
          LONG: lengthened++;
          default: ;
        endcase
      end
      b.valid = in_action != DROP && !(in_action == TRUNC && in_beat == in_bad_beat);
      b.sof = sof === 1'b1;
      b.data = data;
      if (in_action == FLIP && in_beat == in_bad_beat) b.data[in_bad_bit] = ~b.data[in_bad_bit];
      if (in_action == FEC && in_beat == in_bad_beat) b.fec = 1'b1;

      // give a data flit type 00 or 11 with a good CRC
      if (in_action == RETYPE) begin
        if (in_beat == 0) b.data[HDR_TYPE_LSB +: 2] = in_bad_bit[0] ? 2'b11 : 2'b00;
        in_flit[256 * in_beat +: 256] = b.data;
        if (in_beat == 7) b.data = seal(in_flit)[FLIT_W-1 -: 256];
      end
      // send one beat twice, so the flit has nine beats
      if (in_action == LONG) begin
        b.bad = 1'b1;
        if (in_beat == in_bad_beat) begin
          pipe.push_back(b);
          b.sof = 1'b0;
        end
      end
      // Send the last beat twice more, each after an idle cycle. The two
      // verdicts then fall in different clk_sw cycles, where a second count
      // would show.
      if (in_action == LATE && in_beat == 7) begin
        pipe.push_back(b);
        pipe.push_back('0);
        pipe.push_back(b);
        pipe.push_back('0);
      end
      in_copy[256 * in_beat +: 256] = data;
      in_beat++;
      if (in_beat == 8) begin
        in_busy = 1'b0;
        in_action = PASS;
        if (in_copy[HDR_TYPE_LSB +: 2] == TYPE_DATA) last_data_flit = in_copy;
      end
    end
    pipe.push_back(b);
    last_push_valid = valid === 1'b1;
  endtask

  // drive the next beat into pcs_rx
  task automatic pop();
    beat_t b;
    if (add_delay > 0 && out_beat == 0) begin
      add_delay--;
      b = '0;
    end
    else if (out_beat != 0 && roll(gap_percent)) b = '0;
    else begin
      if (cut_delay > 0 && out_beat == 0 && pipe.size() > 1 && !pipe[0].valid) begin
        cut_delay--;
        void'(pipe.pop_front());
      end
      // Keep the size test apart from the pop, because the simulator may run the pop first in a conditional.
      b = '0;
      if (pipe.size() > 0) b = pipe.pop_front();
    end
    pcs_rx_valid = b.valid;
    pcs_rx_sof = b.valid && b.sof;
    pcs_rx_fec_err = b.valid && b.fec;
    pcs_rx_data = b.data;
    if (!b.valid && garbage_when_idle) begin
      for (int i = 0; i < 8; i++) pcs_rx_data[32 * i +: 32] = $urandom;
    end
    // Beats after the eighth belong to that flit up to the next start of flit.
    // Straight after the eighth they make it bad, which the source marks. After
    // an idle cycle the flit stands and they count as one bad flit of their own.
    if (!b.valid && out_complete) out_late = 1'b1;
    if (b.valid && !b.sof && out_beat == 0 && out_complete) begin
      if (out_late && !out_extra) begin
        late_extras++;
        usakos_llr_tb.u_ref.rx_short_flit(1'b0);
      end
      out_extra = 1'b1;
    end
    if (b.valid && (b.sof || out_beat != 0)) begin
      if (b.sof) begin
        if (out_beat != 0) usakos_llr_tb.u_ref.rx_short_flit(out_fec);
        if (watch_cycle < 0 && !b.extra && b.data[HDR_TYPE_LSB +: 2] == TYPE_DATA && int'(b.data[9:0]) == watch_seq)
          watch_cycle = usakos_llr_tb.link_cycle;
        if (b.extra) extra_cycles.push_back(usakos_llr_tb.link_cycle);
        out_complete = 1'b0;
        out_beat = 0;
        out_flit = '0;
        out_fec = 1'b0;
        out_bad = 1'b0;
      end
      out_flit[256 * out_beat +: 256] = b.data;
      out_beat_cycle[out_beat] = usakos_llr_tb.link_cycle;
      out_fec = out_fec | b.fec;
      out_bad = out_bad | b.bad;
      out_beat++;
      if (out_beat == 8) begin
        out_beat = 0;
        out_complete = 1'b1;
        out_late = 1'b0;
        out_extra = 1'b0;
        flits_out++;
        if (out_bad) usakos_llr_tb.u_ref.rx_short_flit(out_fec);
        else usakos_llr_tb.u_ref.rx_flit(out_flit, out_fec);
      end
    end
  endtask

  // forget a flit that rst_n cut short, so neither side sees half of it
  function automatic void drop_partial();
    int remaining;
    remaining = in_busy ? in_beat : 0;
    for (int i = pipe.size() - 1; i >= 0 && remaining > 0; i--) begin
      if (pipe[i].valid) begin
        pipe[i].valid = 1'b0;
        remaining--;
      end
    end
    in_busy = 1'b0;
    in_action = PASS;
    in_beat = 0;
    out_beat = 0;
    out_complete = 1'b0;
  endfunction

  function automatic int depth();
    return pipe.size();
  endfunction

endmodule
