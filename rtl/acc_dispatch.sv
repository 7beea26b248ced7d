// Tile dispatch over the four slices in round-robin order against spill credits.
module acc_dispatch #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic          core_clk,
  input  logic          rst_n,

  input  logic          beat_valid,
  input  logic [1023:0] beat_data,
  input  logic [10:0]   beat_tile,
  input  logic          beat_start,
  input  logic          beat_continue,
  input  logic          beat_last,
  input  logic          beat_layer_end,
  input  logic          beat_abort,
  output logic          beat_take,

  output logic [3:0]    sp_valid,
  output logic [1023:0] sp_data,
  input  logic [3:0]    sp_credit,

  output logic          queue_push,
  output logic [10:0]   queue_tile,
  output logic [1:0]    queue_slice,
  output logic          queue_layer_end,
  output logic          queue_abort,
  input  logic          queue_credit,

  input  logic          layer_release,
  output logic          count_spill_tile
);

  localparam int SPACE_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // STATE
  logic                   active;
  logic                   filling;
  logic                   hold;
  logic [1:0]             current_slice;
  logic [10:0]            current_tile;
  logic [2:0]             beat_count;
  logic [1:0]             last_slice;
  logic [3:0]             credit [4];
  logic [SPACE_WIDTH-1:0] queue_space;

  // ROUND ROBIN
  logic [3:0] room;
  logic [1:0] chosen_slice;
  logic       any_room;

  for (genvar s = 0; s < 4; s++) begin : g_room
    assign room[s] = credit[s] >= 4'd8;
  end

  always_comb begin
    chosen_slice = last_slice;
    any_room     = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (room[2'(last_slice + 2'(step))]) begin
        chosen_slice = 2'(last_slice + 2'(step));
        any_room     = 1'b1;
      end
    end
  end

  // DECISION
  // An aborting beat waits at the head while filler beats complete the open tile.
  logic       fill_now;
  logic       open_beat;
  logic       start_now;
  logic       continue_now;
  logic       discard_now;
  logic       send;
  logic [1:0] target;
  logic       tile_done;

  assign fill_now     = filling | (beat_valid & beat_abort & active);
  assign open_beat    = beat_valid & ~fill_now & ~hold;
  assign start_now    = open_beat & beat_start & any_room & (queue_space != '0);
  assign continue_now = open_beat & beat_continue;
  assign discard_now  = open_beat & ~beat_start & ~beat_continue;
  assign beat_take    = start_now | continue_now | discard_now;
  assign send         = fill_now | start_now | continue_now;
  assign target       = start_now ? chosen_slice : current_slice;
  assign tile_done    = (fill_now | continue_now) & (beat_count == 3'd7);

  // TILE STATE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      filling    <= 1'b0;
      hold       <= 1'b0;
      beat_count <= 3'd0;
      last_slice <= 2'd3;
    end else begin
      if (start_now) begin
        active     <= 1'b1;
        beat_count <= 3'd1;
        last_slice <= chosen_slice;
      end else if (send) begin
        active     <= ~tile_done;
        beat_count <= beat_count + 3'd1;
      end
      filling <= fill_now & ~tile_done;
      if (continue_now & beat_last & beat_layer_end) begin
        hold <= 1'b1;
      end else if (layer_release) begin
        hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_now) begin
      current_slice <= chosen_slice;
      current_tile  <= beat_tile;
    end
  end

  // CREDITS
  // A tile takes its eight credits when it starts, filler beats included, so the beats that
  // follow need no credit check and no update.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        credit[s] <= 4'd12;
      end
      queue_space <= SPACE_WIDTH'(QUEUE_DEPTH);
    end else begin
      for (int s = 0; s < 4; s++) begin
        credit[s] <= credit[s] - ((start_now && chosen_slice == 2'(s)) ? 4'd8 : 4'd0) + 4'(sp_credit[s]);
      end
      queue_space <= queue_space - SPACE_WIDTH'(start_now) + SPACE_WIDTH'(queue_credit);
    end
  end

  // SLICE BEATS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sp_valid <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        sp_valid[s] <= send & (target == 2'(s));
      end
    end
  end

  // One beat register a bit serves all four slices. Placed at the centre of its four slice
  // pins it is within reach of each of them and of its capture slot. Filler beats repeat
  // whatever the head holds, because the tile's entry is cleared anyway.
  always_ff @(posedge core_clk) begin
    sp_data <= beat_data;
  end

  // DISPATCH ORDER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_push       <= 1'b0;
      count_spill_tile <= 1'b0;
    end else begin
      queue_push       <= tile_done;
      count_spill_tile <= start_now;
    end
  end

  always_ff @(posedge core_clk) begin
    queue_tile      <= current_tile;
    queue_slice     <= current_slice;
    queue_layer_end <= continue_now & beat_layer_end;
    queue_abort     <= fill_now;
  end

endmodule
