// APB registers

module llr_apb_regs
  import llr_pkg::*;
(
  input  logic pclk,
  input  logic presetn,
  input  logic scan_mode,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  // no writable field lies above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic apb_irq,

  input  logic clk_sw,
  input  logic rst_sw,
  input  logic link_in_reset,
  input  logic link_up,
  input  logic link_up_sw,
  input  logic peer_seen,
  input  logic phase_error,
  input  logic replay_active,
  input  events_t events,
  output cfg_t cfg
);

  localparam logic [31:0] ID_VALUE = 32'h4C4C_5201;
  localparam int COUNTERS = 14;

  // link register index, byte address 0x100 + 4 * index
  localparam logic [5:0] INDEX_CTRL = 6'd0;
  localparam logic [5:0] INDEX_ACK_TIMER = 6'd1;
  localparam logic [5:0] INDEX_NAK_TIMER = 6'd2;
  localparam logic [5:0] INDEX_REPLAY_TIMEOUT = 6'd3;
  localparam logic [5:0] INDEX_REFRESH_TIMER = 6'd4;
  localparam logic [5:0] INDEX_CREDIT_INIT = 6'd8;
  localparam logic [5:0] INDEX_LINK_STATUS = 6'd16;
  localparam logic [5:0] INDEX_IRQ_STATUS = 6'd17;
  localparam logic [5:0] INDEX_IRQ_ENABLE = 6'd18;
  localparam logic [5:0] INDEX_COUNTER = 6'd32;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT_IDLE,
    ACCESS_WAIT_ACK
  } access_state_t;

  // APB side, pclk

  logic presetn_sync;
  logic apb_reset;
  logic [2:0] status_sync;
  logic link_in_reset_p;
  logic ack_p;
  access_state_t access_state;
  logic setup;
  logic aligned;
  logic local_id;
  logic local_status;
  logic link_access;
  logic [5:0] access_index;
  logic request;
  logic [5:0] request_index;
  logic [15:0] request_wdata;
  logic request_write;

  // link side, clk_sw

  logic request_sw;
  logic armed;
  logic ack;
  logic serve;
  logic write_strobe;
  logic [31:0] link_rdata;
  logic [31:0] read_value;
  logic peer_seen_sw;
  logic phase_error_sw;
  logic phase_error_seen;
  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:0] irq_set;
  logic irq_pending;
  logic [COUNTERS-1:0][1:0] event_count;
  logic [COUNTERS-1:0][1:0] event_count_q;
  logic [31:0] counter [COUNTERS];
  logic ctrl_enable;
  logic ctrl_selective;
  logic [3:0] coalesce_count;
  logic [TIMER_W-1:0] ack_timer;
  logic [TIMER_W-1:0] nak_timer;
  logic [TIMER_W-1:0] replay_timeout;
  logic [TIMER_W-1:0] refresh_timer;
  logic [CREDIT_W-1:0] credit_init [NUM_VC];
  logic [NUM_VC-1:0][CREDIT_W-1:0] credit_bus;

  // synchronize presetn, bypassed in scan mode
  llr_reset_sync u_preset_sync (
    .clk(pclk),
    .reset_n(presetn),
    .sync_reset_n(presetn_sync)
  );

  assign apb_reset = scan_mode ? ~presetn : ~presetn_sync;

  // synchronize link status and the acknowledge to pclk
  llr_sync #(.WIDTH(3)) u_status_sync (
    .clk(pclk),
    .d({phase_error, link_up, link_in_reset}),
    .q(status_sync)
  );

  assign link_in_reset_p = status_sync[0];

  llr_sync u_ack_sync (
    .clk(pclk),
    .d(ack),
    .q(ack_p)
  );

  llr_sync u_irq_sync (
    .clk(pclk),
    .d(irq_pending),
    .q(apb_irq)
  );

  // Decode the setup phase. An access whose setup phase fell inside the
  // presetn synchronizer's release is taken from its access phase instead;
  // apb_pready still high marks an access that has just ended.
  assign setup = apb_psel & (~apb_penable | ~apb_pready) & (access_state == ACCESS_IDLE);
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign local_id = aligned && apb_paddr[11:2] == 10'd0;
  assign local_status = aligned && apb_paddr[11:2] == 10'd1;
  assign access_index = apb_paddr[7:2];

  // Serve ID and STATUS on the edge that the synchronizer still holds, when
  // their setup phase came on the edge before. The master shares presetn, so
  // a setup phase seen in that window follows the release. The setup flop
  // takes no reset and is low one edge after psel falls.
  logic early_setup;
  logic early_local;

  assign early_local = apb_reset & early_setup & apb_psel & apb_penable & (local_id | local_status);

  always_ff @(posedge pclk) begin
    early_setup <= apb_reset & apb_psel & ~apb_penable;
  end

  always_comb begin
    link_access = 1'b0;
    if (aligned && apb_paddr[11:8] == 4'h1) begin
      link_access = access_index <= INDEX_REFRESH_TIMER
                 || (access_index >= INDEX_CREDIT_INIT && access_index < INDEX_CREDIT_INIT + 6'd8)
                 || (access_index >= INDEX_LINK_STATUS && access_index <= INDEX_IRQ_ENABLE)
                 || (access_index >= INDEX_COUNTER && access_index < INDEX_COUNTER + 6'(COUNTERS));
    end
  end

  // Run each APB access. A link access raises the request only with the
  // acknowledge low, holds the address and data while the request is up,
  // and ends with an error once the link is seen in reset.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      access_state <= ACCESS_IDLE;
      request <= 1'b0;
      request_index <= '0;
      request_wdata <= '0;
      request_write <= 1'b0;
      apb_pready <= early_local;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (early_local && !apb_pwrite) begin
        apb_prdata <= local_id ? ID_VALUE : {29'd0, status_sync};
      end
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (setup) begin
            apb_prdata <= '0;
            if (local_id) begin
              apb_pready <= 1'b1;
              apb_prdata <= apb_pwrite ? '0 : ID_VALUE;
            end else if (local_status) begin
              apb_pready <= 1'b1;
              apb_prdata <= apb_pwrite ? '0 : {29'd0, status_sync};
            end else if (!link_access || link_in_reset_p) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              request_index <= access_index;
              request_wdata <= apb_pwdata[15:0];
              request_write <= apb_pwrite;
              if (ack_p) begin
                access_state <= ACCESS_WAIT_IDLE;
              end else begin
                request <= 1'b1;
                access_state <= ACCESS_WAIT_ACK;
              end
            end
          end
        end

        ACCESS_WAIT_IDLE: begin
          if (link_in_reset_p) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            access_state <= ACCESS_IDLE;
          end else if (!ack_p) begin
            request <= 1'b1;
            access_state <= ACCESS_WAIT_ACK;
          end
        end

        ACCESS_WAIT_ACK: begin
          if (link_in_reset_p) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            access_state <= ACCESS_IDLE;
          end else if (ack_p) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_prdata <= request_write ? '0 : link_rdata;
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // synchronize the request to clk_sw
  llr_sync u_request_sync (
    .clk(clk_sw),
    .d(request),
    .q(request_sw)
  );

  // Serve a request only after the request has been seen low since the
  // last rst_n. A request raised before or during the reset is then never
  // served, because the APB side ends it with an error instead.
  assign serve = request_sw & ~ack & armed;
  assign write_strobe = serve & request_write;

  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!request_sw) begin
        armed <= 1'b1;
      end
      if (serve) begin
        ack <= 1'b1;
      end else if (!request_sw) begin
        ack <= 1'b0;
      end
    end
  end

  // write the configuration registers
  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      ctrl_enable <= 1'b0;
      ctrl_selective <= 1'b0;
      coalesce_count <= 4'd8;
      ack_timer <= 16'd64;
      nak_timer <= 16'd256;
      replay_timeout <= 16'd1024;
      refresh_timer <= 16'd1024;
      irq_enable <= '0;
    end else if (write_strobe) begin
      case (request_index)
        INDEX_CTRL: begin
          ctrl_enable <= request_wdata[0];
          ctrl_selective <= request_wdata[1];
          coalesce_count <= request_wdata[7:4];
        end
        INDEX_ACK_TIMER: ack_timer <= request_wdata;
        INDEX_NAK_TIMER: nak_timer <= request_wdata;
        INDEX_REPLAY_TIMEOUT: replay_timeout <= request_wdata;
        INDEX_REFRESH_TIMER: refresh_timer <= request_wdata;
        INDEX_IRQ_ENABLE: irq_enable <= request_wdata[4:0];
        default: begin
        end
      endcase
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_credit
    always_ff @(posedge clk_sw) begin
      if (rst_sw) begin
        credit_init[v] <= '0;
      end else if (write_strobe && request_index == INDEX_CREDIT_INIT + 6'(v)) begin
        credit_init[v] <= request_wdata[CREDIT_W-1:0];
      end
    end

    assign credit_bus[v] = credit_init[v];
  end

  // pack the configuration in field order
  assign cfg = {ctrl_enable, ctrl_selective, coalesce_count, ack_timer, nak_timer,
                replay_timeout, refresh_timer, credit_bus};

  // take the status levels into clk_sw
  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      peer_seen_sw <= 1'b0;
      phase_error_sw <= 1'b0;
      phase_error_seen <= 1'b0;
    end else begin
      peer_seen_sw <= peer_seen;
      phase_error_sw <= phase_error;
      phase_error_seen <= phase_error_sw;
    end
  end

  // Set interrupt bits on their events and clear them by writing ones. A
  // set in the same cycle as its clear wins, so no event is lost.
  assign irq_set = {events.eg_format_error, events.rx_drop, phase_error_sw & ~phase_error_seen,
                    events.replay_timeout, events.link_restart};

  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      irq_status <= '0;
      irq_pending <= 1'b0;
    end else begin
      if (write_strobe && request_index == INDEX_IRQ_STATUS) begin
        irq_status <= (irq_status & ~request_wdata[4:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq_pending <= |(irq_status & irq_enable);
    end
  end

  // count events in register order
  assign event_count = {{1'b0, events.link_restart}, {1'b0, events.eg_format_error},
                        {1'b0, events.replay_timeout}, {1'b0, events.nak_received},
                        {1'b0, events.nak_sent}, {1'b0, events.rx_drop},
                        {1'b0, events.rx_seq_error}, events.rx_fec_error, events.rx_crc_error,
                        {1'b0, events.rx_ctrl_cell}, {1'b0, events.rx_data_flit},
                        {1'b0, events.tx_ctrl_cell}, {1'b0, events.tx_replay_flit},
                        {1'b0, events.tx_data_flit}};

  // Register the counts before the adders. The events come from clk_link
  // registers, and the crossing leaves one clk_link cycle, which the 2-bit
  // add with saturation behind the hold delay cells did not meet in r17.
  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      event_count_q <= '0;
    end else begin
      event_count_q <= event_count;
    end
  end

  // Clear a counter on any write to it. The write wins over an increment in
  // the same cycle, which is lost.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [32:0] sum;

    assign sum = {1'b0, counter[i]} + 33'(event_count_q[i]);

    always_ff @(posedge clk_sw) begin
      if (rst_sw) begin
        counter[i] <= '0;
      end else if (write_strobe && request_index == INDEX_COUNTER + 6'(i)) begin
        counter[i] <= '0;
      end else if (event_count_q[i] != 2'd0) begin
        counter[i] <= sum[31:0] | {32{sum[32]}};
      end
    end
  end

  // select the read value
  always_comb begin
    read_value = '0;
    case (request_index)
      INDEX_CTRL: read_value = {24'd0, coalesce_count, 2'd0, ctrl_selective, ctrl_enable};
      INDEX_ACK_TIMER: read_value = {16'd0, ack_timer};
      INDEX_NAK_TIMER: read_value = {16'd0, nak_timer};
      INDEX_REPLAY_TIMEOUT: read_value = {16'd0, replay_timeout};
      INDEX_REFRESH_TIMER: read_value = {16'd0, refresh_timer};
      INDEX_LINK_STATUS: read_value = {28'd0, replay_active, phase_error_sw, peer_seen_sw, link_up_sw};
      INDEX_IRQ_STATUS: read_value = {27'd0, irq_status};
      INDEX_IRQ_ENABLE: read_value = {27'd0, irq_enable};
      default: begin
        if (request_index[5:3] == INDEX_CREDIT_INIT[5:3]) begin
          read_value = {24'd0, credit_init[request_index[2:0]]};
        end else if (request_index[5] && request_index[4:0] < 5'(COUNTERS)) begin
          read_value = counter[request_index[3:0]];
        end
      end
    endcase
  end

  // Hold the read data while the acknowledge is up, and through rst_n. The
  // APB side can still see a served read's acknowledge after rst_n has
  // begun, and then takes this value.
  always_ff @(posedge clk_sw) begin
    if (serve) begin
      link_rdata <= read_value;
    end
  end

endmodule
