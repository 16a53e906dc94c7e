// Receive flit store and ingress port

module llr_rx_buffer
  import llr_pkg::*;
(
  input  logic clk_link,
  input  logic clk_sw,
  input  logic rst_link,
  input  logic rst_sw,
  input  logic link_sw_end,
  input  logic scan_en,

  input  logic beat_valid,
  input  logic [2:0] beat_index,
  input  logic beat_last,
  input  logic beat_abort,
  input  logic [LINK_W-1:0] beat_data,

  input  logic verdict_valid,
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
  output logic ig_credit_seen,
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

  // store
  logic [SLOTS-1:0][ENTRIES-1:0][1:0] write_half;
  logic [SLOTS-1:0][ENTRIES-1:0][1:0][LINK_W-1:0] store;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic bank_clock;

        llr_icg bank_gate (
          .clk(clk_link),
          .enable(write_half[s][e][h]),
          .test_enable(scan_en),
          .gated_clk(bank_clock)
        );

        // header and CRC fields are never stored, so they leave as zero
        if (e == 0 && h == 0) begin : g_header
          logic [LINK_W-1:HEADER_W] bank;
          always_ff @(posedge bank_clock) begin
            bank <= beat_data[LINK_W-1:HEADER_W];
          end
          assign store[s][e][h] = {bank, {HEADER_W{1'b0}}};
        end else if (e == ENTRIES - 1 && h == 1) begin : g_crc
          logic [LINK_W-CRC_W-1:0] bank;
          always_ff @(posedge bank_clock) begin
            bank <= beat_data[LINK_W-CRC_W-1:0];
          end
          assign store[s][e][h] = {{CRC_W{1'b0}}, bank};
        end else begin : g_plain
          logic [LINK_W-1:0] bank;
          always_ff @(posedge bank_clock) begin
            bank <= beat_data;
          end
          assign store[s][e][h] = bank;
        end
      end
    end
  end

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
  logic write_lap;
  logic [1:0] write_slot;
  logic claimed;
  logic dropped;
  logic start_lap;
  logic [1:0] start_slot;
  logic [1:0] entry;
  logic [4:0] target;
  logic [4:0] read_position;
  logic [5:0] distance;
  logic entry_free;
  logic start;
  logic data_type;
  logic claim;
  logic drop_now;
  logic write_now;
  logic [1:0] next_slot;
  logic next_lap;

  assign start = beat_valid && beat_index == 3'd0;
  assign data_type = beat_data[HDR_TYPE_LSB +: 2] == TYPE_DATA;
  assign entry = beat_index[2:1];

  // An aborted flit frees nothing, but a claimed one still takes its slot.
  always_comb begin
    next_lap = write_lap;
    next_slot = write_slot + 2'd1;
    if (write_slot == 2'd2) begin
      next_slot = 2'd0;
      next_lap = !write_lap;
    end
  end

  assign start_lap = beat_abort && claimed ? next_lap : write_lap;
  assign start_slot = beat_abort && claimed ? next_slot : write_slot;

  // check the entry against the read position
  assign target = ring_index(start_lap, start_slot, entry);
  assign read_position = ring_index(read_lap_link, read_slot_link, read_entry_link);
  assign distance = {1'b0, target} - {1'b0, read_position} + (target < read_position ? 6'd24 : 6'd0);
  assign entry_free = distance < 6'd12;

  assign claim = start && data_type && entry_free;
  assign drop_now = beat_valid && !beat_index[0] && (start ? data_type && !entry_free : claimed && !dropped && !entry_free);
  assign write_now = beat_valid && (start ? claim : claimed && !dropped && !drop_now);

  always_comb begin
    write_half = '0;
    write_half[start_slot][entry][beat_index[0]] = write_now;
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      write_lap <= 1'b0;
      write_slot <= 2'd0;
      claimed <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (beat_valid) begin
        if (start) begin
          claimed <= claim;
          dropped <= drop_now;
          write_lap <= start_lap;
          write_slot <= start_slot;
        end else begin
          dropped <= dropped || drop_now;
        end
        if (beat_last && claimed) begin
          write_lap <= next_lap;
          write_slot <= next_slot;
          claimed <= 1'b0;
        end
      end
    end
  end

  // close pipeline, aligned with the verdict two cycles after the close
  logic close_now;
  logic close_claimed;
  logic close_dropped;
  logic [1:0] close_slot;
  logic [1:0] pipe_valid;
  logic [1:0] pipe_claimed;
  logic [1:0] pipe_dropped;
  logic [1:0][1:0] pipe_slot;

  assign close_now = beat_last || beat_abort;
  assign close_claimed = claimed;
  assign close_dropped = beat_last ? dropped || drop_now : dropped;
  assign close_slot = write_slot;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      pipe_valid <= '0;
      pipe_claimed <= '0;
      pipe_dropped <= '0;
    end else begin
      pipe_valid <= {pipe_valid[0], close_now};
      pipe_claimed <= {pipe_claimed[0], close_now && close_claimed};
      pipe_dropped <= {pipe_dropped[0], close_now && close_dropped};
    end
  end

  always_ff @(posedge clk_link) begin
    pipe_slot <= {pipe_slot[0], close_slot};
  end

  assign store_drop = pipe_dropped[1];

  // slot descriptors, one toggle per verdict
  logic [SLOTS-1:0] verdict_toggle;
  logic [SLOTS-1:0] slot_deliver;
  logic [SLOTS-1:0][VC_W-1:0] slot_vc;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      verdict_toggle <= '0;
      slot_deliver <= '0;
    end else if (pipe_valid[1] && pipe_claimed[1]) begin
      verdict_toggle[pipe_slot[1]] <= !verdict_toggle[pipe_slot[1]];
      slot_deliver[pipe_slot[1]] <= verdict_valid && deliver && !pipe_dropped[1];
    end
  end

  always_ff @(posedge clk_link) begin
    if (pipe_valid[1] && pipe_claimed[1]) begin
      slot_vc[pipe_slot[1]] <= verdict_vc;
    end
  end

  // drop event, held for one clk_sw cycle
  logic drop_pending;
  logic drop_event;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      drop_pending <= 1'b0;
      drop_event <= 1'b0;
    end else if (link_sw_end) begin
      drop_pending <= 1'b0;
      drop_event <= drop_pending || drop_now;
    end else begin
      drop_pending <= drop_pending || drop_now;
    end
  end

  always_comb begin
    events = '0;
    events.rx_drop = drop_event;
  end

  // descriptors seen from the switch side
  logic [SLOTS-1:0] toggle_sw;
  logic [SLOTS-1:0] deliver_sw;
  logic [SLOTS-1:0][VC_W-1:0] vc_sw;

  always_ff @(posedge clk_sw) begin
    if (rst_sw) begin
      toggle_sw <= '0;
      deliver_sw <= '0;
    end else begin
      toggle_sw <= verdict_toggle;
      deliver_sw <= slot_deliver;
    end
  end

  always_ff @(posedge clk_sw) begin
    vc_sw <= slot_vc;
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
  assign push = link_up_sw && !skid_valid && (active || available && deliver_sw[read_slot_sw]);
  assign push_vc = active ? read_vc : vc_sw[read_slot_sw];
  assign push_last = read_entry_sw == 2'd3;
  assign push_data = store[read_slot_sw][read_entry_sw];

  // leave a slot after its last beat, on a discard, or when flushing
  assign advance = push && push_last || !active && available && (!link_up_sw || !deliver_sw[read_slot_sw])
                   || active && !link_up_sw;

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
  // enables and the two valid flops.
  logic output_load;
  logic output_clock;
  logic skid_clock;
  logic [VC_W-1:0] skid_vc;
  logic skid_last;
  logic [XB_W-1:0] skid_data;

  assign output_load = (xb_ig_ready || !xb_ig_valid) && (skid_valid || push);

  llr_icg output_gate_low (
    .clk(clk_sw),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  logic output_clock_high;

  llr_icg output_gate_high (
    .clk(clk_sw),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clock_high)
  );

  llr_icg skid_gate (
    .clk(clk_sw),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_vc <= push_vc;
    skid_last <= push_last;
    skid_data <= push_data;
  end

  logic [XB_W/2-1:0] output_low;
  logic [XB_W/2-1:0] output_high;

  always_ff @(posedge output_clock) begin
    xb_ig_vc <= skid_valid ? skid_vc : push_vc;
    xb_ig_last <= skid_valid ? skid_last : push_last;
    output_low <= skid_valid ? skid_data[XB_W/2-1:0] : push_data[XB_W/2-1:0];
  end

  always_ff @(posedge output_clock_high) begin
    output_high <= skid_valid ? skid_data[XB_W-1:XB_W/2] : push_data[XB_W-1:XB_W/2];
  end

  assign xb_ig_data = {output_high, output_low};

  always_ff @(posedge clk_sw) begin
    if (rst_sw || !link_up_sw) begin
      xb_ig_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (xb_ig_ready || !xb_ig_valid) begin
        xb_ig_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid || push;
      end
    end
  end

  // ingress credits
  // Credits count only while the crossbar saw xb_eg_link_up high, which is
  // one register after link_up_sw, as at the pin.
  logic credit_valid;
  logic [VC_W-1:0] credit_vc;
  logic link_up_pin;
  logic link_up_pin_last;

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

  always_ff @(posedge clk_sw) begin
    if (rst_sw || !link_up_pin) begin
      ig_credit_count <= '0;
      ig_credit_seen <= 1'b0;
    end else begin
      ig_credit_seen <= credit_valid && link_up_pin_last;
      if (credit_valid && link_up_pin_last) begin
        ig_credit_count[credit_vc] <= ig_credit_count[credit_vc] + 8'd1;
      end
    end
  end

endmodule
