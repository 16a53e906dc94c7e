// Usakos-LLR shared definitions

package llr_pkg;

  // sizes
  localparam int SEQ_W = 10;
  localparam int NUM_VC = 8;
  localparam int VC_W = 3;
  localparam int WINDOW = 128;
  localparam int LINK_W = 256;
  localparam int XB_W = 512;
  localparam int WORD_W = 1024;
  localparam int FLIT_W = 2048;
  localparam int CREDIT_W = 8;
  localparam int TIMER_W = 16;
  localparam int NAK_CELL_RANGES = 4;

  // flit header, flit bits [15:0] in beat 0
  localparam int HDR_SEQ_LSB = 0;
  localparam int HDR_VC_LSB = 10;
  localparam int HDR_TYPE_LSB = 14;
  localparam logic [1:0] TYPE_DATA = 2'b01;
  localparam logic [1:0] TYPE_CTRL = 2'b10;

  // control cell fields, all in beat 0
  localparam int CC_ACK_LSB = 16;
  localparam int CC_NAK_COUNT_LSB = 26;
  localparam int CC_INIT_BIT = 29;
  localparam int CC_INIT_ACK_BIT = 30;
  localparam int CC_SELECTIVE_BIT = 31;
  localparam int CC_RANGE_LSB = 32;
  localparam int CC_RANGE_W = 20;
  localparam int CC_EPOCH_LSB = 112;
  localparam int CC_ECHO_LSB = 116;
  localparam int EPOCH_W = 4;
  localparam int CC_CREDIT_LSB = 128;

  // flit CRC, flit bits [2047:1984] at the top of beat 7
  localparam int CRC_LSB = 1984;
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [63:0] CRC_INIT = 64'hFFFF_FFFF_FFFF_FFFF;

  // link registers, written from APB, in the clk_sw domain
  typedef struct packed {
    logic enable;
    logic selective;
    logic [3:0] coalesce_count;
    logic [TIMER_W-1:0] ack_timer;
    logic [TIMER_W-1:0] nak_timer;
    logic [TIMER_W-1:0] replay_timeout;
    logic [TIMER_W-1:0] refresh_timer;
    logic [NUM_VC-1:0][CREDIT_W-1:0] credit_init;
  } cfg_t;

  // counted events, one-cycle pulses in the clk_sw domain
  typedef struct packed {
    logic tx_data_flit;
    logic tx_replay_flit;
    logic tx_ctrl_cell;
    logic rx_data_flit;
    logic rx_ctrl_cell;
    // two bad flits can be judged in one clk_sw cycle, so these carry a count
    logic [1:0] rx_crc_error;
    logic [1:0] rx_fec_error;
    logic rx_seq_error;
    logic rx_drop;
    logic nak_sent;
    logic nak_received;
    logic replay_timeout;
    logic eg_format_error;
    logic link_restart;
  } events_t;

  // one NAK'd range, first to last inclusive
  typedef struct packed {
    logic [SEQ_W-1:0] last;
    logic [SEQ_W-1:0] first;
  } nak_range_t;

  // control cell fields, as sent or as received
  typedef struct packed {
    logic [EPOCH_W-1:0] epoch;
    logic [EPOCH_W-1:0] echo;
    logic selective;
    logic init_ack;
    logic init;
    logic [2:0] nak_count;
    logic [SEQ_W-1:0] ack_seq;
    nak_range_t [NAK_CELL_RANGES-1:0] ranges;
    logic [NUM_VC-1:0][CREDIT_W-1:0] credits;
  } ctrl_cell_t;

endpackage
