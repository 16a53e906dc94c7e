// Crossbar model for the east ports

`timescale 1ns/1ps

module llr_crossbar_model
  import llr_pkg::*;
  import llr_bench_pkg::*;
(
  output logic xb_eg_valid,
  output logic xb_eg_last,
  output logic [2:0] xb_eg_vc,
  output logic [511:0] xb_eg_data,
  input  logic xb_eg_ready,
  input  logic xb_eg_credit_valid,
  input  logic [2:0] xb_eg_credit_vc,
  input  logic xb_eg_link_up,
  input  logic xb_ig_valid,
  input  logic xb_ig_last,
  input  logic [2:0] xb_ig_vc,
  input  logic [511:0] xb_ig_data,
  output logic xb_ig_ready,
  output logic xb_ig_credit_valid,
  output logic [2:0] xb_ig_credit_vc
);

  // egress source settings, set by the tests
  logic eg_enable = 1'b0;
  int eg_budget = -1;
  logic [NUM_VC-1:0] eg_vc_mask = '1;
  int eg_gap_percent = 0;
  int eg_format_errors_wanted = 0;
  int eg_last_errors_wanted = 0;
  int ig_credits_while_down = 0;

  // ingress sink settings
  int ig_ready_percent = 100;
  int ig_stall_ticks = 0;
  int ig_credit_delay = 2;
  int ig_credit_jitter = 0;
  int ig_capacity [NUM_VC];

  // state
  logic armed = 1'b0;
  int reset_fall_cycle = -1;
  logic reset_quiet_failed = 1'b0;
  int ig_part_cycle [4];
  logic link_up = 1'b0;
  int epoch = 0;
  int tick_count = 0;
  int eg_credits [NUM_VC];
  int eg_granted [NUM_VC];
  int eg_flits_epoch [NUM_VC];
  int ig_occupancy [NUM_VC];
  int ig_returned [NUM_VC];
  int ig_delivered [NUM_VC];

  logic eg_active = 1'b0;
  int eg_beat = 0;
  logic [2:0] eg_cur_vc = '0;
  flit_t eg_cur_flit = '0;
  logic eg_drive_valid = 1'b0;
  logic eg_cur_format = 1'b0;
  logic eg_cur_early_last = 1'b0;

  logic ig_active = 1'b0;
  int ig_beat = 0;
  logic [2:0] ig_cur_vc = '0;
  flit_t ig_cur_flit = '0;
  logic ig_prev_valid = 1'b0;
  logic ig_prev_taken = 1'b0;
  logic ig_prev_last = 1'b0;
  logic [2:0] ig_prev_vc = '0;
  logic [511:0] ig_prev_data = '0;

  int credit_queue_vc [$];
  int credit_queue_due [$];

  // totals, over the whole run
  int eg_beats = 0;
  int eg_flits = 0;
  int eg_partial_dropped = 0;
  int eg_credits_total = 0;
  int eg_credits_dropped = 0;
  int ig_beats = 0;
  int ig_flits = 0;
  int ig_partial_dropped = 0;
  int ig_credits_total = 0;
  int link_falls = 0;
  int link_rises = 0;
  int next_tag = 1;

  // samples for the mid-cycle stability check
  logic [522:0] east_sample = '0;

  initial begin
    xb_eg_valid = 1'b0;
    xb_eg_last = 1'b0;
    xb_eg_vc = '0;
    xb_eg_data = '0;
    xb_ig_ready = 1'b0;
    xb_ig_credit_valid = 1'b0;
    xb_ig_credit_vc = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      ig_capacity[v] = 0;
      eg_credits[v] = 0;
      eg_granted[v] = 0;
      eg_flits_epoch[v] = 0;
      ig_occupancy[v] = 0;
      ig_returned[v] = 0;
      ig_delivered[v] = 0;
    end
  end

  function automatic logic [522:0] east_outputs();
    return {xb_eg_ready, xb_eg_credit_valid, xb_eg_credit_vc, xb_eg_link_up, xb_ig_valid, xb_ig_last, xb_ig_vc, xb_ig_data};
  endfunction

  // build a crossbar flit with a fresh tag
  function automatic flit_t new_flit(logic [2:0] vc);
    flit_t f;
    for (int i = 0; i < FLIT_W / 32; i++) f[32 * i +: 32] = $urandom;
    f = strip(f);
    f[TAG_LSB +: TAG_W] = next_tag;
    f[TAG_LSB + TAG_W +: 3] = vc;
    next_tag++;
    return f;
  endfunction

  // pick a VC that holds a credit
  function automatic int pick_vc();
    int choices [$];
    for (int v = 0; v < NUM_VC; v++)
      if (eg_vc_mask[v] && eg_credits[v] > 0) choices.push_back(v);
    if (choices.size() == 0) return -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  // drop every credit and partial flit, as the crossbar must on link down
  task automatic link_down();
    for (int v = 0; v < NUM_VC; v++) begin
      eg_credits_dropped += eg_credits[v];
      eg_credits[v] = 0;
      ig_occupancy[v] = 0;
    end
    if (eg_active) begin
      if (eg_beat > 0) eg_partial_dropped++;
      eg_active = 1'b0;
      eg_beat = 0;
    end
    if (ig_active) begin
      ig_partial_dropped++;
      ig_active = 1'b0;
      ig_beat = 0;
    end
    credit_queue_vc.delete();
    credit_queue_due.delete();
  endtask

  // check and count one ingress beat taken at the coming edge
  task automatic take_ingress_beat();
    if (!ig_active) begin
      ig_active = 1'b1;
      ig_beat = 0;
      ig_cur_vc = xb_ig_vc;
      ig_cur_flit = '0;
    end
    else if (xb_ig_vc !== ig_cur_vc) usakos_llr_tb.fail($sformatf("ingress: VC changed inside a flit (%0d then %0d)", ig_cur_vc, xb_ig_vc));
    ig_cur_flit[512 * ig_beat +: 512] = xb_ig_data;
    ig_part_cycle[ig_beat] = usakos_llr_tb.link_cycle + 2;
    ig_beats++;
    if (xb_ig_last !== (ig_beat == 3)) usakos_llr_tb.fail($sformatf("ingress: last is %b on beat %0d", xb_ig_last, ig_beat));
    if (ig_beat == 3 || xb_ig_last === 1'b1) begin
      ig_active = 1'b0;
      ig_flits++;
      ig_delivered[ig_cur_vc]++;
      ig_occupancy[ig_cur_vc]++;
      if (ig_occupancy[ig_cur_vc] > ig_capacity[ig_cur_vc])
        usakos_llr_tb.fail($sformatf("ingress: flit on VC %0d beyond its credits (%0d held, %0d buffers)", ig_cur_vc, ig_occupancy[ig_cur_vc], ig_capacity[ig_cur_vc]));
      credit_queue_vc.push_back(ig_cur_vc);
      credit_queue_due.push_back(tick_count + ig_credit_delay + (ig_credit_jitter > 0 ? $urandom_range(ig_credit_jitter) : 0));
      usakos_llr_tb.u_ref.ingress_flit(ig_cur_flit, ig_cur_vc);
      ig_beat = 0;
    end
    else ig_beat++;
  endtask

  // one clk_sw cycle, called half a clk_link period after each crossbar edge
  task automatic tick();
    logic up_now;
    logic ready_drive;
    int v;
    tick_count++;
    east_sample = east_outputs();
    up_now = xb_eg_link_up === 1'b1;

    // check that the east handshake outputs and xb_eg_link_up are low from the
    // clk_sw edge that registers rst_sw on
    // rst_n falls half a clk_link cycle from any edge, so the synchronizer
    // shows it after edge 2 and rst_sw is registered at the first clk_sw edge
    // from edge 4 on.
    if (reset_fall_cycle >= 0 && usakos_llr_tb.link_cycle >= reset_fall_cycle + 4 && !reset_quiet_failed
        && (xb_eg_ready !== 1'b0 || xb_eg_credit_valid !== 1'b0 || xb_ig_valid !== 1'b0 || xb_eg_link_up !== 1'b0)) begin
      reset_quiet_failed = 1'b1;
      usakos_llr_tb.fail($sformatf("east: %0d clk_link edges into rst_n, past the clk_sw edge that registers rst_sw, the crossbar sees xb_eg_ready %b, xb_eg_credit_valid %b, xb_ig_valid %b, xb_eg_link_up %b",
                                   usakos_llr_tb.link_cycle - reset_fall_cycle, xb_eg_ready, xb_eg_credit_valid, xb_ig_valid, xb_eg_link_up));
    end

    // check that nothing moves while the link is down
    if (armed && !up_now) begin
      if (xb_eg_ready !== 1'b0) usakos_llr_tb.fail("egress: xb_eg_ready high while xb_eg_link_up is low");
      if (xb_ig_valid !== 1'b0) usakos_llr_tb.fail("ingress: xb_ig_valid high while xb_eg_link_up is low");
      if (xb_eg_credit_valid !== 1'b0) usakos_llr_tb.fail("egress: credit return while xb_eg_link_up is low");
    end
    if (armed && xb_eg_link_up !== 1'b0 && xb_eg_link_up !== 1'b1) usakos_llr_tb.fail("xb_eg_link_up is unknown after reset");

    // follow the link state
    if (armed && link_up && !up_now) begin
      link_falls++;
      usakos_llr_tb.note("xb_eg_link_up fell");
      link_down();
      usakos_llr_tb.u_ref.xb_link_fall();
    end
    if (armed && !link_up && up_now) begin
      link_rises++;
      usakos_llr_tb.note("xb_eg_link_up rose");
      epoch++;
      for (v = 0; v < NUM_VC; v++) begin
        eg_granted[v] = 0;
        eg_flits_epoch[v] = 0;
        ig_returned[v] = 0;
        ig_delivered[v] = 0;
      end
      usakos_llr_tb.u_ref.xb_link_rise();
    end
    link_up = armed && up_now;

    // take egress credits
    if (link_up && xb_eg_credit_valid === 1'b1) begin
      eg_credits[xb_eg_credit_vc]++;
      eg_granted[xb_eg_credit_vc]++;
      eg_credits_total++;
      usakos_llr_tb.u_ref.egress_credit(xb_eg_credit_vc);
    end

    // drive egress for the next edge
    eg_drive_valid = 1'b0;
    if (link_up && eg_enable && !eg_active && eg_budget != 0 && $urandom_range(99) >= eg_gap_percent) begin
      v = pick_vc();
      if (v >= 0) begin
        eg_active = 1'b1;
        eg_beat = 0;
        eg_cur_vc = v;
        eg_cur_flit = new_flit(v);
        eg_cur_format = 1'b0;
        eg_cur_early_last = 1'b0;
        if (eg_last_errors_wanted > 0) begin
          eg_last_errors_wanted--;
          eg_cur_format = 1'b1;
          eg_cur_early_last = 1'b1;
        end
        else if (eg_format_errors_wanted > 0) begin
          eg_format_errors_wanted--;
          eg_cur_format = 1'b1;
          eg_cur_flit[15:0] = 16'h5A5A;
          eg_cur_flit[FLIT_W-1 -: 8] = 8'hC3;
        end
        eg_credits[v]--;
        eg_flits_epoch[v]++;
        if (eg_budget > 0) eg_budget--;
      end
    end
    if (link_up && eg_active) eg_drive_valid = !(eg_beat > 0 && $urandom_range(99) < eg_gap_percent);
    xb_eg_valid = eg_drive_valid;
    xb_eg_vc = eg_drive_valid ? eg_cur_vc : 3'd0;
    xb_eg_last = eg_drive_valid && (eg_cur_early_last ? eg_beat == 1 : eg_beat == 3);
    xb_eg_data = eg_drive_valid ? eg_cur_flit[512 * eg_beat +: 512] : '0;
    if (eg_drive_valid && xb_eg_ready === 1'b1) begin
      eg_beats++;
      if (eg_beat == 3) begin
        eg_active = 1'b0;
        eg_flits++;
        usakos_llr_tb.u_ref.egress_accepted(eg_cur_flit, eg_cur_vc, eg_cur_format);
        eg_beat = 0;
      end
      else eg_beat++;
    end

    // check the ingress handshake rules
    if (link_up && ig_prev_valid && !ig_prev_taken) begin
      if (xb_ig_valid !== 1'b1) usakos_llr_tb.fail("ingress: xb_ig_valid dropped before the beat was taken");
      else if (xb_ig_data !== ig_prev_data || xb_ig_vc !== ig_prev_vc || xb_ig_last !== ig_prev_last)
        usakos_llr_tb.fail("ingress: beat changed while xb_ig_ready was low");
    end

    // drive ingress ready for the next edge
    ready_drive = 1'b1;
    if (ig_stall_ticks > 0) begin
      ready_drive = 1'b0;
      ig_stall_ticks--;
    end
    else if (ig_ready_percent < 100 && $urandom_range(99) >= ig_ready_percent) ready_drive = 1'b0;
    if (!ready_drive && link_up) usakos_llr_tb.u_ref.ig_stalled = 1'b1;
    xb_ig_ready = ready_drive;
    ig_prev_valid = xb_ig_valid === 1'b1;
    ig_prev_taken = ready_drive;
    ig_prev_last = xb_ig_last;
    ig_prev_vc = xb_ig_vc;
    ig_prev_data = xb_ig_data;
    if (link_up && xb_ig_valid === 1'b1 && ready_drive) take_ingress_beat();

    // return ingress credits, one per cycle
    // A credit offered while the link is down must be ignored by the slice.
    xb_ig_credit_valid = 1'b0;
    xb_ig_credit_vc = '0;
    if (armed && !up_now && ig_credits_while_down > 0) begin
      ig_credits_while_down--;
      xb_ig_credit_valid = 1'b1;
      xb_ig_credit_vc = 3'(ig_credits_while_down);
    end
    if (link_up && credit_queue_vc.size() > 0 && credit_queue_due[0] <= tick_count) begin
      v = credit_queue_vc.pop_front();
      void'(credit_queue_due.pop_front());
      xb_ig_credit_valid = 1'b1;
      xb_ig_credit_vc = v;
      ig_occupancy[v]--;
      ig_returned[v]++;
      ig_credits_total++;
      usakos_llr_tb.u_ref.ig_credit_returned(v);
    end
  endtask

  // check that the east outputs held through the second clk_link cycle
  task automatic mid_tick();
    if (armed && link_up && east_outputs() !== east_sample)
      usakos_llr_tb.fail("east outputs changed between clk_sw edges, so clk_sw is not aligned with clk_sw_phase");
  endtask

  // return the oldest held ingress credit at the next clk_sw edge
  function automatic logic release_credit();
    if (credit_queue_due.size() == 0) return 1'b0;
    credit_queue_due[0] = tick_count;
    return 1'b1;
  endfunction

  // return every held ingress credit from now on
  function automatic void release_all_credits();
    foreach (credit_queue_due[i]) credit_queue_due[i] = tick_count;
  endfunction

  // wait until every offered flit has gone and every credit is back
  function automatic logic idle();
    return !eg_active && credit_queue_vc.size() == 0 && !ig_active;
  endfunction

endmodule
