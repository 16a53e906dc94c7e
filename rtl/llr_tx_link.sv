// Link transmit

module llr_tx_link
  import llr_pkg::*;
(
  input  logic clk_link,
  input  logic rst_link,
  input  logic scan_en,

  input  logic [WORD_W-1:0] word,
  input  logic [1:0] word_kind,

  input  ctrl_cell_t ctl_cell,
  output logic ctl_taken,

  output logic pcs_tx_valid,
  output logic pcs_tx_sof,
  output logic [LINK_W-1:0] pcs_tx_data
);

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_CONTROL = 2'd1;
  localparam int LANES = WORD_W / LINK_W;
  localparam int CRC_W = 64;
  localparam int TAIL_LSB = CRC_LSB % LINK_W;
  localparam int CARRY_W = LINK_W - TAIL_LSB;
  localparam int TERM_W = CRC_W + LINK_W;

  localparam int MATRIX_W = CRC_W * TERM_W;

  // Build the 256-bit CRC step from the serial definition. Row r, at
  // [320r+319:320r], selects the state bits [63:0] and the chunk bits
  // [319:64] that are summed into bit r.
  function automatic logic [MATRIX_W-1:0] crc_step_matrix();
    logic [MATRIX_W-1:0] state;
    logic [MATRIX_W-1:0] next;
    logic [TERM_W-1:0] feedback;
    for (int row = 0; row < CRC_W; row++) begin
      state[row*TERM_W +: TERM_W] = TERM_W'(1) << row;
    end
    for (int bit_index = 0; bit_index < LINK_W; bit_index++) begin
      feedback = state[(CRC_W-1)*TERM_W +: TERM_W];
      feedback[CRC_W + bit_index] = ~feedback[CRC_W + bit_index];
      next[0 +: TERM_W] = CRC_POLY[0] ? feedback : '0;
      for (int row = 1; row < CRC_W; row++) begin
        next[row*TERM_W +: TERM_W] = state[(row-1)*TERM_W +: TERM_W] ^ (CRC_POLY[row] ? feedback : '0);
      end
      state = next;
    end
    return state;
  endfunction

  // Advance the initial value over 192 zero bits
  function automatic logic [CRC_W-1:0] crc_first_state();
    logic [CRC_W-1:0] value;
    value = CRC_INIT;
    for (int bit_index = 0; bit_index < TAIL_LSB; bit_index++) begin
      value = {value[CRC_W-2:0], 1'b0} ^ (value[CRC_W-1] ? CRC_POLY : '0);
    end
    return value;
  endfunction

  localparam logic [MATRIX_W-1:0] CRC_STEP = crc_step_matrix();
  localparam logic [CRC_W-1:0] CRC_FIRST = crc_first_state();
  localparam int SELECT_COPIES = 8;
  localparam int SELECT_W = LINK_W / SELECT_COPIES;

  logic [2:0] link_phase;
  logic [2:0] phase_next;
  logic load_word;
  logic [LANES-1:0] lane_next;
  logic first_next;
  logic first_beat;
  logic last_beat;
  logic [1:0] slot_kind;
  logic [1:0] kind_next;
  logic control_first;
  wire [WORD_W-1:0] gearbox;
  logic [LINK_W-1:0] control_beat;
  logic [LINK_W-1:0] beat;
  logic [LINK_W-1:0] chunk;
  logic [LINK_W-1:0] beat_q;
  logic beat_kept;
  logic [LINK_W-1:0] beat_out;
  logic [CRC_W-1:0] data_term;
  logic [CRC_W-1:0] data_term_q;
  logic [CRC_W-1:0] state_term;
  logic [CRC_W-1:0] crc_state;
  logic [CRC_W-1:0] crc_next;
  logic valid_q;
  logic first_q;
  logic last_q;

  // step the link phase and decode it one cycle ahead
  assign phase_next = link_phase + 3'd1;
  assign lane_next = LANES'(1) << (phase_next[1:0] - 2'd1);
  assign first_next = phase_next == 3'd1;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      link_phase <= 3'd0;
      load_word <= 1'b0;
      first_beat <= 1'b0;
      last_beat <= 1'b0;
    end else begin
      link_phase <= phase_next;
      load_word <= phase_next[1:0] == 2'd0;
      first_beat <= first_next;
      last_beat <= phase_next == 3'd0;
    end
  end

  // load each word into the gearbox one clk_link cycle after the word register
  for (genvar group = 0; group < LANES; group++) begin : g_gearbox
    logic gearbox_clk;
    logic [LINK_W-1:0] gearbox_q;

    llr_icg u_gate (
      .clk(clk_link),
      .enable(load_word),
      .test_enable(scan_en),
      .gated_clk(gearbox_clk)
    );

    always_ff @(posedge gearbox_clk) begin
      gearbox_q <= word[group*LINK_W +: LINK_W];
    end

    assign gearbox[group*LINK_W +: LINK_W] = gearbox_q;
  end

  assign kind_next = load_word && link_phase == 3'd0 ? word_kind : slot_kind;

  // Decode the beat selects with the slot kind one cycle ahead, so that the
  // 256-bit beat mux hangs off flops with no decode in front.
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      slot_kind <= KIND_IDLE;
      control_first <= 1'b0;
    end else begin
      slot_kind <= kind_next;
      control_first <= first_next && kind_next == KIND_CONTROL;
    end
  end

  // Each SELECT_W-bit slice of the beat mux has its own copy of the lane
  // selects, kept apart from the other copies in synthesis. With one
  // register a lane, each select drove 256 mux gates through a chain of
  // three buffers, about 250 ps at SS ahead of the CRC data term.
  logic [LINK_W-1:0] data_beat;

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
    logic [LANES-1:0] data_lane;
    logic [SELECT_W-1:0] slice;

    (* keep *)
    always_ff @(posedge clk_link) begin
      if (rst_link) begin
        data_lane <= '0;
      end else begin
        data_lane <= kind_next[1] ? lane_next : '0;
      end
    end

    always_comb begin
      slice = '0;
      for (int index = 0; index < LANES; index++) begin
        if (data_lane[index]) begin
          slice = slice | gearbox[index*LINK_W + copy*SELECT_W +: SELECT_W];
        end
      end
    end

    assign data_beat[copy*SELECT_W +: SELECT_W] = slice;
  end

  // build beat 0 of a control cell
  always_comb begin
    control_beat = '0;
    control_beat[HDR_TYPE_LSB +: 2] = TYPE_CTRL;
    control_beat[CC_ACK_LSB +: SEQ_W] = ctl_cell.ack_seq;
    control_beat[CC_NAK_COUNT_LSB +: 3] = ctl_cell.nak_count;
    control_beat[CC_INIT_BIT] = ctl_cell.init;
    control_beat[CC_INIT_ACK_BIT] = ctl_cell.init_ack;
    control_beat[CC_SELECTIVE_BIT] = ctl_cell.selective;
    control_beat[CC_RANGE_LSB +: NAK_CELL_RANGES*CC_RANGE_W] = ctl_cell.ranges;
    control_beat[CC_EPOCH_LSB +: EPOCH_W] = ctl_cell.epoch;
    control_beat[CC_ECHO_LSB +: EPOCH_W] = ctl_cell.echo;
    control_beat[CC_CREDIT_LSB +: NUM_VC*CREDIT_W] = ctl_cell.credits;
  end

  assign ctl_taken = control_first;

  // select the beat, zero outside data and control beats
  assign beat = (ctl_taken ? control_beat : '0) | data_beat;

  // compute the data term a cycle ahead of the CRC loop. The 64 bits above
  // the CRC field of the previous beat lead each chunk, so beat 7 ends at
  // flit bit 1983 and the loop starts from INIT advanced over 192 zero bits.
  assign chunk = {beat[TAIL_LSB-1:0], first_beat ? CARRY_W'(0) : beat_q[LINK_W-1:TAIL_LSB]};

  for (genvar row = 0; row < CRC_W; row++) begin : g_term
    assign data_term[row] = ^(CRC_STEP[row*TERM_W + CRC_W +: LINK_W] & chunk);
    assign state_term[row] = ^(CRC_STEP[row*TERM_W +: CRC_W] & crc_state);
  end

  always_ff @(posedge clk_link) begin
    beat_q <= beat;
    data_term_q <= data_term;
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      valid_q <= slot_kind != KIND_IDLE;
      first_q <= first_beat;
      last_q <= last_beat;
    end
  end

  // close the CRC loop on the state term only
  assign crc_next = (first_q ? CRC_FIRST : state_term) ^ data_term_q;

  always_ff @(posedge clk_link) begin
    crc_state <= crc_next;
  end

  // Register the pins, with the CRC in the top of beat 7. The data is zero
  // whenever the beat is not valid, because beat_q still holds a slot that
  // rst_link cut off. The CRC side of the mux is left as short as it was.
  assign beat_kept = valid_q & ~rst_link;
  assign beat_out = beat_kept ? beat_q : '0;

  always_ff @(posedge clk_link) begin
    if (last_q && beat_kept) begin
      pcs_tx_data <= {crc_next, beat_out[TAIL_LSB-1:0]};
    end else begin
      pcs_tx_data <= beat_out;
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      pcs_tx_valid <= 1'b0;
      pcs_tx_sof <= 1'b0;
    end else begin
      pcs_tx_valid <= valid_q;
      pcs_tx_sof <= valid_q & first_q;
    end
  end

endmodule
