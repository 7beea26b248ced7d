`timescale 1ns/1ps
module acc_tb_request_driver
  import acc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        valid,
  input  logic        ready,
  output logic [4:0]  slot,
  output logic [10:0] tile,
  input  logic        reload_valid,
  input  logic        reload_ready,
  input  logic [4:0]  reload_slot,
  input  logic [2:0]  reload_beat
);

  typedef struct {
    int          slot;                   // 0 to 31, or -1 - s for any free slot of slice s
    logic [10:0] tile;
    int          gap;
  } item_t;

  int gap_percent = 0;
  int gap_max = 3;
  bit hold = 0;                          // offer nothing new while set
  bit idle_noise = 1;
  item_t items [$];
  bit busy [SLOTS];                      // as seen at the ports
  int accepted = 0;
  bit presenting = 0;
  int presented_slot = 0;

  function automatic void push(int slot_choice, int tile_index);
    item_t item;
    item.slot = slot_choice;
    item.tile = 11'(tile_index);
    item.gap = (gap_percent > 0 && chance(gap_percent)) ? random_range(1, gap_max) : 0;
    items.push_back(item);
  endfunction

  function automatic void push_to_slice(int slice, int tile_index);
    push(-1 - slice, tile_index);
  endfunction

  function automatic bit idle();
    return items.size() == 0 && !presenting;
  endfunction

  function automatic int pending();
    return items.size() + (presenting ? 1 : 0);
  endfunction

  function automatic int busy_slots();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      count += busy[s] ? 1 : 0;
    end
    return count;
  endfunction

  function automatic void flush();
    items.delete();
  endfunction

  function automatic int free_slot(int slice);
    int choices [$];
    for (int k = 0; k < 8; k++) begin
      if (!busy[8*slice + k]) begin
        choices.push_back(8*slice + k);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[random_below(choices.size())];
  endfunction

  initial begin
    valid = 0;
    slot = 0;
    tile = 0;
    for (int s = 0; s < SLOTS; s++) begin
      busy[s] = 0;
    end
  end

  always @(posedge clk) begin
    bit free;
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        busy[s] = 0;
      end
    end
    if (reload_valid && reload_ready && reload_beat == 3'd7) begin
      busy[reload_slot] = 0;
    end
    free = !presenting;
    if (presenting && ready) begin
      accepted++;
      busy[presented_slot] = 1;
      presenting = 0;
      free = 1;
    end
    if (free) begin
      valid <= 0;
      if (idle_noise) begin
        slot <= 5'(random32());
        tile <= 11'(random32());
      end
      if (items.size() > 0 && !hold) begin
        if (items[0].gap > 0) begin
          items[0].gap--;
        end else begin
          int chosen;
          chosen = items[0].slot;
          if (chosen < 0) begin
            chosen = free_slot(-1 - chosen);
          end
          if (chosen >= 0) begin
            item_t item;
            item = items.pop_front();
            valid <= 1;
            slot <= 5'(chosen);
            tile <= item.tile;
            presenting = 1;
            presented_slot = chosen;
          end
        end
      end
    end
  end

endmodule
