// Flit builder

module llr_flit_builder
  import llr_pkg::*;
(
  input  logic clk_link,
  input  logic clk_sw,
  input  logic gate_phase,
  input  logic rst_sw,
  input  logic scan_en,
  input  logic link_up,

  input  logic beat_valid,
  input  logic [VC_W-1:0] beat_vc,
  input  logic [XB_W-1:0] beat_data,
  output logic beat_ready,

  input  logic issue_valid,
  input  logic [1:0] issue_kind,
  input  logic [SEQ_W-1:0] issue_seq,
  output logic fresh_avail,
  output logic [VC_W-1:0] fresh_vc,

  output logic [WORD_W-1:0] write_word
);

  localparam logic [1:0] KIND_FRESH = 2'd2;
  localparam int SLOTS = 2;
  localparam int BEATS = FLIT_W / XB_W;
  localparam int GROUP_W = 256;
  localparam int GROUPS = XB_W / GROUP_W;
  localparam int HEADER_W = 16;

  logic link_up_sw;
  logic [1:0] sw_phase;
  logic second_word;
  logic fresh_issue;
  logic write_beat;

  logic fill_slot;
  logic [1:0] fill_beat;
  logic head;
  logic issued;
  logic second_pending;
  logic [SLOTS-1:0] complete;
  logic [2*SLOTS-1:0] word_busy;
  logic [VC_W-1:0] flit_vc [SLOTS];

  logic fill_slot_next;
  logic [1:0] fill_beat_next;
  logic head_next;
  logic issued_next;
  logic second_pending_next;
  logic [SLOTS-1:0] complete_next;
  logic [2*SLOTS-1:0] word_busy_next;

  wire [FLIT_W-1:0] staging [SLOTS];
  logic [WORD_W-1:HEADER_W] head_word;
  logic [WORD_W-1:0] issued_word;
  logic [HEADER_W-1:0] header;

  // count sw phases of the slot
  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      link_up_sw <= 1'b0;
      sw_phase <= 2'd0;
      second_word <= 1'b0;
    end else begin
      link_up_sw <= link_up;
      sw_phase <= sw_phase + 2'd1;
      second_word <= sw_phase == 2'd0;
    end
  end

  // take beats while the target word is free
  assign beat_ready = link_up_sw & ~word_busy[{fill_slot, fill_beat[1]}];
  assign write_beat = beat_valid & beat_ready;
  assign fresh_issue = issue_valid & (issue_kind == KIND_FRESH);

  // fill slots, and release words as the replay buffer takes them
  always_comb begin
    fill_slot_next = fill_slot;
    fill_beat_next = fill_beat;
    head_next = head;
    issued_next = issued;
    second_pending_next = second_pending;
    complete_next = complete;
    word_busy_next = word_busy;

    if (write_beat) begin
      fill_beat_next = fill_beat + 2'd1;
      if (fill_beat[0]) begin
        word_busy_next[{fill_slot, fill_beat[1]}] = 1'b1;
      end
      if (fill_beat == 2'(BEATS - 1)) begin
        complete_next[fill_slot] = 1'b1;
        fill_slot_next = ~fill_slot;
      end
    end

    if (fresh_issue) begin
      complete_next[head] = 1'b0;
      word_busy_next[{head, 1'b0}] = 1'b0;
      issued_next = head;
      head_next = ~head;
      second_pending_next = 1'b1;
    end

    if (second_word && second_pending) begin
      word_busy_next[{issued, 1'b1}] = 1'b0;
      second_pending_next = 1'b0;
    end

    if (!link_up_sw) begin
      fill_slot_next = 1'b0;
      fill_beat_next = 2'd0;
      head_next = 1'b0;
      second_pending_next = 1'b0;
      complete_next = '0;
      word_busy_next = '0;
    end
  end

  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      fill_slot <= 1'b0;
      fill_beat <= 2'd0;
      head <= 1'b0;
      issued <= 1'b0;
      second_pending <= 1'b0;
      complete <= '0;
      word_busy <= '0;
      fresh_avail <= 1'b0;
    end else begin
      fill_slot <= fill_slot_next;
      fill_beat <= fill_beat_next;
      head <= head_next;
      issued <= issued_next;
      second_pending <= second_pending_next;
      complete <= complete_next;
      word_busy <= word_busy_next;
      fresh_avail <= link_up_sw & complete_next[head_next];
    end
  end

  // keep the VC of each flit from its first beat
  always_ff @(posedge clk_sw) begin
    if (write_beat && fill_beat == 2'd0) begin
      flit_vc[fill_slot] <= beat_vc;
    end
  end

  always_ff @(posedge clk_sw) begin
    fresh_vc <= flit_vc[head_next];
  end

  // store beats in gated 256-bit groups
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
      logic beat_write;

      assign beat_write = write_beat && fill_slot == 1'(slot) && fill_beat == 2'(beat);

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic group_clk;
        logic [GROUP_W-1:0] group_q;

        llr_div_gate #(
          .RATIO(2)
        ) u_gate (
          .clk(clk_link),
          .phase(gate_phase),
          .enable(beat_write),
          .test_enable(scan_en),
          .gated_clk(group_clk)
        );

        always_ff @(posedge group_clk) begin
          group_q <= beat_data[group*GROUP_W +: GROUP_W];
        end

        assign staging[slot][beat*XB_W + group*GROUP_W +: GROUP_W] = group_q;
      end
    end
  end

  // present word 0 of the head flit with its header, then word 1 of the issued flit
  assign head_word = head ? staging[1][WORD_W-1:HEADER_W] : staging[0][WORD_W-1:HEADER_W];
  assign issued_word = issued ? staging[1][FLIT_W-1:WORD_W] : staging[0][FLIT_W-1:WORD_W];
  assign header = {TYPE_DATA, 1'b0, flit_vc[head], issue_seq};

  always_comb begin
    if (second_word) begin
      write_word = issued_word;
    end else begin
      write_word = {head_word, header};
    end
  end

endmodule
