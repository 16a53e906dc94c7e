// Egress port

module llr_eg_port
  import llr_pkg::*;
(
  input  logic clk_link,
  input  logic clk_sw,
  input  logic gate_phase,
  input  logic rst_sw,
  input  logic rst_sw_next,
  input  logic scan_en,
  input  logic link_up,

  input  logic xb_eg_valid,
  input  logic xb_eg_last,
  input  logic [VC_W-1:0] xb_eg_vc,
  input  logic [XB_W-1:0] xb_eg_data,
  output logic xb_eg_ready,
  output logic xb_eg_credit_valid,
  output logic [VC_W-1:0] xb_eg_credit_vc,
  output logic xb_eg_link_up,

  input  logic credit_return_valid,
  input  logic [VC_W-1:0] credit_return_vc,

  output logic beat_valid,
  output logic [VC_W-1:0] beat_vc,
  output logic [XB_W-1:0] beat_data,
  input  logic beat_ready,

  output logic eg_format_error
);

  localparam int GROUP_W = 256;
  localparam int GROUPS = XB_W / GROUP_W;
  localparam int LAST_BEAT = FLIT_W / XB_W - 1;
  localparam int TAIL_LSB = CRC_LSB - LAST_BEAT * XB_W;

  logic link_up_sw;
  logic transfer;
  logic take;
  logic main_load;
  logic skid_load;
  logic main_valid;
  logic main_last;
  logic [VC_W-1:0] main_vc;
  wire [XB_W-1:0] main_data;
  logic skid_valid;
  logic skid_last;
  logic [VC_W-1:0] skid_vc;
  logic main_valid_next;
  logic skid_valid_next;
  logic [1:0] beat_index;
  logic error_seen;
  logic field_error;

  // sample the link state, one clk_sw stage ahead of the pins
  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      link_up_sw <= 1'b0;
    end else begin
      link_up_sw <= link_up;
    end
  end

  // move beats between pins, main and skid registers
  assign transfer = xb_eg_valid & xb_eg_ready;
  assign take = main_valid & beat_ready;
  assign main_load = ~main_valid | take;
  assign skid_load = ~main_load & ~skid_valid;

  always_comb begin
    if (main_load) begin
      main_valid_next = skid_valid | transfer;
      skid_valid_next = 1'b0;
    end else begin
      main_valid_next = 1'b1;
      skid_valid_next = skid_valid | transfer;
    end
  end

  always_ff @(posedge clk_sw) begin
    if (rst_sw || !link_up_sw) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk_sw) begin
    if (main_load) begin
      main_last <= skid_valid ? skid_last : xb_eg_last;
      main_vc <= skid_valid ? skid_vc : xb_eg_vc;
    end
    if (skid_load) begin
      skid_last <= xb_eg_last;
      skid_vc <= xb_eg_vc;
    end
  end

  // hold the beat data in gated 256-bit groups
  for (genvar group = 0; group < GROUPS; group++) begin : g_data
    logic main_clk;
    logic skid_clk;
    logic [GROUP_W-1:0] main_q;
    logic [GROUP_W-1:0] skid_q;

    llr_div_gate #(
      .RATIO(2)
    ) u_main_gate (
      .clk(clk_link),
      .phase(gate_phase),
      .enable(main_load),
      .test_enable(scan_en),
      .gated_clk(main_clk)
    );

    llr_div_gate #(
      .RATIO(2)
    ) u_skid_gate (
      .clk(clk_link),
      .phase(gate_phase),
      .enable(skid_load),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge main_clk) begin
      main_q <= skid_valid ? skid_q : xb_eg_data[group*GROUP_W +: GROUP_W];
    end

    always_ff @(posedge skid_clk) begin
      skid_q <= xb_eg_data[group*GROUP_W +: GROUP_W];
    end

    assign main_data[group*GROUP_W +: GROUP_W] = main_q;
  end

  assign beat_valid = main_valid;
  assign beat_vc = main_vc;
  assign beat_data = main_data;

  // Check link fields and framing as each beat leaves. A non-zero field is
  // counted but passed on, because the builder writes the header and the link
  // transmit writes the CRC over those bits.
  always_comb begin
    field_error = main_last != (beat_index == 2'(LAST_BEAT));
    if (beat_index == 2'd0 && main_data[15:0] != '0) begin
      field_error = 1'b1;
    end
    if (beat_index == 2'(LAST_BEAT) && main_data[XB_W-1:TAIL_LSB] != '0) begin
      field_error = 1'b1;
    end
  end

  always_ff @(posedge clk_sw) begin
    if (rst_sw || !link_up_sw) begin
      beat_index <= 2'd0;
      error_seen <= 1'b0;
      eg_format_error <= 1'b0;
    end else begin
      eg_format_error <= 1'b0;
      if (take) begin
        beat_index <= beat_index + 2'd1;
        if (beat_index == 2'(LAST_BEAT)) begin
          eg_format_error <= error_seen | field_error;
          error_seen <= 1'b0;
        end else begin
          error_seen <= error_seen | field_error;
        end
      end
    end
  end

  // Drive the handshake, credit and link outputs from flops. They clear on
  // the clk_sw edge that registers rst_sw, from the hold that feeds it, so
  // that the crossbar never completes a transfer with a domain in reset.
  always_ff @(posedge clk_sw) begin
    if (rst_sw || rst_sw_next) begin
      xb_eg_ready <= 1'b0;
      xb_eg_link_up <= 1'b0;
      xb_eg_credit_valid <= 1'b0;
      xb_eg_credit_vc <= '0;
    end else begin
      xb_eg_ready <= link_up_sw & ~skid_valid_next;
      xb_eg_link_up <= link_up_sw;
      xb_eg_credit_valid <= link_up_sw & credit_return_valid;
      xb_eg_credit_vc <= credit_return_vc;
    end
  end

endmodule
