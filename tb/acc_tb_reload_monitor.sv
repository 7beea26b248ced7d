`timescale 1ns/1ps
module acc_tb_reload_monitor
  import acc_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          valid,
  output logic          ready,
  input  logic [1023:0] data,
  input  logic [4:0]    slot,
  input  logic [2:0]    beat,
  input  logic          error
);

  int ready_percent = 100;
  int low_run_max = 0;                   // above 0, ready is low and high in runs of random length
  int high_run_max = 1;
  int run_left = 0;
  bit run_high = 1;
  int beats = 0;
  int tiles = 0;
  int open_slot = -1;                    // slot of the tile whose beats are leaving
  int next_beat = 0;
  bit open_error = 0;
  logic          held_valid = 0;
  logic [1023:0] held_data;
  logic [4:0]    held_slot;
  logic [2:0]    held_beat;
  logic          held_error;

  initial begin
    ready = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      open_slot = -1;
      next_beat = 0;
      held_valid = 0;
    end else begin
      // payload held until taken
      if (held_valid && !valid) begin
        fail("npu_reload_valid fell before the beat was taken");
      end
      if (held_valid && valid && (data !== held_data || slot !== held_slot || beat !== held_beat ||
                                  error !== held_error)) begin
        fail("reload beat changed while npu_reload_valid waited for ready");
      end
      held_valid = valid && !ready;
      held_data = data;
      held_slot = slot;
      held_beat = beat;
      held_error = error;

      // beats in order, tiles not interleaved
      if (valid && ready) begin
        beats++;
        if (int'(beat) != next_beat) begin
          fail($sformatf("reload beat %0d of slot %0d where beat %0d was due", beat, slot, next_beat));
        end
        if (next_beat != 0 && int'(slot) != open_slot) begin
          fail($sformatf("reload beat of slot %0d inside the tile of slot %0d", slot, open_slot));
        end
        if (next_beat != 0 && error !== open_error) begin
          fail($sformatf("npu_reload_error changed within the tile of slot %0d", slot));
        end
        open_slot = int'(slot);
        open_error = error;
        next_beat = (int'(beat) + 1) % 8;
        if (beat == 3'd7) begin
          tiles++;
        end
      end
    end
    if (low_run_max > 0) begin
      if (run_left == 0) begin
        run_high = !run_high;
        run_left = run_high ? random_range(1, high_run_max) : random_range(1, low_run_max);
      end
      run_left--;
      ready <= run_high;
    end else begin
      ready <= chance(ready_percent);
    end
  end

endmodule
