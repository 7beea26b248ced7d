// Spill stream port: two capture slots at the pins, framing check and beat order.
module acc_spill_port (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          port_block,

  input  logic          npu_spill_valid,
  output logic          npu_spill_ready,
  input  logic [1023:0] npu_spill_data,
  input  logic [10:0]   npu_spill_tile,
  input  logic [2:0]    npu_spill_beat,
  input  logic          npu_spill_layer_end,

  output logic          beat_valid,
  output logic [1023:0] beat_data,
  output logic [10:0]   beat_tile,
  output logic          beat_start,
  output logic          beat_continue,
  output logic          beat_last,
  output logic          beat_layer_end,
  output logic          beat_abort,
  input  logic          beat_take,

  output logic          layer_end_accepted,
  output logic          count_partial_beat,
  output logic          count_aborted_tile
);

  // The two slots are the port registers and the skid buffer at once. Their D inputs are the
  // pins themselves, and a clock gate driven from registered state alone picks the slot that
  // captures, so no logic stands between a pin and its flops. The capturing slot takes the pins
  // in every cycle and keeps the beat only where a transfer took place.

  // HANDSHAKE REGISTERS
  logic ready;
  logic pin_valid;
  logic pin_accepted;
  logic held;

  assign npu_spill_ready = ready & ~port_block;

  always_ff @(posedge core_clk) begin
    pin_valid <= npu_spill_valid;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_accepted <= 1'b0;
    end else begin
      pin_accepted <= npu_spill_ready;
    end
  end

  assign held = pin_valid & pin_accepted;

  // CAPTURE SLOTS
  logic          write_slot;           // slot that took the pins at the last edge
  logic          read_slot;            // older stored beat
  logic [1:0]    stored;
  logic [1:0]    capture;
  logic [1023:0] slot_data      [2];
  logic [10:0]   slot_tile      [2];
  logic [2:0]    slot_beat      [2];
  logic          slot_layer_end [2];

  // Each slot spans the whole south edge, so its clock is gated in groups of 128 data bits in pin
  // order, and the tree of each gate stays local. All gates of a slot share its enable.
  localparam int GATE_WIDTH  = 128;
  localparam int GATE_GROUPS = 1024 / GATE_WIDTH;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic          field_clock;
    logic [1023:0] data;
    logic [10:0]   tile;
    logic [2:0]    beat;
    logic          layer_end;

    for (genvar g = 0; g < GATE_GROUPS; g++) begin : g_group
      logic                  group_clock;
      logic [GATE_WIDTH-1:0] captured;

      acc_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (capture[i]),
        .scan_en   (scan_en),
        .gated_clk (group_clock)
      );

      always_ff @(posedge group_clock) begin
        captured <= npu_spill_data[GATE_WIDTH*g +: GATE_WIDTH];
      end

      assign data[GATE_WIDTH*g +: GATE_WIDTH] = captured;
    end

    acc_clock_gate u_field_gate (
      .clk       (core_clk),
      .enable    (capture[i]),
      .scan_en   (scan_en),
      .gated_clk (field_clock)
    );

    always_ff @(posedge field_clock) begin
      tile      <= npu_spill_tile;
      beat      <= npu_spill_beat;
      layer_end <= npu_spill_layer_end;
    end

    assign slot_data[i]      = data;
    assign slot_tile[i]      = tile;
    assign slot_beat[i]      = beat;
    assign slot_layer_end[i] = layer_end;
  end

  // FRAMING
  logic [10:0] new_tile;
  logic [2:0]  new_beat;
  logic        new_layer_end;
  logic        tile_open;
  logic [2:0]  expected_beat;
  logic [10:0] open_tile;
  logic        in_order;
  logic        aborts;
  logic        starts;
  logic        stray;
  logic        completes;

  assign new_tile      = slot_tile[write_slot];
  assign new_beat      = slot_beat[write_slot];
  assign new_layer_end = slot_layer_end[write_slot];

  assign in_order  = tile_open & (new_beat == expected_beat) & (new_tile == open_tile);
  assign aborts    = tile_open & ~in_order;
  assign starts    = ~in_order & (new_beat == 3'd0);
  assign stray     = ~in_order & (new_beat != 3'd0);
  assign completes = in_order & (new_beat == 3'd7);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tile_open     <= 1'b0;
      expected_beat <= 3'd0;
    end else if (held) begin
      if (in_order) begin
        tile_open     <= ~completes;
        expected_beat <= expected_beat + 3'd1;
      end else begin
        tile_open     <= starts;
        expected_beat <= 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (held & starts) begin
      open_tile <= new_tile;
    end
  end

  assign layer_end_accepted = held & completes & new_layer_end;

  // COUNTS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_partial_beat <= 1'b0;
      count_aborted_tile <= 1'b0;
    end else begin
      count_partial_beat <= held & stray;
      count_aborted_tile <= held & aborts;
    end
  end

  // BEAT ORDER
  // Every beat taken at the pins is stored, strays too, so the slot choice and its clock gate
  // depend on two flops only. The dispatch drops a stray beat in one cycle.
  localparam int FLAGS = 5;

  logic [FLAGS-1:0] new_flags;
  logic [FLAGS-1:0] slot_flags [2];
  logic [1:0]       present;
  logic             take_slot;
  logic             next_slot;
  logic [1:0]       count;
  logic [1:0]       count_next;

  assign new_flags = {aborts, completes & new_layer_end, completes, in_order, starts};

  always_ff @(posedge core_clk) begin
    if (held) begin
      slot_flags[write_slot] <= new_flags;
    end
  end

  // A slot that empties in this cycle captures one edge later. The ready rule never lets
  // the NPU transfer into it earlier.
  assign present[0] = stored[0] | (held & ~write_slot);
  assign present[1] = stored[1] | (held & write_slot);
  assign take_slot  = beat_take & present[read_slot];
  assign next_slot  = held ? ~write_slot : write_slot;
  assign capture[0] = ~next_slot & ~present[0];
  assign capture[1] = next_slot & ~present[1];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stored     <= 2'b00;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      stored[0]  <= present[0] & ~(take_slot & ~read_slot);
      stored[1]  <= present[1] & ~(take_slot & read_slot);
      write_slot <= next_slot;
      read_slot  <= read_slot ^ take_slot;
    end
  end

  // DATA SELECT COPIES
  // Sixteen copies of read_slot select the data, 64 bits each, so the net that spans the south edge
  // is take_slot with 16 loads. read_slot itself serves the control only.
  localparam int SELECT_COPIES = 16;
  localparam int SELECT_WIDTH  = 1024 / SELECT_COPIES;

  logic [SELECT_COPIES-1:0] data_slot;  // copies of read_slot

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      data_slot <= '0;
    end else begin
      data_slot <= data_slot ^ {SELECT_COPIES{take_slot}};
    end
  end

  // CANDIDATE BEAT
  // A beat stored in this cycle is offered at once, with the flags just formed.
  logic             fresh;
  logic [FLAGS-1:0] beat_flags;

  assign fresh          = held & (write_slot == read_slot) & ~stored[read_slot];
  assign beat_valid     = present[read_slot];
  assign beat_tile      = slot_tile[read_slot];
  assign beat_flags     = fresh ? new_flags : slot_flags[read_slot];
  assign beat_start     = beat_flags[0];
  assign beat_continue  = beat_flags[1];
  assign beat_last      = beat_flags[2];
  assign beat_layer_end = beat_flags[3];
  assign beat_abort     = beat_flags[4];

  for (genvar g = 0; g < SELECT_COPIES; g++) begin : g_data
    assign beat_data[SELECT_WIDTH*g +: SELECT_WIDTH] = data_slot[g] ? slot_data[1][SELECT_WIDTH*g +: SELECT_WIDTH] : slot_data[0][SELECT_WIDTH*g +: SELECT_WIDTH];
  end

  // READY
  // Ready stays high only while the slots can take the beat now at the pins and one more,
  // since a beat accepted at the pins is known to the logic one edge later.
  assign count      = 2'(present[0]) + 2'(present[1]);
  assign count_next = count - 2'(take_slot);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (3'(count_next) + 3'(ready)) <= 3'd1;
    end
  end

endmodule
