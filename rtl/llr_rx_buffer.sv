// Receive flit store and ingress port

module llr_rx_buffer
  import llr_pkg::*;
(
  input  logic clk_link,
  input  logic clk_sw,
  input  logic gate_phase,
  input  logic rst_link,
  input  logic rst_sw,
  input  logic rst_sw_next,
  input  logic link_sw_end,
  input  logic scan_en,

  input  logic beat_valid,
  input  logic [2:0] beat_index,
  input  logic beat_last,
  input  logic [LINK_W-1:0] beat_data,

  input  logic [VC_W-1:0] verdict_vc,
  input  logic deliver,
  output logic store_drop,

  input  logic link_up_sw,

  output logic xb_ig_valid,
  output logic xb_ig_last,
  output logic [VC_W-1:0] xb_ig_vc,
  output logic [XB_W-1:0] xb_ig_data,
  input  logic xb_ig_ready,

  input  logic xb_ig_credit_valid,
  input  logic [VC_W-1:0] xb_ig_credit_vc,

  output logic [NUM_VC-1:0][CREDIT_W-1:0] ig_credit_count,
  output events_t events
);

  localparam int SLOTS = 3;
  localparam int ENTRIES = 4;
  localparam int HEADER_W = 16;
  localparam int CRC_W = FLIT_W - CRC_LSB;

  // ring position of an entry, 0 to 23 over two laps of the three slots
  function automatic logic [4:0] ring_index(logic lap, logic [1:0] slot, logic [1:0] entry);
    return (lap ? 5'd12 : 5'd0) + {1'b0, slot, 2'b00} + {3'b000, entry};
  endfunction

  // read position seen from the link side
  logic read_lap_sw;
  logic [1:0] read_slot_sw;
  logic [1:0] read_entry_sw;
  logic read_lap_link;
  logic [1:0] read_slot_link;
  logic [1:0] read_entry_link;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      read_lap_link <= 1'b0;
      read_slot_link <= 2'd0;
      read_entry_link <= 2'd0;
    end else begin
      read_lap_link <= read_lap_sw;
      read_slot_link <= read_slot_sw;
      read_entry_link <= read_entry_sw;
    end
  end

  // writer
  // Only a kept flit moves the write place on, at its verdict, so a flit that
  // is dropped, short, bad or discarded leaves its place to the next one.
  // Beats 0 and 1 wait in the first and second beat registers and go into
  // part 0 with beat 2, by which time the flit before has its verdict.
  logic write_lap;
  logic [1:0] write_slot;
  logic data_flit;
  logic dropped;
  logic [1:0] entry;
  logic [4:0] target;
  logic [4:0] read_position;
  logic [5:0] distance;
  logic entry_free;
  logic start;
  logic data_type;
  logic check;
  logic drop_now;
  logic write_now;
  logic kept;
  logic [1:0] next_slot;
  logic next_lap;

  assign start = beat_valid && beat_index == 3'd0;
  assign data_type = beat_data[HDR_TYPE_LSB +: 2] == TYPE_DATA;
  assign entry = beat_index[2:1];

  always_comb begin
    next_lap = write_lap;
    next_slot = write_slot + 2'd1;
    if (write_slot == 2'd2) begin
      next_slot = 2'd0;
      next_lap = !write_lap;
    end
  end

  // check each part against the read position as its first beat arrives
  // Part 1 is checked for parts 0 and 1 together, since the reader frees
  // parts in order.
  assign target = ring_index(write_lap, write_slot, entry);
  assign read_position = ring_index(read_lap_link, read_slot_link, read_entry_link);
  assign distance = {1'b0, target} - {1'b0, read_position} + (target < read_position ? 6'd24 : 6'd0);
  assign entry_free = distance < 6'd12;

  assign check = beat_valid && data_flit && !dropped && entry != 2'd0 && !beat_index[0];
  assign drop_now = check && !entry_free;
  assign write_now = beat_valid && data_flit && !dropped && entry != 2'd0 && !drop_now;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      data_flit <= 1'b0;
      dropped <= 1'b0;
    end else if (start) begin
      data_flit <= data_type;
      dropped <= 1'b0;
    end else if (drop_now) begin
      dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      write_lap <= 1'b0;
      write_slot <= 2'd0;
    end else if (kept) begin
      write_lap <= next_lap;
      write_slot <= next_slot;
    end
  end

  // hold beats 0 and 1
  logic first_clock;
  logic second_clock;
  logic [LINK_W-1:HEADER_W] first_beat;
  logic [LINK_W-1:0] second_beat;

  llr_icg first_gate (
    .clk(clk_link),
    .enable(start && data_type),
    .test_enable(scan_en),
    .gated_clk(first_clock)
  );

  llr_icg second_gate (
    .clk(clk_link),
    .enable(beat_valid && beat_index == 3'd1 && data_flit),
    .test_enable(scan_en),
    .gated_clk(second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_beat <= beat_data[LINK_W-1:HEADER_W];
  end

  always_ff @(posedge second_clock) begin
    second_beat <= beat_data;
  end

  // store, written per 256-bit half and read per 512-bit entry
  // The banks load on any clk_link edge. The reader takes an entry only
  // after its verdict, and the writer reuses it only after the reader has
  // left it, so no bank changes on an edge at which clk_sw logic reads it.
  logic [XB_W-1:0] entry_word [SLOTS*ENTRIES];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic [1:0] write_half;
      logic [LINK_W-1:0] low_half;
      logic [LINK_W-1:0] high_half;

      for (genvar h = 0; h < 2; h++) begin : g_half
        if (e == 0) begin : g_held
          assign write_half[h] = write_now && write_slot == 2'(s) && beat_index == 3'd2;
        end else begin : g_direct
          assign write_half[h] = write_now && write_slot == 2'(s) && entry == 2'(e) && beat_index[0] == 1'(h);
        end
      end

      // header and CRC fields are never stored, so they leave as zero
      if (e == 0) begin : g_header
        logic bank_clock;
        logic [LINK_W-1:HEADER_W] bank;

        llr_icg bank_gate (
          .clk(clk_link),
          .enable(write_half[0]),
          .test_enable(scan_en),
          .gated_clk(bank_clock)
        );

        always_ff @(posedge bank_clock) begin
          bank <= first_beat;
        end

        assign low_half = {bank, {HEADER_W{1'b0}}};
      end else begin : g_low
        logic bank_clock;
        logic [LINK_W-1:0] bank;

        llr_icg bank_gate (
          .clk(clk_link),
          .enable(write_half[0]),
          .test_enable(scan_en),
          .gated_clk(bank_clock)
        );

        always_ff @(posedge bank_clock) begin
          bank <= beat_data;
        end

        assign low_half = bank;
      end

      if (e == ENTRIES - 1) begin : g_crc
        logic bank_clock;
        logic [LINK_W-CRC_W-1:0] bank;

        llr_icg bank_gate (
          .clk(clk_link),
          .enable(write_half[1]),
          .test_enable(scan_en),
          .gated_clk(bank_clock)
        );

        always_ff @(posedge bank_clock) begin
          bank <= beat_data[LINK_W-CRC_W-1:0];
        end

        assign high_half = {{CRC_W{1'b0}}, bank};
      end else begin : g_high
        logic bank_clock;
        logic [LINK_W-1:0] bank;

        llr_icg bank_gate (
          .clk(clk_link),
          .enable(write_half[1]),
          .test_enable(scan_en),
          .gated_clk(bank_clock)
        );

        always_ff @(posedge bank_clock) begin
          bank <= e == 0 ? second_beat : beat_data;
        end

        assign high_half = bank;
      end

      assign entry_word[s*ENTRIES + e] = {high_half, low_half};
    end
  end

  // close pipeline, aligned with the verdict two cycles after the last beat
  logic [1:0] pipe_whole;
  logic [1:0] pipe_dropped;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      pipe_whole <= '0;
      pipe_dropped <= '0;
    end else begin
      pipe_whole <= {pipe_whole[0], beat_last && data_flit && !dropped};
      pipe_dropped <= {pipe_dropped[0], beat_last && dropped};
    end
  end

  assign store_drop = pipe_dropped[1];
  assign kept = pipe_whole[1] && deliver;

  // slot descriptors, one toggle per kept flit
  // clk_sw logic reads them, so they load only on edges that are not clk_sw
  // edges; a flit kept in a link_sw_end cycle waits one cycle in the hold.
  logic hold_valid;
  logic [1:0] hold_slot;
  logic [VC_W-1:0] hold_vc;
  logic [SLOTS-1:0] verdict_toggle;
  logic [VC_W-1:0] slot_vc [SLOTS];

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= kept && link_sw_end;
    end
  end

  always_ff @(posedge clk_link) begin
    if (kept && link_sw_end) begin
      hold_slot <= write_slot;
      hold_vc <= verdict_vc;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_descriptor
    logic direct;
    logic held;

    assign direct = kept && !link_sw_end && write_slot == 2'(s);
    assign held = hold_valid && hold_slot == 2'(s);

    always_ff @(posedge clk_link) begin
      if (rst_link) begin
        verdict_toggle[s] <= 1'b0;
      end else if (direct || held) begin
        verdict_toggle[s] <= !verdict_toggle[s];
      end
    end

    always_ff @(posedge clk_link) begin
      if (direct || held) begin
        slot_vc[s] <= held ? hold_vc : verdict_vc;
      end
    end
  end

  // drops are counted by llr_ack_ctrl, which knows whether the flit was good
  assign events = '0;

  // descriptors seen from the clk_sw side
  logic [SLOTS-1:0] toggle_sw;
  logic [VC_W-1:0] vc_sw [SLOTS];

  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      toggle_sw <= '0;
    end else begin
      toggle_sw <= verdict_toggle;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_vc_sw
    always_ff @(posedge clk_sw) begin
      vc_sw[s] <= slot_vc[s];
    end
  end

  // reader
  logic [SLOTS-1:0] read_toggle;
  logic [VC_W-1:0] read_vc;
  logic skid_valid;
  logic available;
  logic active;
  logic push;
  logic advance;
  logic [VC_W-1:0] push_vc;
  logic push_last;
  logic [XB_W-1:0] push_data;

  assign available = toggle_sw[read_slot_sw] != read_toggle[read_slot_sw];
  assign active = read_entry_sw != 2'd0;
  assign push = link_up_sw && !skid_valid && (active || available);
  assign push_vc = active ? read_vc : vc_sw[read_slot_sw];
  assign push_last = read_entry_sw == 2'd3;
  assign push_data = entry_word[{read_slot_sw, read_entry_sw}];

  // leave a slot after its last beat, or when flushing
  assign advance = push && push_last || !link_up_sw && (active || available);

  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      read_lap_sw <= 1'b0;
      read_slot_sw <= 2'd0;
      read_entry_sw <= 2'd0;
      read_toggle <= '0;
    end else if (advance) begin
      read_entry_sw <= 2'd0;
      read_toggle[read_slot_sw] <= !read_toggle[read_slot_sw];
      if (read_slot_sw == 2'd2) begin
        read_slot_sw <= 2'd0;
        read_lap_sw <= !read_lap_sw;
      end else begin
        read_slot_sw <= read_slot_sw + 2'd1;
      end
    end else if (push) begin
      read_entry_sw <= read_entry_sw + 2'd1;
    end
  end

  always_ff @(posedge clk_sw) begin
    if (push && !active) begin
      read_vc <= vc_sw[read_slot_sw];
    end
  end

  // ingress skid and port registers
  // xb_ig_ready arrives late in the cycle, so it only reaches clock-gate
  // enables and the valid, last and VC flops.
  logic output_load;
  logic output_clock_low;
  logic output_clock_high;
  logic skid_clock;
  logic [VC_W-1:0] skid_vc;
  logic skid_last;
  logic [XB_W-1:0] skid_data;
  logic [XB_W/2-1:0] output_low;
  logic [XB_W/2-1:0] output_high;

  assign output_load = (xb_ig_ready || !xb_ig_valid) && (skid_valid || push);

  llr_div_gate #(
    .RATIO(2)
  ) output_gate_low (
    .clk(clk_link),
    .phase(gate_phase),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clock_low)
  );

  llr_div_gate #(
    .RATIO(2)
  ) output_gate_high (
    .clk(clk_link),
    .phase(gate_phase),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clock_high)
  );

  llr_div_gate #(
    .RATIO(2)
  ) skid_gate (
    .clk(clk_link),
    .phase(gate_phase),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_vc <= push_vc;
    skid_last <= push_last;
    skid_data <= push_data;
  end

  always_ff @(posedge output_clock_low) begin
    output_low <= skid_valid ? skid_data[XB_W/2-1:0] : push_data[XB_W/2-1:0];
  end

  always_ff @(posedge output_clock_high) begin
    output_high <= skid_valid ? skid_data[XB_W-1:XB_W/2] : push_data[XB_W-1:XB_W/2];
  end

  assign xb_ig_data = {output_high, output_low};

  // xb_ig_valid clears with the east outputs of the egress port
  always_ff @(posedge clk_sw) begin
    if (rst_sw || rst_sw_next || !link_up_sw) begin
      xb_ig_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (xb_ig_ready || !xb_ig_valid) begin
      xb_ig_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || push;
    end
  end

  // last and VC are reset, so that no east control output is unknown
  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      xb_ig_last <= 1'b0;
      xb_ig_vc <= '0;
    end else if (output_load) begin
      xb_ig_last <= skid_valid ? skid_last : push_last;
      xb_ig_vc <= skid_valid ? skid_vc : push_vc;
    end
  end

  // ingress credits
  // Credits count only while the crossbar saw xb_eg_link_up high, which is
  // one register after link_up_sw, as at the pin.
  logic credit_valid;
  logic [VC_W-1:0] credit_vc;
  logic link_up_pin;
  logic link_up_pin_last;
  logic credit_count;

  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      credit_valid <= 1'b0;
      link_up_pin <= 1'b0;
      link_up_pin_last <= 1'b0;
    end else begin
      credit_valid <= xb_ig_credit_valid;
      link_up_pin <= link_up_sw;
      link_up_pin_last <= link_up_pin;
    end
  end

  always_ff @(posedge clk_sw) begin
    credit_vc <= xb_ig_credit_vc;
  end

  assign credit_count = credit_valid && link_up_pin_last;

  for (genvar v = 0; v < NUM_VC; v++) begin : g_credit
    logic [CREDIT_W-1:0] count;

    always_ff @(posedge clk_sw) begin
      if (rst_sw || !link_up_pin) begin
        count <= '0;
      end else if (credit_count && credit_vc == VC_W'(v)) begin
        count <= count + CREDIT_W'(1);
      end
    end

    assign ig_credit_count[v] = count;
  end

endmodule
