// Receive link front end

module llr_rx_link
  import llr_pkg::*;
(
  input  logic clk_link,
  input  logic rst_link,
  input  logic scan_en,

  input  logic pcs_rx_valid,
  input  logic pcs_rx_sof,
  input  logic pcs_rx_fec_err,
  input  logic [LINK_W-1:0] pcs_rx_data,

  output logic beat_valid,
  output logic [2:0] beat_index,
  output logic beat_last,
  output logic [LINK_W-1:0] beat_data,

  output logic verdict_valid,
  output logic verdict_good,
  output logic verdict_crc_error,
  output logic verdict_fec_error,
  output logic [1:0] verdict_type,
  output logic [VC_W-1:0] verdict_vc,
  output logic [SEQ_W-1:0] verdict_seq,
  output ctrl_cell_t rx_cell
);

  // serial CRC-64, data bit 0 first
  function automatic logic [63:0] crc_advance(logic [63:0] state, logic [LINK_W-1:0] data, int bits);
    logic [63:0] crc;
    logic feedback;
    crc = state;
    for (int n = 0; n < LINK_W; n++) begin
      if (n < bits) begin
        feedback = crc[63] ^ data[n];
        crc = {crc[62:0], 1'b0} ^ (feedback ? CRC_POLY : 64'd0);
      end
    end
    return crc;
  endfunction

  // matrix rows for the state term, row i at [64i+63:64i]
  function automatic logic [64*64-1:0] state_rows(int bits);
    logic [64*64-1:0] rows;
    logic [63:0] column;
    for (int j = 0; j < 64; j++) begin
      column = crc_advance(64'd1 << j, '0, bits);
      for (int i = 0; i < 64; i++) begin
        rows[64*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  // matrix rows for the data term, row i at [256i+255:256i]
  function automatic logic [64*LINK_W-1:0] data_rows();
    logic [64*LINK_W-1:0] rows;
    logic [63:0] column;
    for (int j = 0; j < LINK_W; j++) begin
      column = crc_advance(64'd0, {{(LINK_W-1){1'b0}}, 1'b1} << j, LINK_W);
      for (int i = 0; i < 64; i++) begin
        rows[LINK_W*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [64*64-1:0] STATE_ROWS = state_rows(LINK_W);
  localparam logic [64*64-1:0] FIELD_ROWS = state_rows(64);
  localparam logic [64*LINK_W-1:0] DATA_ROWS = data_rows();
  localparam logic [63:0] START_STATE = crc_advance(CRC_INIT, '0, LINK_W);
  localparam int FIELD_LSB = CRC_LSB - 7 * LINK_W;

  // pin registers
  logic in_valid;
  logic in_sof;
  logic in_fec;
  logic [LINK_W-1:0] in_data;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_fec <= 1'b0;
    end else begin
      in_valid <= pcs_rx_valid;
      in_sof <= pcs_rx_sof;
      in_fec <= pcs_rx_fec_err;
    end
  end

  always_ff @(posedge clk_link) begin
    in_data <= pcs_rx_data;
  end

  // beat framing
  // Valid beats after the eighth and before the next sof belong to the flit
  // just ended. They stay out of the store and the CRC and make that flit
  // bad, counted once, on the first of them.
  logic [2:0] next_index;
  logic complete;
  logic overrun;
  logic framing_bad;
  logic fec_seen;
  logic [2:0] index;
  logic extra;
  logic first_extra;
  logic start;
  logic beat_abort;

  assign index = in_sof ? 3'd0 : next_index;
  assign extra = in_valid && !in_sof && complete;
  assign first_extra = extra && !overrun;
  assign start = in_valid && index == 3'd0 && !extra;

  assign beat_valid = in_valid && !extra;
  assign beat_index = index;
  assign beat_last = in_valid && index == 3'd7;
  assign beat_abort = in_valid && in_sof && next_index != 3'd0;
  assign beat_data = in_data;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      next_index <= 3'd0;
      complete <= 1'b0;
      overrun <= 1'b0;
      framing_bad <= 1'b0;
      fec_seen <= 1'b0;
    end else if (in_valid) begin
      overrun <= extra;
      if (!extra) begin
        next_index <= index + 3'd1;
        complete <= index == 3'd7;
        framing_bad <= start ? !in_sof : framing_bad;
        fec_seen <= start ? in_fec : fec_seen || in_fec;
      end
    end
  end

  // CRC data term, one cycle ahead of the state loop
  logic last_index;
  logic [63:0] data_term;

  assign last_index = index == 3'd7;

  for (genvar i = 0; i < 64; i++) begin : g_data_term
    localparam logic [LINK_W-1:0] ROW = DATA_ROWS[LINK_W*i +: LINK_W];
    localparam logic [63:0] FIELD_ROW = FIELD_ROWS[64*i +: 64];
    logic low_term;
    logic high_term;
    logic field_term;

    assign low_term = ^(in_data[FIELD_LSB-1:0] & ROW[FIELD_LSB-1:0]);
    assign high_term = ^(in_data[LINK_W-1:FIELD_LSB] & ROW[LINK_W-1:FIELD_LSB]);
    assign field_term = ^(in_data[LINK_W-1:FIELD_LSB] & FIELD_ROW);
    assign data_term[i] = low_term ^ (last_index ? field_term : high_term);
  end

  logic step_valid;
  logic step_first;
  logic step_last;
  logic step_abort;
  logic step_fec;
  logic step_framing;
  logic [63:0] step_term;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_abort <= 1'b0;
      step_fec <= 1'b0;
      step_framing <= 1'b0;
    end else begin
      step_valid <= beat_valid && index != 3'd7;
      step_first <= start;
      step_last <= beat_last;
      step_abort <= beat_abort;
      step_fec <= beat_last ? fec_seen || in_fec : fec_seen;
      step_framing <= beat_last ? framing_bad : 1'b1;
    end
  end

  always_ff @(posedge clk_link) begin
    step_term <= data_term;
  end

  // CRC state loop
  // The last beat runs through the same loop with the CRC field taken as a
  // 64-bit state advanced by 64 zero bits, so a good flit gives zero.
  logic [63:0] crc_state;
  logic [63:0] advanced;
  logic [63:0] crc_next;

  for (genvar i = 0; i < 64; i++) begin : g_state_term
    assign advanced[i] = ^(crc_state & STATE_ROWS[64*i +: 64]);
  end

  assign crc_next = (step_first ? START_STATE : advanced) ^ step_term;

  always_ff @(posedge clk_link) begin
    if (step_valid) begin
      crc_state <= crc_next;
    end
  end

  // header capture at beat 0
  localparam int HEADER_W = CC_ECHO_LSB + EPOCH_W;
  localparam int CREDIT_FIELD_W = NUM_VC * CREDIT_W;

  logic header_clock;
  logic [HEADER_W-1:0] header;
  logic [CREDIT_FIELD_W-1:0] header_credits;

  llr_icg header_gate (
    .clk(clk_link),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    header <= in_data[HEADER_W-1:0];
    header_credits <= in_data[CC_CREDIT_LSB +: CREDIT_FIELD_W];
  end

  // verdict, with an unknown type counted as a CRC error
  // The beat after the last one is in the pin register when the verdict is
  // formed, so a ninth beat straight after the eighth turns the verdict bad
  // with no added cycle. A ninth beat after an idle cycle comes too late for
  // that verdict and gives a bad verdict of its own.
  logic crc_ok;
  logic header_ctrl;
  logic cell_clock;
  logic type_ok;
  logic clean_last;
  logic other_error;

  assign crc_ok = crc_next == 64'd0;
  assign header_ctrl = header[HDR_TYPE_LSB +: 2] == TYPE_CTRL;
  assign type_ok = header_ctrl || header[HDR_TYPE_LSB +: 2] == TYPE_DATA;

  // form every term but the CRC compare ahead, so it stays the late input
  assign clean_last = step_last && type_ok && !step_fec && !step_framing && !first_extra;
  assign other_error = (step_last || step_abort) && !step_fec && (!type_ok || step_framing || step_abort)
                       || first_extra && !(step_last && step_fec);

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      verdict_valid <= 1'b0;
      verdict_good <= 1'b0;
      verdict_crc_error <= 1'b0;
      verdict_fec_error <= 1'b0;
    end else begin
      verdict_valid <= step_last || step_abort || first_extra;
      verdict_good <= clean_last && crc_ok;
      verdict_crc_error <= step_last && !step_fec && !crc_ok || other_error;
      verdict_fec_error <= (step_last || step_abort) && step_fec;
    end
  end

  always_ff @(posedge clk_link) begin
    verdict_type <= header[HDR_TYPE_LSB +: 2];
    verdict_vc <= header[HDR_VC_LSB +: VC_W];
    verdict_seq <= header[HDR_SEQ_LSB +: SEQ_W];
  end

  // received control cell, held until the next complete control cell
  // It loads on any clk_link edge, shared ones too, because clk_sw logic
  // samples it only while peer_cell_valid is high, at least one cycle after
  // the load and at least four cycles before the next one.
  llr_icg cell_gate (
    .clk(clk_link),
    .enable(step_last && header_ctrl),
    .test_enable(scan_en),
    .gated_clk(cell_clock)
  );

  always_ff @(posedge cell_clock) begin
    rx_cell.epoch <= header[CC_EPOCH_LSB +: EPOCH_W];
    rx_cell.echo <= header[CC_ECHO_LSB +: EPOCH_W];
    rx_cell.selective <= header[CC_SELECTIVE_BIT];
    rx_cell.init_ack <= header[CC_INIT_ACK_BIT];
    rx_cell.init <= header[CC_INIT_BIT];
    rx_cell.nak_count <= header[CC_NAK_COUNT_LSB +: 3];
    rx_cell.ack_seq <= header[CC_ACK_LSB +: SEQ_W];
    rx_cell.ranges <= header[CC_RANGE_LSB +: NAK_CELL_RANGES * CC_RANGE_W];
    rx_cell.credits <= header_credits;
  end

endmodule
