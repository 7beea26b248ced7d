`timescale 1ns/1ps
module acc_tb_spill_driver
  import acc_tb_pkg::*;
(
  input  logic          clk,
  output logic          valid,
  input  logic          ready,
  output logic [1023:0] data,
  output logic [10:0]   tile,
  output logic [2:0]    beat,
  output logic          layer_end
);

  typedef struct {
    beat_t       data;
    logic [10:0] tile;
    logic [2:0]  beat;
    logic        layer_end;
    int          gap;                    // idle cycles before this beat is offered
  } item_t;

  int gap_percent = 0;                   // chance of an idle cycle before a beat
  int gap_max = 3;
  bit idle_noise = 1;                    // random payload while valid is low
  item_t items [$];
  int accepted = 0;                      // beats taken since the start
  int pushed = 0;                        // beats queued since the start
  int offered = 0;
  bit presenting = 0;
  int wait_gap = 0;

  function automatic void push_beat(beat_t beat_data, int tile_index, int beat_number, bit last_of_layer);
    item_t item;
    item.data = beat_data;
    item.tile = 11'(tile_index);
    item.beat = 3'(beat_number);
    item.layer_end = last_of_layer;
    item.gap = (gap_percent > 0 && chance(gap_percent)) ? random_range(1, gap_max) : 0;
    items.push_back(item);
    pushed++;
  endfunction

  function automatic void push_tile(tile_t tile_data, int tile_index, bit last_of_layer);
    for (int b = 0; b < 8; b++) begin
      push_beat(codec::tile_beat(tile_data, b), tile_index, b, last_of_layer && b == 7);
    end
  endfunction

  function automatic bit idle();
    return items.size() == 0 && !presenting;
  endfunction

  // beats still to be taken, the one offered included
  function automatic int pending();
    return items.size() + (presenting ? 1 : 0);
  endfunction

  function automatic void flush();
    pushed -= items.size();
    items.delete();
  endfunction

  // drops what is queued behind the rest of the tile now offered
  function automatic void keep_open_tile();
    int keep;
    keep = 0;
    while (keep < items.size() && items[keep].beat != 0) begin
      keep++;
    end
    while (items.size() > keep) begin
      void'(items.pop_back());
      pushed--;
    end
  endfunction

  initial begin
    valid = 0;
    data = 0;
    tile = 0;
    beat = 0;
    layer_end = 0;
  end

  always @(posedge clk) begin
    bit free;
    free = !presenting;
    if (presenting && ready) begin
      accepted++;
      presenting = 0;
      free = 1;
    end
    if (free) begin
      valid <= 0;
      if (idle_noise) begin
        data <= {random_word(), random_word(), random_word(), random_word()};
        tile <= 11'(random32());
        beat <= 3'(random32());
        layer_end <= 1'(random32());
      end
      if (items.size() > 0) begin
        if (items[0].gap > 0) begin
          items[0].gap--;
        end else begin
          item_t item;
          item = items.pop_front();
          valid <= 1;
          data <= item.data;
          tile <= item.tile;
          beat <= item.beat;
          layer_end <= item.layer_end;
          presenting = 1;
          offered++;
        end
      end
    end
  end

endmodule
