// Clock divider and reset sequencer

module llr_clock_reset #(
  parameter int SW_COPIES = 3,
  parameter int RB_COPIES = 1
) (
  input  logic clk_link,
  input  logic clk_sw_phase,
  input  logic rst_n,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  // east handshake outputs, idle when left open
  input  logic [3:0] east_handshake = '0,
  output logic clk_link_g,
  output logic clk_sw,
  output logic clk_rb,
  output logic [SW_COPIES-1:0] sw_phase,
  output logic [RB_COPIES-1:0] rb_phase,
  output logic pclk_g,
  output logic rst_link,
  output logic rst_sw,
  output logic rst_sw_next,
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
  logic [SW_COPIES:0] sw_phase_q;
  logic [RB_COPIES:0] rb_phase_q;
  logic [SW_COPIES:0] sw_gate_phase;
  logic [RB_COPIES:0] rb_gate_phase;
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

  // Register the phase mark beside the divider. It is cleared in scan mode,
  // so that a mark left over from shift cannot start the divider at scan
  // exit.
  always_ff @(posedge clk_link_g or posedge scan_mode) begin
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
  // leave the phase terms out of step with the crossbar.
  always_ff @(posedge clk_link_g or posedge scan_mode) begin
    if (scan_mode) begin
      count <= 2'd3;
      running <= 1'b0;
    end else begin
      count <= count_next;
      running <= running_next;
    end
  end

  // flag the cycles before divided edges
  assign sw_end_next = running_next & count_next[0];
  assign rb_end_next = running_next & (count_next == 2'd3);

  always_ff @(posedge clk_link_g) begin
    link_sw_end <= sw_end_next;
    link_rb_end <= rb_end_next;
  end

  // Keep one phase register for the ungated divided registers and one for
  // each unit with gates of its own, so that no enable net spans the die.
  // Synthesis would merge them otherwise. They are cleared asynchronously
  // in scan mode like the divider, so that no chain data or value from
  // before shift opens a gate at scan exit.
  (* keep *)
  always_ff @(posedge clk_link_g or posedge scan_mode) begin
    if (scan_mode) begin
      sw_phase_q <= '0;
      rb_phase_q <= '0;
    end else begin
      sw_phase_q <= {(SW_COPIES + 1){sw_end_next}};
      rb_phase_q <= {(RB_COPIES + 1){rb_end_next}};
    end
  end

  // Open every divided gate in scan mode, so that capture and shift clock
  // all registers from scan_clk.
  assign sw_gate_phase = sw_phase_q | {(SW_COPIES + 1){scan_mode}};
  assign rb_gate_phase = rb_phase_q | {(RB_COPIES + 1){scan_mode}};
  assign sw_phase = sw_gate_phase[SW_COPIES:1];
  assign rb_phase = rb_gate_phase[RB_COPIES:1];

  // Check the phase spacing that the multicycles on the divided gate
  // enables rest on: the clk_sw term is never high on two clk_link edges in
  // a row, the clk_rb term never twice within four and never without the
  // clk_sw term. The check starts
  // four edges after rst_n or scan mode, once its history is known.
  // Simulation only.
  // pragma translate_off
  logic [3:0] phase_history;
  logic sw_phase_last;
  logic [2:0] rb_phase_last;

  always @(posedge clk_link_g or posedge scan_mode) begin
    if (!scan_mode && phase_history[3] === 1'b1) begin
      assert (!(sw_phase_q[0] === 1'b1 && sw_phase_last === 1'b1))
        else $error("clk_sw phase term high on consecutive clk_link edges");
      assert (!(rb_phase_q[0] === 1'b1 && |rb_phase_last === 1'b1))
        else $error("clk_rb phase term high twice within four clk_link edges");
      assert (!(rb_phase_q[0] === 1'b1 && sw_phase_q[0] !== 1'b1))
        else $error("clk_rb phase term high without the clk_sw term");
    end
    if (scan_mode || reset_request) begin
      phase_history <= '0;
    end else begin
      phase_history <= {phase_history[2:0], 1'b1};
    end
    sw_phase_last <= sw_phase_q[0];
    rb_phase_last <= {rb_phase_last[1:0], rb_phase_q[0]};
  end
  // pragma translate_on

  // gate clk_link down to the divided clocks
  llr_div_gate #(
    .RATIO(2)
  ) u_sw_gate (
    .clk(clk_link_g),
    .phase(sw_gate_phase[0]),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clk(clk_sw)
  );

  llr_div_gate #(
    .RATIO(4)
  ) u_rb_gate (
    .clk(clk_link_g),
    .phase(rb_gate_phase[0]),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clk(clk_rb)
  );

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
  assign rst_sw_next = scan_mode ? ~rst_n : reset_hold;
  assign rst_rb = scan_mode ? ~rst_n : rst_rb_q;

endmodule
