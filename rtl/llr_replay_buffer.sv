// Replay buffer

module llr_replay_buffer
  import llr_pkg::*;
(
  input  logic clk_link,
  input  logic clk_rb,
  input  logic gate_phase,
  input  logic rst_rb,
  input  logic scan_mode,
  input  logic scan_en,

  input  logic issue_valid,
  input  logic [1:0] issue_kind,
  input  logic [6:0] issue_index,
  input  logic [WORD_W-1:0] write_word,

  output wire [WORD_W-1:0] word,
  output logic [1:0] word_kind
);

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_FRESH = 2'd2;
  localparam int MACRO_W = 128;
  localparam int MACROS = WORD_W / MACRO_W;
  localparam int GROUP_W = 256;
  localparam int GROUPS = WORD_W / GROUP_W;

  logic rb_phase;
  logic slot_start;
  logic [1:0] slot_kind;
  logic [1:0] sram_kind;
  logic [1:0] read_kind;
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic data_load;
  logic macro_enable;
  wire [WORD_W-1:0] sram_data;
  logic [WORD_W-1:0] read_data;

  // start a slot at the clk_rb edge that ends rb phase 1
  assign slot_start = rb_phase;
  assign slot_kind = issue_valid ? issue_kind : KIND_IDLE;

  always_ff @(posedge clk_rb) begin
    if (rst_rb) begin
      rb_phase <= 1'b0;
      sram_kind <= KIND_IDLE;
      read_kind <= KIND_IDLE;
      word_kind <= KIND_IDLE;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      rb_phase <= ~rb_phase;
      read_kind <= sram_kind;
      word_kind <= read_kind;
      if (slot_start) begin
        sram_kind <= slot_kind;
        sram_enable <= slot_kind[1];
        sram_write <= slot_kind == KIND_FRESH;
      end
    end
  end

  // address word 0 of the slot, then word 1
  always_ff @(posedge clk_rb) begin
    if (slot_start) begin
      sram_address <= {issue_index, 1'b0};
    end else begin
      sram_address[0] <= 1'b1;
    end
  end

  assign data_load = slot_start ? slot_kind == KIND_FRESH : sram_write;

  // hold the scan-shifted enable away from the macros
  assign macro_enable = sram_enable & ~scan_mode;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    llr_sram_256x128 u_sram (
      .clk(clk_rb),
      .chip_enable(macro_enable),
      .write_enable(sram_write),
      .address(sram_address),
      .write_data(sram_data[macro*MACRO_W +: MACRO_W]),
      .read_data(read_data[macro*MACRO_W +: MACRO_W])
    );
  end

  // Register the write data, then hold a fresh word for one more clk_rb
  // cycle. The macro gives no read data for a written word, so the held copy
  // reaches the word register in step with read data of a replay slot.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic data_clk;
    logic hold_clk;
    logic word_clk;
    logic [GROUP_W-1:0] data_q;
    logic [GROUP_W-1:0] hold_q;
    logic [GROUP_W-1:0] word_q;

    llr_div_gate #(
      .RATIO(4)
    ) u_data_gate (
      .clk(clk_link),
      .phase(gate_phase),
      .enable(data_load),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    llr_div_gate #(
      .RATIO(4)
    ) u_hold_gate (
      .clk(clk_link),
      .phase(gate_phase),
      .enable(sram_write),
      .test_enable(scan_en),
      .gated_clk(hold_clk)
    );

    llr_div_gate #(
      .RATIO(4)
    ) u_word_gate (
      .clk(clk_link),
      .phase(gate_phase),
      .enable(read_kind[1]),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= write_word[group*GROUP_W +: GROUP_W];
    end

    always_ff @(posedge hold_clk) begin
      hold_q <= data_q;
    end

    // take read data in a replay slot and the held write data in a fresh slot
    always_ff @(posedge word_clk) begin
      word_q <= read_kind[0] ? read_data[group*GROUP_W +: GROUP_W] : hold_q;
    end

    assign sram_data[group*GROUP_W +: GROUP_W] = data_q;
    assign word[group*GROUP_W +: GROUP_W] = word_q;
  end

endmodule
