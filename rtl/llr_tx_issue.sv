// Transmit slot issue

module llr_tx_issue
  import llr_pkg::*;
(
  input  logic clk_sw,
  input  logic rst_sw,
  // only credit_init is read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic link_up,
  input  logic link_restart,
  input  logic ctl_want,

  input  logic peer_cell_valid,
  // only the credit counts are read here, the replay control takes the rest
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctrl_cell_t peer_cell,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic fresh_avail,
  input  logic [VC_W-1:0] fresh_vc,

  input  logic replay_valid,
  input  logic [SEQ_W-1:0] replay_seq,
  input  logic window_full,
  output logic replay_take,

  output logic [1:0] slot_phase,
  output logic link_active,
  output logic [SEQ_W-1:0] next_seq,

  output logic issue_valid,
  output logic [1:0] issue_kind,
  output logic [SEQ_W-1:0] issue_seq,

  output logic credit_return_valid,
  output logic [VC_W-1:0] credit_return_vc,

  output events_t events
);

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_CTRL = 2'd1;
  localparam logic [1:0] KIND_FRESH = 2'd2;
  localparam logic [1:0] KIND_REPLAY = 2'd3;

  // link state from the clk_link side
  logic link_up_q;
  logic link_restart_q;
  logic ctl_want_q;

  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      link_up_q <= 1'b0;
      link_restart_q <= 1'b0;
      ctl_want_q <= 1'b0;
    end else begin
      link_up_q <= link_up;
      link_restart_q <= link_restart;
      ctl_want_q <= ctl_want;
    end
  end

  assign link_active = link_up_q & ~link_restart_q;

  logic clear;
  assign clear = rst_sw | ~link_active;

  // slot phase
  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      slot_phase <= 2'd0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

  logic decide;
  assign decide = slot_phase == 2'd2;

  // received credit counts
  logic peer_valid_q;
  logic [CREDIT_W-1:0] peer_credits [NUM_VC];
  logic [CREDIT_W-1:0] credit_init [NUM_VC];

  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      peer_valid_q <= 1'b0;
    end else begin
      peer_valid_q <= peer_cell_valid;
    end
  end

  // Each VC keeps its own register. As one array, synthesis took it for a
  // memory and widened it to two words of four VCs, so that the flops'
  // names no longer gave their VC.
  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc_fields
    logic [CREDIT_W-1:0] peer_credits_q;

    assign credit_init[v] = cfg.credit_init[v];

    always_ff @(posedge clk_sw) begin
      peer_credits_q <= peer_cell.credits[v];
    end

    assign peer_credits[v] = peer_credits_q;
  end

  // gains against the last accepted counts
  // Each VC keeps its own registers, so synthesis names them per VC.
  logic [CREDIT_W-1:0] gain [NUM_VC];

  for (genvar v = 0; v < NUM_VC; v++) begin : g_gain
    logic [CREDIT_W-1:0] last_count;
    logic [CREDIT_W-1:0] count;

    always_ff @(posedge clk_sw) begin
      if (clear) begin
        last_count <= '0;
        count <= '0;
      end else if (peer_valid_q) begin
        count <= peer_credits[v] - last_count;
        last_count <= peer_credits[v];
      end else begin
        count <= '0;
      end
    end

    assign gain[v] = count;
  end

  // slot decision
  logic [CREDIT_W-1:0] credit [NUM_VC];
  logic ctl_hold;
  logic fresh_credit;
  logic pick_ctrl;
  logic pick_replay;
  logic pick_fresh;
  logic fresh_take;

  assign fresh_credit = |credit[fresh_vc];

  // A control cell stays wanted until the datapath has taken it, which is
  // after the next decision, so that decision ignores ctl_want while up.
  assign pick_ctrl = ctl_want_q & (~link_active | ~ctl_hold);
  assign pick_replay = ~pick_ctrl & link_active & replay_valid;
  assign pick_fresh = ~pick_ctrl & ~replay_valid & link_active & fresh_avail & fresh_credit & ~window_full;

  assign replay_take = decide & pick_replay;
  assign fresh_take = decide & pick_fresh;

  // issue registers
  logic event_ctrl;
  logic event_fresh;
  logic event_replay;

  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      issue_valid <= 1'b0;
      issue_kind <= KIND_IDLE;
      issue_seq <= '0;
      ctl_hold <= 1'b0;
      event_ctrl <= 1'b0;
      event_fresh <= 1'b0;
      event_replay <= 1'b0;
    end else begin
      issue_valid <= decide;
      event_ctrl <= decide & pick_ctrl;
      event_fresh <= fresh_take;
      event_replay <= replay_take;
      if (decide) begin
        ctl_hold <= pick_ctrl;
        issue_seq <= pick_replay ? replay_seq : next_seq;
        if (pick_ctrl) begin
          issue_kind <= KIND_CTRL;
        end else if (pick_replay) begin
          issue_kind <= KIND_REPLAY;
        end else if (pick_fresh) begin
          issue_kind <= KIND_FRESH;
        end else begin
          issue_kind <= KIND_IDLE;
        end
      end
    end
  end

  always_comb begin
    events = '0;
    events.tx_ctrl_cell = event_ctrl;
    events.tx_data_flit = event_fresh;
    events.tx_replay_flit = event_replay;
  end

  // next sequence number
  always_ff @(posedge clk_sw) begin
    if (clear) begin
      next_seq <= '0;
    end else if (fresh_take) begin
      next_seq <= next_seq + 1'b1;
    end
  end

  // Load credits every cycle while down, so the rise to UP uses the latest
  // CREDIT_INIT. A replay restores and retakes the credit of its own VC in
  // the same cycle, so it leaves the count unchanged.
  logic [CREDIT_W-1:0] credit_sum [NUM_VC];
  logic [CREDIT_W-1:0] credit_less [NUM_VC];

  // Form both results ahead, so the decision only selects.
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      credit_sum[v] = credit[v] + gain[v];
      credit_less[v] = credit_sum[v] - 1'b1;
    end
  end

  always_ff @(posedge clk_sw) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (clear) begin
        credit[v] <= credit_init[v];
      end else if (fresh_take && fresh_vc == VC_W'(v)) begin
        credit[v] <= credit_less[v];
      end else begin
        credit[v] <= credit_sum[v];
      end
    end
  end

  // egress credit return, round robin
  logic [CREDIT_W-1:0] owed [NUM_VC];
  logic [NUM_VC-1:0] owed_nonzero;
  logic [NUM_VC-1:0] return_mask;
  logic [NUM_VC-1:0] owed_after;
  logic [NUM_VC-1:0] return_grant;
  logic [NUM_VC-1:0] mask_next;
  logic [VC_W-1:0] return_vc;
  logic return_now;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      owed_nonzero[v] = |owed[v];
    end
  end

  // Grant the lowest owed VC above the last one served, else the lowest.
  assign owed_after = owed_nonzero & return_mask;

  always_comb begin
    return_grant = '0;
    for (int v = NUM_VC - 1; v >= 0; v--) begin
      if (|owed_after ? owed_after[v] : owed_nonzero[v]) begin
        return_grant = NUM_VC'(1) << v;
      end
    end
  end

  always_comb begin
    return_vc = '0;
    mask_next = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (return_grant[v]) begin
        return_vc = VC_W'(v);
      end
      if (v > 0) begin
        mask_next[v] = mask_next[v - 1] | return_grant[v - 1];
      end
    end
  end

  assign return_now = link_active & |owed_nonzero;

  logic [CREDIT_W-1:0] owed_sum [NUM_VC];
  logic [CREDIT_W-1:0] owed_less [NUM_VC];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      owed_sum[v] = owed[v] + gain[v];
      owed_less[v] = owed_sum[v] - 1'b1;
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_owed
    logic [CREDIT_W-1:0] count;

    always_ff @(posedge clk_sw) begin
      if (clear) begin
        count <= credit_init[v];
      end else if (return_now && return_grant[v]) begin
        count <= owed_less[v];
      end else begin
        count <= owed_sum[v];
      end
    end

    assign owed[v] = count;
  end

  always_ff @(posedge clk_sw) begin
    if (clear) begin
      return_mask <= '1;
      credit_return_valid <= 1'b0;
      credit_return_vc <= '0;
    end else begin
      credit_return_valid <= return_now;
      if (return_now) begin
        credit_return_vc <= return_vc;
        return_mask <= mask_next;
      end
    end
  end

endmodule
