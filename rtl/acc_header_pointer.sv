// Next-header pointer of the unpacker and the three-word window it walks.
module acc_header_pointer (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         restart,         // start the next block
  input  logic         restart_keep,    // with restart: the last record of the old block is taken now
  input  logic         flush,           // discard the window and keep loading, to drop a block's words
  input  logic         enable,          // the unpacker can take a record this cycle
  input  logic         raw,             // every record is one 32-byte row
  input  logic [1:0]   available,       // words of the block at the FIFO head, at most 2
  input  logic         final_words,     // the available words are all that the block has left
  input  logic [255:0] fifo_word0,
  input  logic [255:0] fifo_word1,
  output logic         advance,         // the record at the pointer is taken
  output logic         final_ready,     // the last record of a complete block can be taken
  output logic         final_blocked,   // that record may need all three words, so no restart with it
  output logic [1:0]   fill,            // FIFO words moved into the window
  output logic [12:0]  header,          // header of the record at the pointer
  output logic         overrun,         // the record taken last cycle ran past the end of the block
  output logic         starved,         // the block ends before the next header
  output logic [4:0]   offset,          // pointer within the first word of the window
  output logic [255:0] window_word0,
  output logic [255:0] window_word1,
  output logic [7:0]   window_byte64    // first byte of the third word
);

  logic [6:0]   pointer;
  logic [1:0]   word_count;
  logic [255:0] window_word2;
  logic [767:0] window_bytes;
  logic [6:0]   target_at   [66];
  logic [6:0]   target_low  [32];
  logic [6:0]   target_high [32];
  logic [12:0]  header_low  [32];
  logic [12:0]  header_high [32];
  logic [12:0]  header_top  [2];
  logic [6:0]   selected_target;
  logic [1:0]   word_shift;
  logic [1:0]   kept;
  logic [1:0]   restart_kept;
  logic [1:0]   kept_next;
  logic [1:0]   count_next;
  logic [1:0]   fill_normal;
  logic [1:0]   count_normal;
  logic         block_complete;
  logic         complete_normal;
  logic         header_present;
  logic         ready;
  logic [6:0]   next_position;
  logic         check_now;
  logic [1:0]   limit_now;
  logic         checked;
  logic [6:0]   checked_position;
  logic [1:0]   checked_limit;
  logic [6:0]   pointer_next;
  logic [255:0] word_next   [3];
  logic [255:0] sources     [5];
  logic [4:0]   select0;
  logic [4:0]   select1;
  logic [4:0]   select2;
  logic         window_load;
  logic         window_clock;

  function automatic logic [3:0] plane_count(input logic [2:0] code);
    plane_count = (code == 3'd7) ? 4'd8 : {1'b0, code};
  endfunction

  // offset within its word plus the length of the record that starts there
  function automatic logic [6:0] header_target(input logic [4:0] start, input logic [12:0] bits);
    if (bits[0]) begin
      header_target = {2'b00, start} + 7'd2;
    end else begin
      header_target = {2'b00, start} + 7'd2
                    + {3'b000, plane_count(bits[3:1])}
                    + {3'b000, plane_count(bits[6:4])}
                    + {3'b000, plane_count(bits[9:7])}
                    + {3'b000, plane_count(bits[12:10])};
    end
  endfunction

  // WINDOW BOOKKEEPING
  // The pointer counts from the start of the window, which drops the words before it one
  // cycle later. The shift is thus known from registers and stays out of the pointer loop.
  assign word_shift = pointer[6:5];
  assign offset = pointer[4:0];
  assign window_byte64 = window_word2[7:0];
  assign kept = (word_count > word_shift) ? word_count - word_shift : 2'd0;
  assign block_complete = final_words && (available == 2'd0);

  always_comb begin
    case (word_count)
      2'd3:    header_present = 1'b1;
      2'd2:    header_present = (pointer <= 7'd62);
      2'd1:    header_present = (pointer <= 7'd30);
      default: header_present = 1'b0;
    endcase
  end

  // NORMAL STEP
  assign fill_normal = (2'd3 - kept < available) ? 2'd3 - kept : available;
  assign count_normal = kept + fill_normal;
  assign complete_normal = final_words && (fill_normal == available);

  always_comb begin
    if (raw) begin
      ready = (count_normal != 2'd0);
      final_ready = (kept != 2'd0);
      starved = block_complete && (kept == 2'd0);
    end else begin
      ready = header_present
           && ((count_normal == 2'd3) || (count_normal == 2'd2 && offset != 5'd31) || complete_normal);
      final_ready = header_present;
      starved = block_complete && !header_present;
    end
  end

  // RESTART
  // The last record of a block is taken in the restart cycle, so the next window keeps the
  // words it needs and the next block starts behind them. From byte 30 or lower a record
  // ends within two words.
  assign restart_kept = (offset == 5'd31 || kept != 2'd3) ? kept : 2'd2;
  assign final_blocked = (restart_kept == 2'd3);
  assign advance = enable && (restart ? final_ready : ready);

  always_comb begin
    if (flush) begin
      kept_next = 2'd0;
    end else if (restart) begin
      kept_next = restart_keep ? restart_kept : 2'd0;
    end else begin
      kept_next = kept;
    end
  end

  assign fill = (2'd3 - kept_next < available) ? 2'd3 - kept_next : available;
  assign count_next = kept_next + fill;

  // NEXT POSITION FROM EVERY OFFSET
  // Each offset adds its own record length beforehand, so the loop itself only selects.
  assign window_bytes = {window_word2, window_word1, window_word0};

  always_comb begin
    for (int k = 0; k < 66; k++) begin
      target_at[k] = header_target(5'(k % 32), window_bytes[8*k +: 13]);
    end
    for (int k = 0; k < 32; k++) begin
      target_low[k] = target_at[k];
      target_high[k] = target_at[32 + k];
      header_low[k] = window_bytes[8*k +: 13];
      header_high[k] = window_bytes[8*(32 + k) +: 13];
    end
    header_top[0] = window_bytes[8*64 +: 13];
    header_top[1] = window_bytes[8*65 +: 13];
  end

  // POINTER LOOP
  always_comb begin
    case (word_shift)
      2'd0:    selected_target = target_low[offset];
      2'd1:    selected_target = target_high[offset];
      default: selected_target = target_at[64 + 32'(offset[0])];
    endcase
  end

  // a raw row is a whole word and starts at byte 0
  assign next_position = raw ? 7'd32 : selected_target;

  always_comb begin
    if (flush) begin
      pointer_next = 7'd0;
    end else if (restart) begin
      pointer_next = {kept_next, 5'b00000};
    end else if (advance) begin
      pointer_next = next_position;
    end else begin
      pointer_next = {2'b00, offset};
    end
  end

  // OVERRUN CHECK
  // The end of the record taken is compared in the next cycle, because the decoders end
  // late in this one.
  assign check_now = advance && (restart || complete_normal);
  assign limit_now = restart ? kept : count_normal;
  assign overrun = checked && (checked_position > {checked_limit, 5'b00000});

  // HEADER FIELDS
  always_comb begin
    case (word_shift)
      2'd0:    header = header_low[offset];
      2'd1:    header = header_high[offset];
      default: header = header_top[offset[0]];
    endcase
  end

  // WINDOW UPDATE
  // One-hot selects, so the wide multiplexers see only registered or shallow controls.
  always_comb begin
    select0 = '0;
    select1 = '0;
    select2 = '0;

    if (kept_next == 2'd0) begin
      select0[3] = 1'b1;
    end else begin
      select0[{1'b0, word_shift}] = 1'b1;
    end

    if (kept_next >= 2'd2) begin
      select1[{1'b0, word_shift} + 3'd1] = 1'b1;
    end else if (kept_next == 2'd1) begin
      select1[3] = 1'b1;
    end else begin
      select1[4] = 1'b1;
    end

    if (kept_next == 2'd3) begin
      select2[2] = 1'b1;
    end else if (kept_next == 2'd2) begin
      select2[3] = 1'b1;
    end else begin
      select2[4] = 1'b1;
    end
  end

  assign sources[0] = window_word0;
  assign sources[1] = window_word1;
  assign sources[2] = window_word2;
  assign sources[3] = fifo_word0;
  assign sources[4] = fifo_word1;

  always_comb begin
    word_next[0] = '0;
    word_next[1] = '0;
    word_next[2] = '0;
    for (int j = 0; j < 5; j++) begin
      word_next[0] = word_next[0] | ({256{select0[j]}} & sources[j]);
      word_next[1] = word_next[1] | ({256{select1[j]}} & sources[j]);
      word_next[2] = word_next[2] | ({256{select2[j]}} & sources[j]);
    end
  end

  // the clock gate enable leaves out the restart detail, so it settles early
  assign window_load = restart || flush || (word_shift != 2'd0) || (word_count != 2'd3 && available != 2'd0);

  acc_clock_gate u_window_gate (
    .clk       (core_clk),
    .enable    (window_load),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_word0 <= word_next[0];
    window_word1 <= word_next[1];
    window_word2 <= word_next[2];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pointer <= 7'd0;
      word_count <= 2'd0;
      checked <= 1'b0;
    end else begin
      pointer <= pointer_next;
      word_count <= count_next;
      checked <= check_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (check_now) begin
      checked_position <= next_position;
      checked_limit <= limit_now;
    end
  end

endmodule
