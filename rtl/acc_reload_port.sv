// Reload stream port: whole-tile pulls from the slices, reload FIFO and output registers.
module acc_reload_port (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  port_block,
  input  logic                  scan_en,

  input  logic [3:0]            rl_tile_ready,
  output logic [3:0]            rl_pull,
  input  logic [3:0]            rl_valid,
  input  logic [3:0][1023:0]    rl_data,
  input  logic [3:0][2:0]       rl_slot,
  input  logic [3:0][2:0]       rl_beat,
  input  logic [3:0]            rl_error,

  output logic                  npu_reload_valid,
  input  logic                  npu_reload_ready,
  output logic [1023:0]         npu_reload_data,
  output logic [4:0]            npu_reload_slot,
  output logic [2:0]            npu_reload_beat,
  output logic                  npu_reload_error,

  output logic                  slot_free_valid,
  output logic [4:0]            slot_free_slot,
  output logic                  count_reload_tile,
  output logic                  count_reload_error
);

  // SIZES
  // The FIFO and the two output registers hold 10 beats. That covers the pull round trip, which is 6 cycles
  // here and 4 in the slice from its rl_pull flop to its rl_valid flop.
  localparam int STORED_BEATS  = 10;
  localparam int SELECT_COPIES = 16;
  localparam int BEAT_WIDTH    = 1033;
  localparam int GROUP_WIDTH   = 1024 / SELECT_COPIES;

  // Wide registers are clocked in groups of 128 data bits in pin order, each group from its own gate, so no
  // gate drives a tree along the whole south edge. The slot and beat fields have a gate of their own.
  localparam int GATE_WIDTH  = 128;
  localparam int GATE_GROUPS = 1024 / GATE_WIDTH;

  // TILE READY COUNTS
  logic [3:0]      tile_ready_q;
  logic [3:0][3:0] tiles;
  logic [3:0]      tile_start;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tile_ready_q <= '0;
    end else begin
      tile_ready_q <= rl_tile_ready;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_tiles
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        tiles[s] <= '0;
      end else begin
        tiles[s] <= tiles[s] + 4'(tile_ready_q[s]) - 4'(tile_start[s]);
      end
    end
  end

  // PULLS
  // A tile's eight beats are pulled before another slice is chosen, one beat per free place in the FIFO.
  logic       transfer_q;
  logic [3:0] credit;
  logic       credit_available;
  logic       active;
  logic [1:0] current_slice;
  logic [2:0] beat_count;
  logic [1:0] last_slice;
  logic [1:0] chosen_slice;
  logic       any_tile;
  logic       pull;
  logic       start;
  logic [1:0] pull_slice;

  always_comb begin
    chosen_slice = last_slice;
    any_tile     = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if ((tiles[2'(last_slice + 2'(step))] != 4'd0) || tile_ready_q[2'(last_slice + 2'(step))]) begin
        chosen_slice = 2'(last_slice + 2'(step));
        any_tile     = 1'b1;
      end
    end
  end

  assign credit_available = (credit != 4'd0) || transfer_q;
  assign start = !active && any_tile && credit_available;
  assign pull = start || (active && credit_available);
  assign pull_slice = active ? current_slice : chosen_slice;

  for (genvar s = 0; s < 4; s++) begin : g_start
    assign tile_start[s] = start && (chosen_slice == 2'(s));
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit        <= 4'(STORED_BEATS);
      active        <= 1'b0;
      current_slice <= '0;
      beat_count    <= '0;
      last_slice    <= 2'd3;
      rl_pull       <= '0;
    end else begin
      credit <= credit - 4'(pull) + 4'(transfer_q);
      if (start) begin
        active        <= 1'b1;
        current_slice <= chosen_slice;
        last_slice    <= chosen_slice;
      end else if (pull && (beat_count == 3'd7)) begin
        active <= 1'b0;
      end
      if (pull) begin
        beat_count <= beat_count + 3'd1;
      end
      for (int s = 0; s < 4; s++) begin
        rl_pull[s] <= pull && (pull_slice == 2'(s));
      end
    end
  end

  // GATHER
  // A slice's rl_valid rises five edges after its rl_pull flop here, and only for a pull. The pulls,
  // delayed by as many edges, therefore tell which slice's beat can arrive in each cycle, and the
  // select copies and the gather register's clock gates follow them rather than the slices' valid
  // wires, which cross the die too late for either. Only the FIFO's write follows rl_valid itself,
  // so a pull that is not answered leaves a beat in the gather register that is never written.
  localparam int ARRIVAL_EDGES = 5;
  localparam int GATHER_COPIES = 8;
  localparam int GATHER_WIDTH  = 1024 / GATHER_COPIES;

  logic [ARRIVAL_EDGES-1:0]      arrival;
  logic [ARRIVAL_EDGES-2:0][1:0] arrival_slice;
  logic                          gather_valid;
  logic [BEAT_WIDTH-1:0]         gather_beat;
  logic [GATHER_COPIES-1:0][1:0] source;

  assign gather_valid = |rl_valid;

  always_ff @(posedge core_clk) begin
    arrival       <= {arrival[ARRIVAL_EDGES-2:0], |rl_pull};
    arrival_slice <= {arrival_slice[ARRIVAL_EDGES-3:0], {rl_pull[3] | rl_pull[2], rl_pull[3] | rl_pull[1]}};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      source <= '0;
    end else begin
      for (int k = 0; k < GATHER_COPIES; k++) begin
        source[k] <= arrival_slice[ARRIVAL_EDGES-2];
      end
    end
  end

  for (genvar k = 0; k < GATHER_COPIES; k++) begin : g_gather
    assign gather_beat[GATHER_WIDTH*k +: GATHER_WIDTH] = rl_data[source[k]][GATHER_WIDTH*k +: GATHER_WIDTH];
  end

  assign gather_beat[BEAT_WIDTH-1:1024] = {source[0], rl_slot[source[0]], rl_beat[source[0]], rl_error[source[0]]};

  // GATHER REGISTER
  // The multiplexer of each bit stands between its four slice pins and this register near the reload pins,
  // so neither crossing spans the south band in one cycle with the select decode.
  logic                  gathered_valid;
  logic [BEAT_WIDTH-1:0] gathered_beat;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gathered_valid <= 1'b0;
    end else begin
      gathered_valid <= gather_valid;
    end
  end

  for (genvar g = 0; g <= GATE_GROUPS; g++) begin : g_gathered
    localparam int LOW   = GATE_WIDTH * g;
    localparam int WIDTH = (g == GATE_GROUPS) ? BEAT_WIDTH - LOW : GATE_WIDTH;

    logic             group_clock;
    logic [WIDTH-1:0] captured;

    acc_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (arrival[ARRIVAL_EDGES-1]),
      .scan_en   (scan_en),
      .gated_clk (group_clock)
    );

    always_ff @(posedge group_clock) begin
      captured <= gather_beat[LOW +: WIDTH];
    end

    assign gathered_beat[LOW +: WIDTH] = captured;
  end

  // TRANSFER AT THE PINS
  // Only the valid flop, the select copies and transfer_q load npu_reload_ready.
  logic                     valid_q;
  logic [SELECT_COPIES:0]   select;
  logic                     select_previous;
  logic                     transfer;

  assign npu_reload_valid = valid_q && !port_block;
  assign transfer = npu_reload_valid && npu_reload_ready;

  // FIFO
  localparam int FIFO_DEPTH = STORED_BEATS - 2;

  logic [FIFO_DEPTH-1:0]                 write_pointer;
  logic [FIFO_DEPTH-1:0]                 read_pointer;
  logic [3:0]                            count;
  logic [FIFO_DEPTH-1:0][BEAT_WIDTH-1:0] entry;
  logic [BEAT_WIDTH-1:0]                 head;
  logic                                  pop;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic                  write;
    logic [BEAT_WIDTH-1:0] stored;

    assign write = gathered_valid && write_pointer[i];

    for (genvar g = 0; g <= GATE_GROUPS; g++) begin : g_group
      localparam int LOW   = GATE_WIDTH * g;
      localparam int WIDTH = (g == GATE_GROUPS) ? BEAT_WIDTH - LOW : GATE_WIDTH;

      logic             group_clock;
      logic [WIDTH-1:0] captured;

      acc_clock_gate u_entry_gate (
        .clk       (core_clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (group_clock)
      );

      always_ff @(posedge group_clock) begin
        captured <= gathered_beat[LOW +: WIDTH];
      end

      assign stored[LOW +: WIDTH] = captured;
    end

    assign entry[i] = stored;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      head = head | ({BEAT_WIDTH{read_pointer[i]}} & entry[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= FIFO_DEPTH'(1);
      read_pointer  <= FIFO_DEPTH'(1);
      count         <= '0;
    end else begin
      if (gathered_valid) begin
        write_pointer <= {write_pointer[FIFO_DEPTH-2:0], write_pointer[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[FIFO_DEPTH-2:0], read_pointer[FIFO_DEPTH-1]};
      end
      count <= count + 4'(gathered_valid) - 4'(pop);
    end
  end

  // OUTPUT REGISTERS
  // The two registers take the FIFO's beats in turn and go to the pins in the same turn, so each one
  // refills while the other is on the pins.
  logic                        load_lane;
  logic [1:0]                  full;
  logic [1:0]                  full_effective;
  logic [1:0]                  load;
  logic [1:0][BEAT_WIDTH-1:0]  out_beat;

  assign pop = |load;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [BEAT_WIDTH-1:0] out_register;
    logic                  out_error;

    assign full_effective[lane] = full[lane] && !(transfer_q && (select_previous == 1'(lane)));
    assign load[lane] = !full_effective[lane] && (load_lane == 1'(lane)) && (count != 4'd0);

    // The error bit resets, so npu_reload_error is known while npu_reload_valid is low.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        out_error <= 1'b0;
      end else if (load[lane]) begin
        out_error <= head[1024];
      end
    end

    assign out_register[1024] = out_error;

    for (genvar g = 0; g <= GATE_GROUPS; g++) begin : g_group
      localparam int LOW   = (g == GATE_GROUPS) ? 1025 : GATE_WIDTH * g;
      localparam int WIDTH = (g == GATE_GROUPS) ? BEAT_WIDTH - LOW : GATE_WIDTH;

      logic             group_clock;
      logic [WIDTH-1:0] captured;

      acc_clock_gate u_out_gate (
        .clk       (core_clk),
        .enable    (load[lane]),
        .scan_en   (scan_en),
        .gated_clk (group_clock)
      );

      always_ff @(posedge group_clock) begin
        captured <= head[LOW +: WIDTH];
      end

      assign out_register[LOW +: WIDTH] = captured;
    end

    assign out_beat[lane] = out_register;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      load_lane <= 1'b0;
      full      <= '0;
    end else begin
      if (pop) begin
        load_lane <= !load_lane;
      end
      full <= full_effective | load;
    end
  end

  // PIN VALID AND SELECT
  logic [1:0] full_next;
  logic       current_lane;
  logic       valid_next;

  assign full_next = full_effective | load;
  assign current_lane = select[SELECT_COPIES];
  assign valid_next = transfer ? full_next[!current_lane] : full_next[current_lane];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q         <= 1'b0;
      select          <= '0;
      select_previous <= 1'b0;
      transfer_q      <= 1'b0;
    end else begin
      valid_q         <= valid_next;
      select          <= select ^ {(SELECT_COPIES + 1){transfer}};
      select_previous <= select[SELECT_COPIES];
      transfer_q      <= transfer;
    end
  end

  // PIN MULTIPLEXERS
  // Each select copy drives one group of data pins.
  for (genvar g = 0; g < SELECT_COPIES; g++) begin : g_pins
    assign npu_reload_data[GROUP_WIDTH*g +: GROUP_WIDTH] = select[g] ? out_beat[1][GROUP_WIDTH*g +: GROUP_WIDTH] : out_beat[0][GROUP_WIDTH*g +: GROUP_WIDTH];
  end

  // the last copy drives the slot, beat and error pins
  assign npu_reload_slot  = select[SELECT_COPIES] ? out_beat[1][1032:1028] : out_beat[0][1032:1028];
  assign npu_reload_beat  = select[SELECT_COPIES] ? out_beat[1][1027:1025] : out_beat[0][1027:1025];
  assign npu_reload_error = select[SELECT_COPIES] ? out_beat[1][1024] : out_beat[0][1024];

  // TILE END
  // The beat that left in the previous cycle is still in its output register.
  logic [8:0] left_fields;
  logic       tile_end;

  assign left_fields = out_beat[select_previous][1032:1024];
  assign tile_end = transfer_q && (left_fields[3:1] == 3'd7);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_free_valid    <= 1'b0;
      count_reload_tile  <= 1'b0;
      count_reload_error <= 1'b0;
    end else begin
      slot_free_valid    <= tile_end;
      count_reload_tile  <= tile_end;
      count_reload_error <= tile_end && left_fields[0];
    end
  end

  always_ff @(posedge core_clk) begin
    slot_free_slot <= left_fields[8:4];
  end

endmodule
