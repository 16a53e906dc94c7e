// Clock divider and reset sequencer

module llr_clock_reset (
  input  logic clk_link,
  input  logic clk_sw_phase,
  input  logic rst_n,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  // east handshake outputs, idle when left open
  input  logic [3:0] east_handshake = '0,
  output logic clk_link_g,
  output logic clk_sw,
  output logic clk_rb,
  output logic pclk_g,
  output logic rst_link,
  output logic rst_sw,
  output logic rst_rb,
  output logic link_sw_end,
  output logic link_rb_end,
  output logic link_in_reset,
  output logic phase_error
);

  // Request length, in clk_link cycles, for which the divider keeps running
  // (five clk_rb edges, the first registering rst_rb), and after which it is
  // forced to its stopped state.
  localparam int RUN_CYCLES = 20;
  localparam int STOP_CYCLES = 24;

  logic rst_n_sync;
  logic reset_request;
  logic phase_mark;
  logic [STOP_CYCLES-1:0] request_age;
  logic entry_clocked;
  logic [3:0] east_seen;
  logic divider_enable;
  logic divider_clear;
  logic [1:0] count;
  logic running;
  logic [1:0] count_next;
  logic running_next;
  logic sw_end_next;
  logic rb_end_next;
  logic sw_divided;
  logic rb_divided;
  logic reset_hold;
  logic [2:0] restart_edges;
  logic rst_link_q;
  logic rst_sw_q;
  logic rst_rb_q;

  // scan bypass muxes
  llr_clock_mux u_link_mux (
    .func_clk(clk_link),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .mux_clk(clk_link_g)
  );

  llr_clock_mux u_sw_mux (
    .func_clk(sw_divided),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .mux_clk(clk_sw)
  );

  llr_clock_mux u_rb_mux (
    .func_clk(rb_divided),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .mux_clk(clk_rb)
  );

  llr_clock_mux u_pclk_mux (
    .func_clk(pclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .mux_clk(pclk_g)
  );

  // Sample rst_n without an asynchronous assert. clk_link runs through every
  // reset, and the sequencer must clock the domain resets in anyway.
  llr_sync u_rst_sync (
    .clk(clk_link_g),
    .d(rst_n),
    .q(rst_n_sync)
  );

  assign reset_request = ~rst_n_sync;

  // Register the phase mark at the pin, beside the divider. It is cleared
  // in scan mode, so that a mark left over from shift cannot start the
  // divider at scan exit.
  always_ff @(posedge clk_link or posedge scan_mode) begin
    if (scan_mode) begin
      phase_mark <= 1'b0;
    end else begin
      phase_mark <= clk_sw_phase;
    end
  end

  // Age the request as a shift of ones, so that the stop point is reached
  // from any power-up state, in simulation as in silicon.
  always_ff @(posedge clk_link_g) begin
    if (reset_request) begin
      request_age <= {request_age[STOP_CYCLES-2:0], 1'b1};
    end else begin
      request_age <= '0;
    end
  end

  // Stop only once both divided domain resets have been clocked in and the
  // east handshake outputs are seen idle. After power-up the age and the
  // domain reset flops can all claim a finished entry that no divided edge
  // has clocked, and the east outputs would then hold their power-up values
  // through the whole reset, which the crossbar takes as transfers.
  always_ff @(posedge clk_link_g) begin
    east_seen <= east_handshake;
  end

  assign entry_clocked = rst_sw_q & rst_rb_q & ~|east_seen;
  assign divider_enable = ~(reset_request & request_age[RUN_CYCLES-1] & entry_clocked);
  assign divider_clear = reset_request & request_age[STOP_CYCLES-1] & entry_clocked;

  // Step the divider, stopping only from count 2 to 3 so that no divided
  // clock is cut short. A stopped divider starts on the phase mark, so its
  // first step from 3 to 0 falls on the crossbar's clock edge.
  always_comb begin
    count_next = 2'd3;
    running_next = 1'b0;
    if (divider_clear) begin
      count_next = 2'd3;
      running_next = 1'b0;
    end else if (running) begin
      count_next = count + 2'd1;
      running_next = ~(count == 2'd2 && !divider_enable);
    end else begin
      count_next = 2'd3;
      running_next = divider_enable & phase_mark;
    end
  end

  // Hold the divider at 3 asynchronously in scan mode. Shift can stop
  // clk_link at any level, and a count other than 3 at scan exit would
  // send a lone clk_rb edge or a runt pulse through the muxes.
  always_ff @(posedge clk_link or posedge scan_mode) begin
    if (scan_mode) begin
      count <= 2'd3;
      running <= 1'b0;
    end else begin
      count <= count_next;
      running <= running_next;
    end
  end

  // Keep the clock levels in their own flops, set with blocking assignments.
  // A simulator then raises the divided clocks in the same step as clk_link,
  // ahead of the nonblocking updates of clk_link flops, as the balanced
  // trees do in silicon. Each level always equals its inverted count bit.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk_link or posedge scan_mode) begin
    if (scan_mode) begin
      sw_divided = 1'b0;
      rb_divided = 1'b0;
    end else begin
      sw_divided = ~count_next[0];
      rb_divided = ~count_next[1];
    end
  end
  /* verilator lint_on BLKSEQ */

  // flag the cycles before divided edges
  assign sw_end_next = running_next & count_next[0];
  assign rb_end_next = running_next & (count_next == 2'd3);

  always_ff @(posedge clk_link_g) begin
    link_sw_end <= sw_end_next;
    link_rb_end <= rb_end_next;
  end

  // check the running divider against the phase mark
  always_ff @(posedge clk_link_g) begin
    if (reset_request) begin
      phase_error <= 1'b0;
    end else if (running && (phase_mark == count[0])) begin
      phase_error <= 1'b1;
    end
  end

  // Hold the domain resets from the request until the restarted divider
  // reaches its fifth clk_rb edge. The hold drops one clk_link cycle
  // before that edge, so all three domain registers take it together.
  always_ff @(posedge clk_link_g) begin
    if (reset_request) begin
      reset_hold <= 1'b1;
      restart_edges <= '0;
    end else if (reset_hold) begin
      if (link_rb_end) begin
        restart_edges <= restart_edges + 3'd1;
      end
      if (restart_edges == 3'd4 && rb_end_next) begin
        reset_hold <= 1'b0;
      end
    end
  end

  // register each domain reset in its own domain
  always_ff @(posedge clk_link_g) begin
    rst_link_q <= reset_request | reset_hold;
  end

  always_ff @(posedge clk_sw) begin
    rst_sw_q <= reset_hold;
  end

  always_ff @(posedge clk_rb) begin
    rst_rb_q <= reset_hold;
  end

  assign link_in_reset = rst_link_q;

  // bypass the sequencer in scan mode
  assign rst_link = scan_mode ? ~rst_n : rst_link_q;
  assign rst_sw = scan_mode ? ~rst_n : rst_sw_q;
  assign rst_rb = scan_mode ? ~rst_n : rst_rb_q;

endmodule
