// Bench definitions

package llr_bench_pkg;
  import llr_pkg::*;

  typedef logic [FLIT_W-1:0] flit_t;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_ACK_TIMER = 12'h104;
  localparam logic [11:0] REG_NAK_TIMER = 12'h108;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h10C;
  localparam logic [11:0] REG_REFRESH_TIMER = 12'h110;
  localparam logic [11:0] REG_CREDIT_INIT = 12'h120;
  localparam logic [11:0] REG_LINK_STATUS = 12'h140;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h144;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h148;
  localparam logic [11:0] REG_COUNTERS = 12'h180;
  localparam int NUM_COUNTERS = 14;
  localparam logic [31:0] ID_VALUE = 32'h4C4C_5201;

  // counter indices, in register order
  localparam int CNT_TX_DATA = 0;
  localparam int CNT_TX_REPLAY = 1;
  localparam int CNT_TX_CTRL = 2;
  localparam int CNT_RX_DATA = 3;
  localparam int CNT_RX_CTRL = 4;
  localparam int CNT_RX_CRC = 5;
  localparam int CNT_RX_FEC = 6;
  localparam int CNT_RX_SEQ = 7;
  localparam int CNT_RX_DROP = 8;
  localparam int CNT_NAK_SENT = 9;
  localparam int CNT_NAK_RECEIVED = 10;
  localparam int CNT_REPLAY_TIMEOUT = 11;
  localparam int CNT_EG_FORMAT = 12;
  localparam int CNT_LINK_RESTART = 13;

  // interrupt bits
  localparam int IRQ_LINK_RESTART = 0;
  localparam int IRQ_REPLAY_TIMEOUT = 1;
  localparam int IRQ_PHASE_ERROR = 2;
  localparam int IRQ_RX_DROP = 3;
  localparam int IRQ_EG_FORMAT = 4;

  // flits that the link channel sends ahead of a chosen data flit
  localparam int EXTRA_SHORT = 0;
  localparam int EXTRA_BAD = 1;
  localparam int EXTRA_COPY = 2;

  // payload tag, in bits the link fields never use
  localparam int TAG_LSB = 16;
  localparam int TAG_W = 32;

  function automatic string counter_name(int index);
    case (index)
      CNT_TX_DATA: return "TX_DATA_FLITS";
      CNT_TX_REPLAY: return "TX_REPLAY_FLITS";
      CNT_TX_CTRL: return "TX_CTRL_CELLS";
      CNT_RX_DATA: return "RX_DATA_FLITS";
      CNT_RX_CTRL: return "RX_CTRL_CELLS";
      CNT_RX_CRC: return "RX_CRC_ERRORS";
      CNT_RX_FEC: return "RX_FEC_ERRORS";
      CNT_RX_SEQ: return "RX_SEQ_ERRORS";
      CNT_RX_DROP: return "RX_DROPS";
      CNT_NAK_SENT: return "NAKS_SENT";
      CNT_NAK_RECEIVED: return "NAKS_RECEIVED";
      CNT_REPLAY_TIMEOUT: return "REPLAY_TIMEOUTS";
      CNT_EG_FORMAT: return "EG_FORMAT_ERRORS";
      default: return "LINK_RESTARTS";
    endcase
  endfunction

  // compute the flit CRC over bits 0 to 1983
  function automatic logic [63:0] flit_crc(flit_t f);
    logic [63:0] crc;
    logic feedback;
    crc = CRC_INIT;
    for (int i = 0; i < CRC_LSB; i++) begin
      feedback = crc[63] ^ f[i];
      crc = {crc[62:0], 1'b0} ^ (feedback ? CRC_POLY : 64'd0);
    end
    return crc;
  endfunction

  function automatic flit_t seal(flit_t f);
    f[FLIT_W-1:CRC_LSB] = flit_crc(f);
    return f;
  endfunction

  function automatic logic crc_good(flit_t f);
    return f[FLIT_W-1:CRC_LSB] == flit_crc(f);
  endfunction

  // clear the 80 link-field bits
  function automatic flit_t strip(flit_t f);
    f[15:0] = '0;
    f[FLIT_W-1:CRC_LSB] = '0;
    return f;
  endfunction

  function automatic logic [1:0] flit_type(flit_t f);
    return f[HDR_TYPE_LSB +: 2];
  endfunction

  function automatic logic [2:0] flit_vc(flit_t f);
    return f[HDR_VC_LSB +: 3];
  endfunction

  function automatic logic [9:0] flit_seq(flit_t f);
    return f[HDR_SEQ_LSB +: 10];
  endfunction

  function automatic logic [31:0] flit_tag(flit_t f);
    return f[TAG_LSB +: TAG_W];
  endfunction

  // build a data flit from a crossbar flit
  function automatic flit_t make_data(flit_t payload, logic [2:0] vc, logic [9:0] seq);
    flit_t f;
    f = strip(payload);
    f[HDR_TYPE_LSB +: 2] = TYPE_DATA;
    f[HDR_VC_LSB +: 3] = vc;
    f[HDR_SEQ_LSB +: 10] = seq;
    return seal(f);
  endfunction

  // build a control cell
  function automatic flit_t make_cell(ctrl_cell_t c);
    flit_t f;
    f = '0;
    f[HDR_TYPE_LSB +: 2] = TYPE_CTRL;
    f[CC_ACK_LSB +: 10] = c.ack_seq;
    f[CC_NAK_COUNT_LSB +: 3] = c.nak_count;
    f[CC_INIT_BIT] = c.init;
    f[CC_INIT_ACK_BIT] = c.init_ack;
    f[CC_SELECTIVE_BIT] = c.selective;
    f[CC_EPOCH_LSB +: EPOCH_W] = c.epoch;
    f[CC_ECHO_LSB +: EPOCH_W] = c.echo;
    for (int k = 0; k < NAK_CELL_RANGES; k++) begin
      f[CC_RANGE_LSB + CC_RANGE_W * k +: 10] = c.ranges[k].first;
      f[CC_RANGE_LSB + CC_RANGE_W * k + 10 +: 10] = c.ranges[k].last;
    end
    for (int v = 0; v < NUM_VC; v++) f[CC_CREDIT_LSB + 8 * v +: 8] = c.credits[v];
    return seal(f);
  endfunction

  function automatic ctrl_cell_t read_cell(flit_t f);
    ctrl_cell_t c;
    c.ack_seq = f[CC_ACK_LSB +: 10];
    c.nak_count = f[CC_NAK_COUNT_LSB +: 3];
    c.init = f[CC_INIT_BIT];
    c.init_ack = f[CC_INIT_ACK_BIT];
    c.selective = f[CC_SELECTIVE_BIT];
    c.epoch = f[CC_EPOCH_LSB +: EPOCH_W];
    c.echo = f[CC_ECHO_LSB +: EPOCH_W];
    for (int k = 0; k < NAK_CELL_RANGES; k++) begin
      c.ranges[k].first = f[CC_RANGE_LSB + CC_RANGE_W * k +: 10];
      c.ranges[k].last = f[CC_RANGE_LSB + CC_RANGE_W * k + 10 +: 10];
    end
    for (int v = 0; v < NUM_VC; v++) c.credits[v] = f[CC_CREDIT_LSB + 8 * v +: 8];
    return c;
  endfunction

  function automatic ctrl_cell_t empty_cell();
    ctrl_cell_t c;
    c = '0;
    return c;
  endfunction

  // check that a control cell leaves every unused bit at zero
  function automatic logic cell_clean(flit_t f);
    flit_t used;
    used = '0;
    used[CC_CREDIT_LSB + 8 * NUM_VC - 1:CC_CREDIT_LSB] = '1;
    used[CC_RANGE_LSB + CC_RANGE_W * NAK_CELL_RANGES - 1:HDR_SEQ_LSB] = '1;
    used[CC_ECHO_LSB + EPOCH_W - 1:CC_EPOCH_LSB] = '1;
    used[FLIT_W-1:CRC_LSB] = '1;
    return (f & ~used) == '0 && f[15:0] == {TYPE_CTRL, 14'd0};
  endfunction

  // distance from a to b in sequence space
  function automatic int seq_diff(logic [9:0] b, logic [9:0] a);
    logic [9:0] d;
    d = b - a;
    return int'(d);
  endfunction

endpackage
