// Reference model and scoreboard

`timescale 1ns/1ps

module llr_ref_model;
  import llr_pkg::*;
  import llr_bench_pkg::*;

  localparam int SEQ_SPACE = 1024;
  localparam int NAK_RECENT = 48;

  // settings mirrored from the register writes
  logic [7:0] credit_init [NUM_VC];
  logic cfg_selective = 1'b0;
  logic cfg_enable = 1'b0;
  int cfg_coalesce = 8;
  logic far_mode = 1'b0;
  logic armed = 1'b0;
  int now = 0;

  // expectations that a test switches on
  logic expect_no_nak = 1'b0;
  logic expect_no_drop = 1'b0;
  logic expect_no_replay = 1'b0;
  logic drops_possible = 1'b0;
  logic ack_check_off = 1'b0;
  logic replayed [SEQ_SPACE];
  logic log_replays = 1'b0;
  int replay_log [$];
  int replay_log_cycle [$];
  int rx_cell_log_cycle [$];
  logic trace = 1'b0;

  // transmit side, as seen at pcs_tx
  logic tx_up = 1'b0;
  logic tx_peer_seen = 1'b0;
  logic [9:0] next_fresh = '0;
  flit_t sent [SEQ_SPACE];
  logic sent_valid [SEQ_SPACE];
  int tx_beat = 0;
  flit_t tx_flit = '0;
  int tx_sof_cycle = 0;
  logic tx_grid_known = 1'b0;
  int tx_grid = 0;
  logic [9:0] last_tx_ack = '0;
  logic [7:0] last_tx_credit [NUM_VC];
  int tx_restarts = 0;
  logic [31:0] last_tx_cell_cycle = '0;

  // flits accepted on egress and not yet sent
  flit_t eg_queue [$];
  int eg_queue_epoch [$];
  int eg_queue_cycle [$];
  int xb_epoch = 0;
  logic xb_up = 1'b0;

  // link state of the slice, followed from the cells it receives
  logic dut_up = 1'b0;
  logic dut_peer_seen = 1'b0;
  logic [EPOCH_W-1:0] dut_epoch = '0;
  logic dut_epoch_known = 1'b0;
  logic epoch_step_due = 1'b0;
  int epoch_slack = 0;
  int nak_received_unsure = 0;
  logic [EPOCH_W-1:0] mirror_peer_epoch = '0;
  int last_tx_kind_cycle = -100;
  logic last_tx_was_up_cell = 1'b0;
  logic rx_selective = 1'b0;
  logic [9:0] peer_ack = '0;
  logic [7:0] last_rx_credit [NUM_VC];
  int gain [NUM_VC];
  int credit_base [NUM_VC];
  int granted [NUM_VC];
  int ig_returned [NUM_VC];

  // receiver model
  logic [9:0] rx_expected = '0;
  logic [9:0] rx_limit = '0;
  logic rx_map [SEQ_SPACE];
  int rx_time [SEQ_SPACE];
  logic ig_stalled = 1'b0;

  // timer and coalescing settings, and the lowest of each since the last cell from an UP end
  int cfg_ack_timer = 64;
  int cfg_refresh_timer = 1024;
  int cfg_coalesce_reg = 8;
  int low_ack_timer = 64;
  int low_refresh_timer = 1024;
  int low_coalesce = 8;
  int last_up_cell_cycle = -1;
  ctrl_cell_t last_up_cell;
  int peer_start_cycle = -1000;
  int accepted_cycles [$];
  int untriggered_cells = 0;

  // arrivals and departures of data flits, recorded for the store check
  logic store_watch = 1'b0;
  int arrival_tag [$];
  int arrival_seq [$];
  int arrival_beat_cycle [$];
  int departure_tag [$];
  int departure_part_cycle [$];

  // cells sent, recorded for the directed cell checks
  logic log_cells = 1'b0;
  int cell_log_cycle [$];
  ctrl_cell_t cell_log [$];

  // delivery scoreboard
  flit_t source_flit [$];
  logic [2:0] source_vc [$];
  int source_epoch [$];
  logic source_far [$];
  logic source_delivered [$];
  int tag_index [int];
  int epoch_first [2];
  int source_epoch_now [2];
  int order_pointer [2];
  int required_from [2];
  int last_index [2];
  int rx_clear_cycle = -1000;
  int delivered_total = 0;

  // figures
  int nak_worst = 0;
  int nak_phase_worst [8];
  int nak_phase_count [8];
  logic nak_pending = 1'b0;
  int nak_pending_cycle = 0;
  int nak_pending_phase = 0;
  logic [9:0] nak_pending_target = '0;
  logic nak_seen [SEQ_SPACE];
  int last_replay_cycle = -1000;
  int ctrl_since_nak = 0;
  int resume_worst = 0;
  int resume_count = 0;
  logic resume_armed = 1'b0;
  int resume_idle = 0;
  logic in_flit_tx = 1'b0;

  logic window_on = 1'b0;
  int window_start = 0;
  int window_tx_flits = 0;
  int window_tx_data = 0;
  int window_rx_flits = 0;

  // cell timing, for the timer checks
  int last_cell_cycle = -1;
  int cell_interval = 0;
  int cells_seen = 0;
  int last_nak_cycle = -1;
  int nak_interval = 0;
  int nak_cells_seen = 0;
  int last_rx_data_cycle = 0;
  int last_rx_bad_cycle = -1;
  int rx_data_since_cell = 0;
  int coalesce_slack = 4;
  int max_outstanding = 0;

  // counts since the last rst_n, for the counter registers
  int count [NUM_COUNTERS];

  // other totals
  int tx_cells = 0;
  int tx_naks = 0;
  int tx_data = 0;
  int tx_replays = 0;
  int rx_good_cells = 0;
  int rx_naks_applied = 0;
  int restarts_seen = 0;
  int stale_start_cells = 0;

  initial begin
    if ($test$plusargs("trace")) trace = 1'b1;
    for (int v = 0; v < NUM_VC; v++) begin
      credit_init[v] = '0;
      last_tx_credit[v] = '0;
      last_rx_credit[v] = '0;
      gain[v] = 0;
      credit_base[v] = 0;
      granted[v] = 0;
      ig_returned[v] = 0;
    end
    for (int s = 0; s < SEQ_SPACE; s++) begin
      sent[s] = '0;
      sent_valid[s] = 1'b0;
      replayed[s] = 1'b0;
      rx_map[s] = 1'b0;
      rx_time[s] = 0;
      nak_seen[s] = 1'b0;
    end
    for (int p = 0; p < 8; p++) begin
      nak_phase_worst[p] = 0;
      nak_phase_count[p] = 0;
    end
    for (int i = 0; i < NUM_COUNTERS; i++) count[i] = 0;
    for (int k = 0; k < 2; k++) begin
      epoch_first[k] = 0;
      source_epoch_now[k] = 0;
      order_pointer[k] = 0;
      required_from[k] = 0;
      last_index[k] = -1;
    end
  end

  function automatic void fail(string text);
    usakos_llr_tb.fail(text);
  endfunction

  // clear the transmit side, as the slice does on entering INIT
  function automatic void tx_clear();
    tx_up = 1'b0;
    next_fresh = '0;
    for (int s = 0; s < SEQ_SPACE; s++) begin
      sent_valid[s] = 1'b0;
      replayed[s] = 1'b0;
    end
    eg_queue.delete();
    eg_queue_epoch.delete();
    eg_queue_cycle.delete();
    last_tx_ack = '0;
    for (int v = 0; v < NUM_VC; v++) last_tx_credit[v] = '0;
    nak_pending = 1'b0;
    resume_armed = 1'b0;
  endfunction

  // clear the receive side and the link state
  function automatic void rx_clear();
    rx_clear_cycle = now;
    rx_expected = '0;
    rx_limit = '0;
    peer_ack = '0;
    last_up_cell_cycle = -1;
    for (int s = 0; s < SEQ_SPACE; s++) begin
      rx_map[s] = 1'b0;
      nak_seen[s] = 1'b0;
    end
    for (int v = 0; v < NUM_VC; v++) begin
      last_rx_credit[v] = '0;
      gain[v] = 0;
    end
  endfunction

  // follow rst_n at the pins
  function automatic void link_reset();
    tx_clear();
    rx_clear();
    tx_peer_seen = 1'b0;
    tx_grid_known = 1'b0;
    tx_beat = 0;
    ack_check_off = 1'b0;
    dut_up = 1'b0;
    dut_peer_seen = 1'b0;
    epoch_step_due = 1'b1;
    epoch_slack = 1;
    cfg_enable = 1'b0;
    cfg_selective = 1'b0;
    cfg_coalesce = 8;
    for (int v = 0; v < NUM_VC; v++) credit_init[v] = '0;
    for (int i = 0; i < NUM_COUNTERS; i++) count[i] = 0;
    nak_received_unsure = 0;
    ig_stalled = 1'b0;
    cfg_ack_timer = 64;
    cfg_refresh_timer = 1024;
    cfg_coalesce_reg = 8;
    low_ack_timer = 64;
    low_refresh_timer = 1024;
    low_coalesce = 8;
  endfunction

  // follow a register write seen on the APB bus
  // The link side can apply a write at any time before pready, so the
  // lowest values already take it when the access starts.
  function automatic void register_written(logic [11:0] address, logic [31:0] value, logic done);
    int setting;
    case (address)
      REG_CTRL: begin
        setting = value[7:4] == 0 ? 8 : int'(value[7:4]);
        if (done) cfg_coalesce_reg = setting;
        if (setting < low_coalesce) low_coalesce = setting;
      end
      REG_ACK_TIMER: begin
        setting = int'(value[15:0]);
        if (done) cfg_ack_timer = setting;
        if (setting < low_ack_timer) low_ack_timer = setting;
      end
      REG_REFRESH_TIMER: begin
        setting = int'(value[15:0]);
        if (done) cfg_refresh_timer = setting;
        if (setting < low_refresh_timer) low_refresh_timer = setting;
      end
      default: ;
    endcase
  endfunction

  function automatic void set_enable(logic enable);
    cfg_enable = enable;
    if (!enable) dut_peer_seen = 1'b0;
    if (!enable && dut_up) begin
      dut_up = 1'b0;
      count[CNT_LINK_RESTART]++;
      restarts_seen++;
      rx_clear();
    end
  endfunction

  // egress side of the crossbar model
  function automatic void xb_link_rise();
    xb_up = 1'b1;
    xb_epoch++;
    for (int v = 0; v < NUM_VC; v++) begin
      granted[v] = 0;
      ig_returned[v] = 0;
    end
    while (eg_queue.size() > 0) begin
      void'(eg_queue.pop_front());
      void'(eg_queue_epoch.pop_front());
      void'(eg_queue_cycle.pop_front());
    end
    if (!far_mode) begin
      source_epoch_now[0] = xb_epoch;
      epoch_first[0] = source_flit.size();
      order_pointer[0] = source_flit.size();
      last_index[0] = -1;
    end
  endfunction

  function automatic void xb_link_fall();
    xb_up = 1'b0;
    if (far_mode) far_epoch_start();
  endfunction

  function automatic void egress_accepted(flit_t f, logic [2:0] vc, logic format_error);
    eg_queue.push_back(f);
    eg_queue_epoch.push_back(xb_epoch);
    eg_queue_cycle.push_back(now);
    if (format_error) count[CNT_EG_FORMAT]++;
    if (!far_mode) add_source(strip(f), vc, 1'b0);
  endfunction

  // check that the slice never passes a credit it does not hold
  function automatic void egress_credit(logic [2:0] vc);
    granted[vc]++;
    if (granted[vc] > credit_base[vc] + gain[vc])
      fail($sformatf("credits: VC %0d passed %0d credits to the crossbar, only %0d loaded and %0d returned by the far end",
                     vc, granted[vc], credit_base[vc], gain[vc]));
  endfunction

  function automatic void ig_credit_returned(logic [2:0] vc);
    ig_returned[vc]++;
  endfunction

  // delivery scoreboard
  function automatic void add_source(flit_t f, logic [2:0] vc, logic far);
    int k;
    k = far ? 1 : 0;
    tag_index[int'(flit_tag(f))] = source_flit.size();
    source_flit.push_back(f);
    source_vc.push_back(vc);
    source_epoch.push_back(source_epoch_now[k]);
    source_far.push_back(far);
    source_delivered.push_back(1'b0);
  endfunction

  function automatic void far_epoch_start();
    source_epoch_now[1]++;
    epoch_first[1] = source_flit.size();
    order_pointer[1] = source_flit.size();
    required_from[1] = source_flit.size();
    last_index[1] = -1;
  endfunction

  // flits the far end sent before its own restart may still arrive, but need not
  function automatic void far_restarted();
    required_from[1] = source_flit.size();
    order_pointer[1] = source_flit.size();
  endfunction

  function automatic void ingress_flit(flit_t f, logic [2:0] vc);
    int index;
    int k;
    int tag;
    if (f[15:0] !== 16'd0 || f[FLIT_W-1:CRC_LSB] !== 64'd0) fail("ingress: header or CRC field not zeroed");
    tag = int'(flit_tag(f));
    if (!tag_index.exists(tag)) begin
      fail($sformatf("ingress: flit with unknown tag 0x%08h on VC %0d", tag, vc));
      return;
    end
    index = tag_index[tag];
    k = source_far[index] ? 1 : 0;
    if (source_far[index] != far_mode) fail($sformatf("ingress: flit 0x%08h from the wrong source", tag));
    if (source_delivered[index]) begin
      fail($sformatf("ingress: flit 0x%08h delivered twice", tag));
      return;
    end
    if (source_epoch[index] != source_epoch_now[k]) begin
      fail($sformatf("ingress: flit 0x%08h from before the last restart delivered", tag));
      return;
    end
    if (vc !== source_vc[index]) fail($sformatf("ingress: flit 0x%08h on VC %0d, sent on VC %0d", tag, vc, source_vc[index]));
    if (f !== source_flit[index]) fail($sformatf("ingress: flit 0x%08h payload differs from the one sent", tag));
    if (!rx_selective && (index <= last_index[k] || index >= required_from[k] && index != order_pointer[k]))
      fail($sformatf("ingress: flit 0x%08h delivered out of order in go-back mode (number %0d, %0d expected)", tag, index - epoch_first[k], order_pointer[k] - epoch_first[k]));
    if (index > last_index[k]) last_index[k] = index;
    if (trace) usakos_llr_tb.note($sformatf("ingress flit number %0d of the epoch", index - epoch_first[k]));
    if (store_watch) begin
      departure_tag.push_back(tag);
      for (int m = 0; m < 4; m++) departure_part_cycle.push_back(usakos_llr_tb.u_xbar.ig_part_cycle[m]);
    end
    source_delivered[index] = 1'b1;
    delivered_total++;
    count[CNT_RX_DATA]++;
    while (order_pointer[k] < source_flit.size() && (source_delivered[order_pointer[k]] || source_far[order_pointer[k]] != (k == 1)))
      order_pointer[k]++;
  endfunction

  function automatic int undelivered();
    int k;
    int n;
    k = far_mode ? 1 : 0;
    n = 0;
    for (int i = epoch_first[k] > required_from[k] ? epoch_first[k] : required_from[k]; i < source_flit.size(); i++)
      if (source_far[i] == far_mode && !source_delivered[i]) n++;
    return n;
  endfunction

  // transmit monitor, called with every pcs_tx sample
  function automatic void tx_sample(logic valid, logic sof, logic [255:0] data);
    if (!armed) return;
    if (valid === 1'b1) begin
      if (sof === 1'b1) begin
        if (tx_beat != 0) fail($sformatf("pcs_tx: start of flit after %0d beats", tx_beat));
        tx_beat = 0;
        tx_flit = '0;
        tx_sof_cycle = now;
        if (!tx_grid_known) begin
          tx_grid_known = 1'b1;
          tx_grid = now % 8;
        end
        else if (now % 8 != tx_grid) fail($sformatf("pcs_tx: flit starts at slot phase %0d, earlier flits at %0d", now % 8, tx_grid));
        if (window_on) window_tx_flits++;
        in_flit_tx = 1'b1;
      end
      else if (tx_beat == 0) fail("pcs_tx: beat without start of flit");
      else if (sof !== 1'b0) fail("pcs_tx: pcs_tx_sof unknown");
      if (^data === 1'bx) fail("pcs_tx: unknown data bits");
      tx_flit[256 * tx_beat +: 256] = data;
      tx_beat++;
      if (tx_beat == 8) begin
        tx_beat = 0;
        in_flit_tx = 1'b0;
        tx_flit_done(tx_flit);
      end
    end
    else begin
      if (valid !== 1'b0) fail("pcs_tx: pcs_tx_valid unknown after reset");
      if (sof !== 1'b0) fail("pcs_tx: pcs_tx_sof high without pcs_tx_valid");
      if (data !== '0) fail("pcs_tx: pcs_tx_data not zero in an idle beat");
      if (tx_beat != 0) fail($sformatf("pcs_tx: valid low after %0d beats of a flit", tx_beat));
      tx_beat = 0;
      if (resume_armed) resume_idle++;
    end
  endfunction

  // check one flit sent by the slice
  function automatic void tx_flit_done(flit_t f);
    logic [1:0] kind;
    kind = flit_type(f);
    if (!crc_good(f)) fail("pcs_tx: flit with a bad CRC");
    if (f[13] !== 1'b0) fail("pcs_tx: reserved header bit set");
    if (kind == TYPE_CTRL) tx_cell(f);
    else if (kind == TYPE_DATA) tx_data_flit(f);
    else fail($sformatf("pcs_tx: flit of type %b", kind));
    if (far_mode) usakos_llr_tb.u_far.receive(f);
  endfunction

  function automatic string cell_text(ctrl_cell_t c);
    string text;
    text = $sformatf("init %b init_ack %b epoch %0d echo %0d ack %0d nak %0d sel %b", c.init, c.init_ack, c.epoch, c.echo, c.ack_seq, c.nak_count, c.selective);
    for (int k = 0; k < c.nak_count && k < 4; k++) text = {text, $sformatf(" %0d..%0d", c.ranges[k].first, c.ranges[k].last)};
    return text;
  endfunction

  function automatic void tx_cell(flit_t f);
    ctrl_cell_t c;
    int d;
    c = read_cell(f);
    if (trace) usakos_llr_tb.note({"pcs_tx cell: ", cell_text(c)});
    if (log_cells) begin
      cell_log_cycle.push_back(tx_sof_cycle);
      cell_log.push_back(c);
    end
    tx_cells++;
    if (last_cell_cycle >= 0) cell_interval = tx_sof_cycle - last_cell_cycle;
    last_cell_cycle = tx_sof_cycle;
    cells_seen++;
    rx_data_since_cell = 0;
    if (c.nak_count != 0) begin
      if (last_nak_cycle >= 0) nak_interval = tx_sof_cycle - last_nak_cycle;
      last_nak_cycle = tx_sof_cycle;
      nak_cells_seen++;
    end
    count[CNT_TX_CTRL]++;
    if (nak_pending) ctrl_since_nak++;
    if (!cell_clean(f)) fail("pcs_tx: control cell with a non-zero unused bit or header field");
    if (c.nak_count > 4) fail($sformatf("pcs_tx: control cell with nak_count %0d", c.nak_count));
    for (int k = 0; k < NAK_CELL_RANGES; k++)
      if (k >= c.nak_count && c.ranges[k] != '0) fail($sformatf("pcs_tx: range %0d non-zero in a cell with nak_count %0d", k, c.nak_count));

    // check that a cell from an UP end never follows another in the next slot
    if (!c.init && last_tx_was_up_cell && tx_sof_cycle - last_tx_kind_cycle == 8)
      fail("pcs_tx: two control cells in consecutive slots while UP");
    last_tx_was_up_cell = !c.init;
    last_tx_kind_cycle = tx_sof_cycle;

    // check the epoch, which steps once at every entry to INIT
    if (c.init && tx_up) epoch_step_due = 1'b1;
    if (dut_epoch_known) begin
      if (epoch_step_due && c.init) begin
        if (c.epoch != dut_epoch + 1'b1 && !(epoch_slack > 0 && c.epoch == dut_epoch + 2'd2))
          fail($sformatf("pcs_tx: epoch %0d after entering INIT, %0d before", c.epoch, dut_epoch));
      end
      else if (c.epoch != dut_epoch) fail($sformatf("pcs_tx: epoch changed from %0d to %0d without an entry to INIT", dut_epoch, c.epoch));
    end
    if (c.init) begin
      epoch_step_due = 1'b0;
      epoch_slack = 0;
    end
    dut_epoch = c.epoch;
    dut_epoch_known = 1'b1;

    if (c.init) begin
      if (tx_up) begin
        tx_restarts++;
        tx_clear();
      end
      tx_peer_seen = c.init_ack;
      if (c.ack_seq != 0 || c.nak_count != 0 || c.credits != '0)
        fail($sformatf("pcs_tx: INIT cell with ACK %0d, nak_count %0d, credit counts 0x%016h", c.ack_seq, c.nak_count, c.credits));
      return;
    end
    if (!c.init_ack) fail("pcs_tx: cell with init and init_ack both low");
    if (!tx_up) begin
      tx_up = 1'b1;
      last_tx_ack = '0;
      for (int v = 0; v < NUM_VC; v++) last_tx_credit[v] = '0;
    end

    // skip cells taken before the slice saw its own restart
    if (now - rx_clear_cycle < 32) return;

    // count every NAK, also while the ACK checks are off
    if (c.nak_count != 0) begin
      tx_naks++;
      count[CNT_NAK_SENT]++;
    end
    cell_trigger_check(c);
    if (ack_check_off) return;

    // check the ACK against what arrived
    if (seq_diff(c.ack_seq, last_tx_ack) >= 512) fail($sformatf("pcs_tx: ACK went back from %0d to %0d", last_tx_ack, c.ack_seq));
    if (seq_diff(rx_expected, c.ack_seq) >= 512) fail($sformatf("pcs_tx: ACK %0d ahead of the flits received (next expected %0d)", c.ack_seq, rx_expected));
    last_tx_ack = c.ack_seq;

    // check the credit counts against the credits returned
    for (int v = 0; v < NUM_VC; v++) begin
      if (((c.credits[v] - last_tx_credit[v]) & 8'hFF) >= 128) fail($sformatf("pcs_tx: credit count of VC %0d went back", v));
      if ((((ig_returned[v] & 255) - c.credits[v]) & 8'hFF) >= 128)
        fail($sformatf("pcs_tx: credit count of VC %0d is %0d, only %0d returned", v, c.credits[v], ig_returned[v]));
      last_tx_credit[v] = c.credits[v];
    end

    // check the NAK
    if (c.selective !== rx_selective) fail($sformatf("pcs_tx: cell selective bit %b in receive mode %b", c.selective, rx_selective));
    if (c.nak_count != 0) begin
      if (expect_no_nak) fail("pcs_tx: NAK sent where no flit was lost");
      if (!c.selective) begin
        if (c.nak_count != 1) fail($sformatf("pcs_tx: go-back NAK with %0d ranges", c.nak_count));
        if (c.ranges[0].first != c.ack_seq || c.ranges[0].last != c.ack_seq)
          fail($sformatf("pcs_tx: go-back NAK of %0d..%0d with ACK %0d", c.ranges[0].first, c.ranges[0].last, c.ack_seq));
      end
      else begin
        for (int k = 0; k < c.nak_count && k < 4; k++) begin
          d = seq_diff(c.ranges[k].first, c.ack_seq);
          if (d >= WINDOW || seq_diff(c.ranges[k].last, c.ranges[k].first) >= WINDOW - d)
            fail($sformatf("pcs_tx: NAK range %0d..%0d outside the window at ACK %0d", c.ranges[k].first, c.ranges[k].last, c.ack_seq));
          else begin
            for (int j = 0; j <= seq_diff(c.ranges[k].last, c.ranges[k].first); j++) begin
              logic [9:0] s;
              s = c.ranges[k].first + j;
              if (rx_map[s] && now - rx_time[s] > NAK_RECENT && !drops_possible)
                fail($sformatf("pcs_tx: NAK of flit %0d, received good %0d cycles earlier", s, now - rx_time[s]));
            end
          end
        end
      end
    end
  endfunction

  // check that a cell from an UP end answers a trigger
  // The windows are wide enough for the load of a cell some slots before it
  // leaves, so only a cell with no trigger at all fails.
  function automatic void cell_trigger_check(ctrl_cell_t c);
    int gap;
    int flits;
    logic same;
    string what;
    if (last_up_cell_cycle >= 0 && !ack_check_off && dut_up && c.nak_count == 0) begin
      gap = tx_sof_cycle - last_up_cell_cycle;
      same = c.ack_seq == last_up_cell.ack_seq && c.credits == last_up_cell.credits;
      while (accepted_cycles.size() > 0 && accepted_cycles[0] <= last_up_cell_cycle - 32) void'(accepted_cycles.pop_front());
      flits = 0;
      foreach (accepted_cycles[i]) if (accepted_cycles[i] <= tx_sof_cycle - 8) flits++;
      if (flits < low_coalesce && (same || gap < 8 * low_ack_timer - 40) && gap < 8 * low_refresh_timer - 40
          && peer_start_cycle < last_up_cell_cycle - 32) begin
        untriggered_cells++;
        what = same ? "the same ACK and credit counts" : $sformatf("ACK %0d", c.ack_seq);
        fail($sformatf("pcs_tx: control cell with %s and no NAK, %0d cycles after the last one (ACK %0d), with no trigger: %0d good flits received, ACK_TIMER %0d, REFRESH_TIMER %0d",
                       what, gap, last_up_cell.ack_seq, flits, low_ack_timer, low_refresh_timer));
      end
    end
    last_up_cell_cycle = tx_sof_cycle;
    last_up_cell = c;
    low_ack_timer = cfg_ack_timer;
    low_refresh_timer = cfg_refresh_timer;
    low_coalesce = cfg_coalesce_reg;
  endfunction

  function automatic void tx_data_flit(flit_t f);
    logic [9:0] s;
    int d;
    flit_t expected;
    s = flit_seq(f);
    last_tx_was_up_cell = 1'b0;
    if (!tx_up) begin
      if (tx_peer_seen) tx_up = 1'b1;
      else fail("pcs_tx: data flit before the link is up");
    end
    tx_data++;
    if (s == next_fresh) begin
      // fresh flit, the oldest one accepted on egress
      count[CNT_TX_DATA]++;
      if (window_on) window_tx_data++;
      while (eg_queue.size() > 0 && eg_queue_epoch[0] != xb_epoch) begin
        void'(eg_queue.pop_front());
        void'(eg_queue_epoch.pop_front());
        void'(eg_queue_cycle.pop_front());
      end
      if (eg_queue.size() == 0) fail($sformatf("pcs_tx: fresh flit %0d with no flit accepted on egress", s));
      else begin
        expected = make_data(eg_queue[0], flit_vc(f), s);
        if (flit_vc(f) !== eg_queue[0][TAG_LSB + TAG_W +: 3]) fail($sformatf("pcs_tx: fresh flit %0d on VC %0d, egress flit on VC %0d", s, flit_vc(f), eg_queue[0][TAG_LSB + TAG_W +: 3]));
        if (f !== expected) fail($sformatf("pcs_tx: fresh flit %0d differs from egress flit 0x%08h", s, flit_tag(eg_queue[0])));
        void'(eg_queue.pop_front());
        void'(eg_queue_epoch.pop_front());
        void'(eg_queue_cycle.pop_front());
      end
      if (seq_diff(s, peer_ack) + 1 > max_outstanding) max_outstanding = seq_diff(s, peer_ack) + 1;
      if (seq_diff(s, peer_ack) >= WINDOW) fail($sformatf("pcs_tx: fresh flit %0d beyond the window (oldest unacknowledged %0d)", s, peer_ack));
      sent[s] = f;
      sent_valid[s] = 1'b1;
      replayed[s] = 1'b0;
      next_fresh = s + 1;
      if (resume_armed) begin
        resume_armed = 1'b0;
        resume_count++;
        if (resume_idle > resume_worst) resume_worst = resume_idle;
        if (resume_idle > 0) usakos_llr_tb.note($sformatf("%0d idle beats between a replay and fresh flit %0d", resume_idle, s));
      end
    end
    else begin
      // replayed flit
      d = seq_diff(next_fresh, s);
      count[CNT_TX_REPLAY]++;
      tx_replays++;
      replayed[s] = 1'b1;
      if (log_replays) begin
        replay_log.push_back(int'(s));
        replay_log_cycle.push_back(tx_sof_cycle);
      end
      if (expect_no_replay) fail($sformatf("pcs_tx: flit %0d replayed where nothing was lost", s));
      if (d < 1 || d > WINDOW) fail($sformatf("pcs_tx: flit %0d is neither the next fresh one (%0d) nor within the window", s, next_fresh));
      else if (!sent_valid[s]) fail($sformatf("pcs_tx: replayed flit %0d was never sent", s));
      else if (f !== sent[s]) fail($sformatf("pcs_tx: replayed flit %0d differs from its first transmission", s));
      if (nak_pending && s == nak_pending_target) nak_measured();
      else if (nak_pending) nak_pending = 1'b0;
      last_replay_cycle = now;
      resume_armed = fresh_waiting();
      resume_idle = 0;
    end
  endfunction

  // a fresh flit waits if one is accepted, old enough to be staged, and the window is open
  function automatic logic fresh_waiting();
    int n;
    n = 0;
    for (int i = 0; i < eg_queue.size(); i++)
      if (eg_queue_epoch[i] == xb_epoch && now - eg_queue_cycle[i] > 24) n++;
    return n > 0 && seq_diff(next_fresh, peer_ack) < WINDOW - 8;
  endfunction

  function automatic void nak_measured();
    int cycles;
    int phase;
    nak_pending = 1'b0;
    if (ctrl_since_nak != 0) return;
    cycles = tx_sof_cycle - nak_pending_cycle;
    phase = nak_pending_phase;
    nak_phase_count[phase]++;
    if (cycles > nak_phase_worst[phase]) nak_phase_worst[phase] = cycles;
    if (cycles > nak_worst) nak_worst = cycles;
    usakos_llr_tb.note($sformatf("NAK of %0d at slot phase %0d replayed after %0d clk_link cycles", nak_pending_target, phase, cycles));
  endfunction

  // receive side, called with every flit driven into pcs_rx
  function automatic void rx_flit(flit_t f, logic fec);
    logic good;
    logic [1:0] kind;
    if (!armed) return;
    kind = flit_type(f);
    good = crc_good(f) && !fec;
    if (fec) count[CNT_RX_FEC]++;
    else if (!crc_good(f) || kind == 2'b00 || kind == 2'b11) count[CNT_RX_CRC]++;
    if (!good) begin
      last_rx_bad_cycle = now;
      return;
    end
    if (kind == TYPE_CTRL) rx_cell(f);
    else if (kind == TYPE_DATA) rx_data(f);
  endfunction

  // a flit cut short by the next start of flit, or one beat too long, is bad
  // A flagged beat makes it an FEC error, as for a flit of eight beats.
  function automatic void rx_short_flit(logic fec);
    if (!armed) return;
    if (fec) count[CNT_RX_FEC]++;
    else count[CNT_RX_CRC]++;
  endfunction

  function automatic void rx_cell(flit_t f);
    ctrl_cell_t c;
    int d;
    c = read_cell(f);
    if (trace) usakos_llr_tb.note({"pcs_rx cell: ", cell_text(c)});
    count[CNT_RX_CTRL]++;
    rx_good_cells++;
    if (log_replays) rx_cell_log_cycle.push_back(now);
    if (window_on && dut_up) window_rx_flits++;

    // follow the link state with the epoch rules
    if (dut_up && c.init) begin
      peer_start_cycle = now;
      if (c.epoch != mirror_peer_epoch) begin
        dut_up = 1'b0;
        dut_peer_seen = 1'b1;
        mirror_peer_epoch = c.epoch;
        count[CNT_LINK_RESTART]++;
        restarts_seen++;
        rx_clear();
      end
      return;
    end
    if (!dut_up) begin
      if (c.init && c.init_ack && cfg_enable && dut_epoch_known && c.echo != dut_epoch) stale_start_cells++;
      if (c.init && cfg_enable) begin
        dut_peer_seen = 1'b1;
        mirror_peer_epoch = c.epoch;
      end
      if (c.init_ack && dut_peer_seen && cfg_enable && c.epoch == mirror_peer_epoch && (c.echo == dut_epoch || !dut_epoch_known)) begin
        dut_up = 1'b1;
        rx_selective = cfg_selective;
        rx_clear();
        for (int v = 0; v < NUM_VC; v++) credit_base[v] = credit_init[v];
        if (c.ack_seq != 0 || c.nak_count != 0 || c.credits != '0) fail("pcs_rx: the cell that brings the slice up carries state, bench error");
      end
      return;
    end
    if (c.epoch != mirror_peer_epoch) return;

    // apply the ACK, NAK and credits as the transmitter must
    d = seq_diff(c.ack_seq, peer_ack);
    if (d > 0 && d <= seq_diff(next_fresh, peer_ack)) peer_ack = c.ack_seq;
    for (int v = 0; v < NUM_VC; v++) begin
      gain[v] += (c.credits[v] - last_rx_credit[v]) & 8'hFF;
      last_rx_credit[v] = c.credits[v];
    end
    if (c.nak_count != 0 && nak_accepted(c) == 2) nak_received_unsure++;
    if (c.nak_count != 0 && nak_accepted(c) == 1) begin
      count[CNT_NAK_RECEIVED]++;
      rx_naks_applied++;
      nak_arrived(c);
    end
  endfunction

  // a NAK counts only if every number it names is outstanding
  // Up to two flits issued but not yet at the pins may count as sent in the
  // slice, so a NAK that names them is neither sure nor excluded.
  function automatic int nak_accepted(ctrl_cell_t c);
    int outstanding;
    int first;
    int last;
    int verdict;
    outstanding = seq_diff(next_fresh, peer_ack);
    verdict = 1;
    for (int k = 0; k < c.nak_count && k < 4; k++) begin
      first = seq_diff(c.ranges[k].first, peer_ack);
      last = seq_diff(c.ranges[k].last, peer_ack);
      if (first > last || last >= outstanding + 2) return 0;
      if (last >= outstanding) verdict = 2;
    end
    return verdict;
  endfunction

  // start a NAK-to-replay measurement when nothing else is pending
  function automatic void nak_arrived(ctrl_cell_t c);
    logic [9:0] target;
    target = c.ranges[0].first;
    if (nak_pending) return;
    if (nak_seen[target]) return;
    nak_seen[target] = 1'b1;
    if (seq_diff(next_fresh, target) < 1 || seq_diff(next_fresh, target) > WINDOW) return;
    if (now - last_replay_cycle < 24 || !tx_grid_known) return;
    nak_pending = 1'b1;
    nak_pending_cycle = now;
    nak_pending_phase = (now - tx_grid + 16) % 8;
    nak_pending_target = target;
    ctrl_since_nak = 0;
  endfunction

  function automatic void rx_data(flit_t f);
    logic [9:0] s;
    int d;
    s = flit_seq(f);
    if (!dut_up) return;
    if (store_watch) begin
      arrival_tag.push_back(int'(flit_tag(f)));
      arrival_seq.push_back(int'(s));
      for (int b = 0; b < 8; b++) arrival_beat_cycle.push_back(usakos_llr_tb.u_channel.out_beat_cycle[b]);
    end
    last_rx_data_cycle = now;

    // count every good flit for the coalescing trigger when some may have been dropped
    if (drops_possible) accepted_cycles.push_back(now);
    if (trace) usakos_llr_tb.note($sformatf("pcs_rx data flit %0d", s));
    if (!rx_selective) begin
      if (s == rx_expected) begin
        rx_expected = s + 1;
        rx_map[s] = 1'b1;
        rx_map[s - 10'd512] = 1'b0;
        rx_time[s] = now;
        if (window_on) window_rx_flits++;
        coalesce_check();
      end
      else count[CNT_RX_SEQ]++;
      return;
    end
    // a good flit beyond the highest one received opens a range and counts as a sequence error
    d = seq_diff(s, rx_expected);
    if (d < WINDOW && !rx_map[s]) begin
      if (d > seq_diff(rx_limit, rx_expected)) count[CNT_RX_SEQ]++;
      if (d >= seq_diff(rx_limit, rx_expected)) rx_limit = s + 1;
      rx_map[s] = 1'b1;
      rx_time[s] = now;
      if (window_on) window_rx_flits++;
      coalesce_check();
      while (rx_map[rx_expected]) begin
        rx_map[rx_expected - 10'd512] = 1'b0;
        rx_expected = rx_expected + 1;
      end
    end
    else count[CNT_RX_SEQ]++;
  endfunction

  // start recording arrivals and departures for the store check
  function automatic void store_watch_begin();
    arrival_tag.delete();
    arrival_seq.delete();
    arrival_beat_cycle.delete();
    departure_tag.delete();
    departure_part_cycle.delete();
    store_watch = 1'b1;
  endfunction

  // check every flit dropped for a full store against the place it reuses
  // The store keeps flits in places taken in turn by the flits that it keeps,
  // so a flit reuses the place of the third kept flit before it. Part m of
  // that place is surely free once the crossbar has taken ingress beat m, so
  // a flit dropped although every such beat was taken before its own link
  // beat 2m reached pcs_rx had a place. In selective mode the kept flits
  // leave in arrival order, so a flit that arrived before a kept one and
  // never left was dropped. Returns the number of flits dropped.
  function automatic int store_watch_end();
    int arrivals;
    logic kept [$];
    int kept_order [$];
    int last_kept;
    int dropped;
    int owner;
    int slack;
    logic free;
    logic duplicate;
    store_watch = 1'b0;
    arrivals = arrival_tag.size();
    for (int i = 0; i < arrivals; i++) kept.push_back(1'b0);

    // the kept arrival of a flit is its last one before it left
    for (int d = 0; d < departure_tag.size(); d++) begin
      int found;
      found = -1;
      for (int i = 0; i < arrivals; i++)
        if (arrival_tag[i] == departure_tag[d] && arrival_beat_cycle[8 * i + 7] < departure_part_cycle[4 * d]) found = i;
      if (found >= 0) kept[found] = 1'b1;
    end
    last_kept = -1;
    for (int i = 0; i < arrivals; i++) if (kept[i]) last_kept = i;

    dropped = 0;
    for (int i = 0; i < last_kept; i++) begin
      if (kept[i]) begin
        kept_order.push_back(i);
        continue;
      end
      duplicate = 1'b0;
      foreach (kept_order[j]) if (arrival_tag[kept_order[j]] == arrival_tag[i]) duplicate = 1'b1;
      if (duplicate) continue;
      dropped++;
      if (kept_order.size() < 3) continue;
      owner = kept_order[kept_order.size() - 3];
      free = 1'b1;
      slack = 1000;
      for (int m = 0; m < 4; m++) begin
        int taken;
        taken = -1;
        for (int d = 0; d < departure_tag.size(); d++)
          if (departure_tag[d] == arrival_tag[owner] && departure_part_cycle[4 * d] > arrival_beat_cycle[8 * owner + 7]) begin
            taken = departure_part_cycle[4 * d + m];
            break;
          end
        if (taken < 0 || taken > arrival_beat_cycle[8 * i + 2 * m]) free = 1'b0;
        else if (arrival_beat_cycle[8 * i + 2 * m] - taken < slack) slack = arrival_beat_cycle[8 * i + 2 * m] - taken;
      end
      if (free)
        fail($sformatf("store: flit %0d dropped for a full store, although the crossbar had taken every part of flit %0d, whose place it reuses, at least %0d cycles before flit %0d reached pcs_rx",
                       arrival_seq[i], arrival_seq[owner], slack, arrival_seq[i]));
    end
    return dropped;
  endfunction

  // a cell must follow every coalesce_count good flits, within the issue latency
  function automatic void coalesce_check();
    if (!drops_possible) accepted_cycles.push_back(now);
    rx_data_since_cell++;
    if (!drops_possible && !ack_check_off && rx_data_since_cell > cfg_coalesce + coalesce_slack)
      fail($sformatf("pcs_tx: no control cell after %0d good flits received, coalesce_count %0d", rx_data_since_cell, cfg_coalesce));
  endfunction

  // throughput window
  function automatic void window_begin();
    window_on = 1'b1;
    window_start = now;
    window_tx_flits = 0;
    window_tx_data = 0;
    window_rx_flits = 0;
  endfunction

  function automatic void window_end();
    window_on = 1'b0;
  endfunction

  // check the credit balance once everything has drained
  function automatic void check_credits_settled();
    for (int v = 0; v < NUM_VC; v++) begin
      if (granted[v] != credit_base[v] + gain[v])
        fail($sformatf("credits: VC %0d passed %0d credits to the crossbar, %0d loaded and %0d returned", v, granted[v], credit_base[v], gain[v]));
      if (!far_mode && gain[v] != ig_returned[v])
        fail($sformatf("credits: VC %0d gained %0d from the far end, the crossbar returned %0d", v, gain[v], ig_returned[v]));
    end
  endfunction

endmodule
