// Usakos-LLR link-level retry slice

module usakos_llr
  import llr_pkg::*;
#(
  parameter int NAK_RANGES = 8
) (
  input  logic clk_link,
  input  logic pclk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic presetn,
  input  logic clk_sw_phase,

  output logic pcs_tx_valid,
  output logic pcs_tx_sof,
  output logic [LINK_W-1:0] pcs_tx_data,

  input  logic pcs_rx_valid,
  input  logic pcs_rx_sof,
  input  logic pcs_rx_fec_err,
  input  logic [LINK_W-1:0] pcs_rx_data,

  input  logic xb_eg_valid,
  input  logic xb_eg_last,
  input  logic [VC_W-1:0] xb_eg_vc,
  input  logic [XB_W-1:0] xb_eg_data,
  output logic xb_eg_ready,
  output logic xb_eg_credit_valid,
  output logic [VC_W-1:0] xb_eg_credit_vc,
  output logic xb_eg_link_up,

  output logic xb_ig_valid,
  output logic xb_ig_last,
  output logic [VC_W-1:0] xb_ig_vc,
  output logic [XB_W-1:0] xb_ig_data,
  input  logic xb_ig_ready,
  input  logic xb_ig_credit_valid,
  input  logic [VC_W-1:0] xb_ig_credit_vc,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic apb_irq,

  input  logic scan_mode,
  input  logic scan_en,
  // chains are stitched on the netlist, so scan_in has no RTL load
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // clocks and resets
  logic clk_link_g;
  logic clk_sw;
  logic clk_rb;
  logic [2:0] sw_phase;
  logic [0:0] rb_phase;
  logic pclk_g;
  logic rst_link;
  logic rst_sw;
  logic rst_sw_next;
  logic rst_rb;
  logic link_sw_end;
  /* verilator lint_off UNUSEDSIGNAL */
  logic link_rb_end;
  /* verilator lint_on UNUSEDSIGNAL */
  logic link_in_reset;
  logic phase_error;

  // registers and events
  cfg_t cfg;
  events_t events;
  events_t issue_events;
  events_t replay_events;
  events_t rx_buffer_events;
  events_t ack_events;
  logic eg_format_error;

  // link state
  logic link_up;
  logic link_up_sw;
  logic link_restart;
  logic peer_seen;
  logic ctl_want;
  ctrl_cell_t ctl_cell;
  logic ctl_taken;
  logic peer_cell_valid;
  ctrl_cell_t peer_cell;

  // transmit
  logic eg_beat_valid;
  logic [VC_W-1:0] eg_beat_vc;
  logic [XB_W-1:0] eg_beat_data;
  logic eg_beat_ready;
  logic credit_return_valid;
  logic [VC_W-1:0] credit_return_vc;
  logic fresh_avail;
  logic [VC_W-1:0] fresh_vc;
  logic issue_valid;
  logic [1:0] issue_kind;
  logic [SEQ_W-1:0] issue_seq;
  logic [WORD_W-1:0] write_word;
  logic replay_valid;
  logic [SEQ_W-1:0] replay_seq;
  logic window_full;
  logic replay_take;
  logic replay_active;
  logic [1:0] slot_phase;
  logic link_active;
  logic [SEQ_W-1:0] next_seq;
  logic [WORD_W-1:0] tx_word;
  logic [1:0] tx_word_kind;

  // receive
  logic rx_beat_valid;
  logic [2:0] rx_beat_index;
  logic rx_beat_last;
  logic [LINK_W-1:0] rx_beat_data;
  logic verdict_valid;
  logic verdict_good;
  logic verdict_crc_error;
  logic verdict_fec_error;
  logic [1:0] verdict_type;
  logic [VC_W-1:0] verdict_vc;
  logic [SEQ_W-1:0] verdict_seq;
  ctrl_cell_t rx_cell;
  logic deliver;
  logic store_drop;
  logic [NUM_VC-1:0][CREDIT_W-1:0] ig_credit_count;

  assign scan_out = '0;

  // clock generator and reset sequencer
  llr_clock_reset u_clock_reset (
    .clk_link(clk_link),
    .clk_sw_phase(clk_sw_phase),
    .rst_n(rst_n),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .east_handshake({xb_eg_ready, xb_eg_credit_valid, xb_eg_link_up, xb_ig_valid}),
    .clk_link_g(clk_link_g),
    .clk_sw(clk_sw),
    .clk_rb(clk_rb),
    .sw_phase(sw_phase),
    .rb_phase(rb_phase),
    .pclk_g(pclk_g),
    .rst_link(rst_link),
    .rst_sw(rst_sw),
    .rst_sw_next(rst_sw_next),
    .rst_rb(rst_rb),
    .link_sw_end(link_sw_end),
    .link_rb_end(link_rb_end),
    .link_in_reset(link_in_reset),
    .phase_error(phase_error)
  );

  // egress port
  llr_eg_port u_eg_port (
    .clk_link(clk_link_g),
    .clk_sw(clk_sw),
    .gate_phase(sw_phase[0]),
    .rst_sw(rst_sw),
    .rst_sw_next(rst_sw_next),
    .scan_en(scan_en),
    .link_up(link_up),
    .xb_eg_valid(xb_eg_valid),
    .xb_eg_last(xb_eg_last),
    .xb_eg_vc(xb_eg_vc),
    .xb_eg_data(xb_eg_data),
    .xb_eg_ready(xb_eg_ready),
    .xb_eg_credit_valid(xb_eg_credit_valid),
    .xb_eg_credit_vc(xb_eg_credit_vc),
    .xb_eg_link_up(xb_eg_link_up),
    .credit_return_valid(credit_return_valid),
    .credit_return_vc(credit_return_vc),
    .beat_valid(eg_beat_valid),
    .beat_vc(eg_beat_vc),
    .beat_data(eg_beat_data),
    .beat_ready(eg_beat_ready),
    .eg_format_error(eg_format_error)
  );

  // flit staging
  llr_flit_builder u_flit_builder (
    .clk_link(clk_link_g),
    .clk_sw(clk_sw),
    .gate_phase(sw_phase[1]),
    .rst_sw(rst_sw),
    .scan_en(scan_en),
    .link_up(link_up),
    .beat_valid(eg_beat_valid),
    .beat_vc(eg_beat_vc),
    .beat_data(eg_beat_data),
    .beat_ready(eg_beat_ready),
    .issue_valid(issue_valid),
    .issue_kind(issue_kind),
    .issue_seq(issue_seq),
    .fresh_avail(fresh_avail),
    .fresh_vc(fresh_vc),
    .write_word(write_word)
  );

  // slot decision
  llr_tx_issue u_tx_issue (
    .clk_sw(clk_sw),
    .rst_sw(rst_sw),
    .cfg(cfg),
    .link_up(link_up),
    .link_restart(link_restart),
    .ctl_want(ctl_want),
    .peer_cell_valid(peer_cell_valid),
    .peer_cell(peer_cell),
    .fresh_avail(fresh_avail),
    .fresh_vc(fresh_vc),
    .replay_valid(replay_valid),
    .replay_seq(replay_seq),
    .window_full(window_full),
    .replay_take(replay_take),
    .slot_phase(slot_phase),
    .link_active(link_active),
    .next_seq(next_seq),
    .issue_valid(issue_valid),
    .issue_kind(issue_kind),
    .issue_seq(issue_seq),
    .credit_return_valid(credit_return_valid),
    .credit_return_vc(credit_return_vc),
    .events(issue_events)
  );

  // replay pointer and NAK ranges
  llr_replay_ctrl #(
    .NAK_RANGES(NAK_RANGES)
  ) u_replay_ctrl (
    .clk_sw(clk_sw),
    .rst_sw(rst_sw),
    .cfg(cfg),
    .slot_phase(slot_phase),
    .link_active(link_active),
    .next_seq(next_seq),
    .peer_cell_valid(peer_cell_valid),
    .peer_cell(peer_cell),
    .replay_take(replay_take),
    .replay_valid(replay_valid),
    .replay_seq(replay_seq),
    .window_full(window_full),
    .replay_active(replay_active),
    .events(replay_events)
  );

  // replay SRAMs
  llr_replay_buffer u_replay_buffer (
    .clk_link(clk_link_g),
    .clk_rb(clk_rb),
    .gate_phase(rb_phase[0]),
    .rst_rb(rst_rb),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_kind(issue_kind),
    .issue_index(issue_seq[6:0]),
    .write_word(write_word),
    .word(tx_word),
    .word_kind(tx_word_kind)
  );

  // transmit gearbox and CRC
  llr_tx_link u_tx_link (
    .clk_link(clk_link_g),
    .rst_link(rst_link),
    .scan_en(scan_en),
    .word(tx_word),
    .word_kind(tx_word_kind),
    .ctl_cell(ctl_cell),
    .ctl_taken(ctl_taken),
    .pcs_tx_valid(pcs_tx_valid),
    .pcs_tx_sof(pcs_tx_sof),
    .pcs_tx_data(pcs_tx_data)
  );

  // Check that no gearbox gate passes a clk_link edge on which clk_rb rises,
  // from the first link reset after scan mode. The hold exception from the
  // word register to the gearbox rests on it. Scan shift moves the link
  // phase against the divider until rst_n is applied again. Simulation only:
  // synthesis would keep the check register.
  // pragma translate_off
  logic words_aligned;

  always_ff @(posedge clk_link_g) begin
    if (scan_mode) begin
      words_aligned <= 1'b0;
    end else if (rst_link) begin
      words_aligned <= 1'b1;
    end
  end

  // The clk_rb gate passes this edge when its phase register was set.
  always @(posedge clk_link_g) begin
    if (words_aligned === 1'b1 && !scan_mode && !scan_en && u_clock_reset.rb_phase_q[0] === 1'b1) begin
      assert (!u_tx_link.g_gearbox[0].u_gate.enable && !u_tx_link.g_gearbox[1].u_gate.enable &&
              !u_tx_link.g_gearbox[2].u_gate.enable && !u_tx_link.g_gearbox[3].u_gate.enable)
        else $error("gearbox loaded on a clk_rb edge");
    end
  end
  // pragma translate_on

  // receive checks
  llr_rx_link u_rx_link (
    .clk_link(clk_link_g),
    .rst_link(rst_link),
    .scan_en(scan_en),
    .pcs_rx_valid(pcs_rx_valid),
    .pcs_rx_sof(pcs_rx_sof),
    .pcs_rx_fec_err(pcs_rx_fec_err),
    .pcs_rx_data(pcs_rx_data),
    .beat_valid(rx_beat_valid),
    .beat_index(rx_beat_index),
    .beat_last(rx_beat_last),
    .beat_data(rx_beat_data),
    .verdict_valid(verdict_valid),
    .verdict_good(verdict_good),
    .verdict_crc_error(verdict_crc_error),
    .verdict_fec_error(verdict_fec_error),
    .verdict_type(verdict_type),
    .verdict_vc(verdict_vc),
    .verdict_seq(verdict_seq),
    .rx_cell(rx_cell)
  );

  // receive store and ingress port
  llr_rx_buffer u_rx_buffer (
    .clk_link(clk_link_g),
    .clk_sw(clk_sw),
    .gate_phase(sw_phase[2]),
    .rst_link(rst_link),
    .rst_sw(rst_sw),
    .rst_sw_next(rst_sw_next),
    .link_sw_end(link_sw_end),
    .scan_en(scan_en),
    .beat_valid(rx_beat_valid),
    .beat_index(rx_beat_index),
    .beat_last(rx_beat_last),
    .beat_data(rx_beat_data),
    .verdict_vc(verdict_vc),
    .deliver(deliver),
    .store_drop(store_drop),
    .link_up_sw(link_up_sw),
    .xb_ig_valid(xb_ig_valid),
    .xb_ig_last(xb_ig_last),
    .xb_ig_vc(xb_ig_vc),
    .xb_ig_data(xb_ig_data),
    .xb_ig_ready(xb_ig_ready),
    .xb_ig_credit_valid(xb_ig_credit_valid),
    .xb_ig_credit_vc(xb_ig_credit_vc),
    .ig_credit_count(ig_credit_count),
    .events(rx_buffer_events)
  );

  // acknowledges, NAKs and link state
  llr_ack_ctrl u_ack_ctrl (
    .clk_link(clk_link_g),
    .clk_sw(clk_sw),
    .rst_link(rst_link),
    .rst_sw(rst_sw),
    .link_sw_end(link_sw_end),
    .scan_en(scan_en),
    .cfg(cfg),
    .verdict_valid(verdict_valid),
    .verdict_good(verdict_good),
    .verdict_crc_error(verdict_crc_error),
    .verdict_fec_error(verdict_fec_error),
    .verdict_type(verdict_type),
    .verdict_seq(verdict_seq),
    .rx_cell(rx_cell),
    .store_drop(store_drop),
    .deliver(deliver),
    .ig_credit_count(ig_credit_count),
    .link_up(link_up),
    .link_up_sw(link_up_sw),
    .link_restart(link_restart),
    .peer_seen(peer_seen),
    .ctl_want(ctl_want),
    .ctl_cell(ctl_cell),
    .ctl_taken(ctl_taken),
    .peer_cell_valid(peer_cell_valid),
    .peer_cell(peer_cell),
    .events(ack_events)
  );

  // gather the counted events
  always_comb begin
    events = issue_events | replay_events | rx_buffer_events | ack_events;
    events.eg_format_error = events.eg_format_error | eg_format_error;
  end

  // APB registers
  llr_apb_regs u_apb_regs (
    .pclk(pclk_g),
    .presetn(presetn),
    .scan_mode(scan_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .clk_sw(clk_sw),
    .rst_sw(rst_sw),
    .link_in_reset(link_in_reset),
    .link_up(link_up),
    .link_up_sw(link_up_sw),
    .peer_seen(peer_seen),
    .phase_error(phase_error),
    .replay_active(replay_active),
    .events(events),
    .cfg(cfg)
  );

endmodule
