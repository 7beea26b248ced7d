`timescale 1ns/1ps
package acc_tb_pkg;

  typedef logic [255:0]  word_t;
  typedef logic [1023:0] beat_t;
  typedef logic [8191:0] tile_t;   // row r (or block word r) in bits 256r+255 to 256r

  localparam int LANES = 32;
  localparam int SLICES = 4;
  localparam int SLOTS = 32;
  localparam int TILES = 2048;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_EXOKAY = 2'b01;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_BASE0_LO = 12'h010;
  localparam logic [11:0] REG_BASE0_HI = 12'h014;
  localparam logic [11:0] REG_LIMIT0 = 12'h018;
  localparam logic [11:0] REG_BASE1_LO = 12'h020;
  localparam logic [11:0] REG_BASE1_HI = 12'h024;
  localparam logic [11:0] REG_LIMIT1 = 12'h028;
  localparam logic [11:0] REG_SPILL_TILES = 12'h040;
  localparam logic [11:0] REG_TABLE_ADDR = 12'h080;
  localparam logic [11:0] REG_TABLE_DATA = 12'h084;
  localparam logic [11:0] REG_TABLE_INFO = 12'h088;
  localparam logic [11:0] REG_TABLE_CMD = 12'h08C;
  localparam logic [11:0] REG_INJECT_LO = 12'h090;
  localparam logic [11:0] REG_INJECT_HI = 12'h094;
  localparam logic [31:0] ID_VALUE = 32'h0ACC0001;

  // counters in address order from 0x040
  localparam int COUNT_SPILL_TILES = 0;
  localparam int COUNT_PARTIAL_BEATS = 1;
  localparam int COUNT_ABORTED_TILES = 2;
  localparam int COUNT_WRITE_ERRORS = 3;
  localparam int COUNT_LIMIT_DROPS = 4;
  localparam int COUNT_RELOAD_TILES = 5;
  localparam int COUNT_RELOAD_ERRORS = 6;
  localparam int COUNT_ECC_CORRECTED = 7;
  localparam int COUNT_ECC_UNCORRECTABLE = 8;
  localparam int COUNT_LAYERS = 9;
  localparam int COUNTERS = 10;

  function automatic string counter_name(int index);
    case (index)
      COUNT_SPILL_TILES: return "SPILL_TILES";
      COUNT_PARTIAL_BEATS: return "PARTIAL_BEATS";
      COUNT_ABORTED_TILES: return "ABORTED_TILES";
      COUNT_WRITE_ERRORS: return "WRITE_ERRORS";
      COUNT_LIMIT_DROPS: return "LIMIT_DROPS";
      COUNT_RELOAD_TILES: return "RELOAD_TILES";
      COUNT_RELOAD_ERRORS: return "RELOAD_ERRORS";
      COUNT_ECC_CORRECTED: return "ECC_CORRECTED";
      COUNT_ECC_UNCORRECTABLE: return "ECC_UNCORRECTABLE";
      default: return "LAYERS";
    endcase
  endfunction

  // one register access as the master saw it
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] write_data;
    logic [31:0] read_data;
    realtime     request_time;
    realtime     ack_time;
    bit          abandoned;
  } csr_result_t;

  // RANDOM NUMBERS
  // an own generator keeps runs repeatable in both simulators
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = {32'h9E3779B9, seed} ^ 64'h2545F4914F6CDD1D;
    if (random_state == 0) begin
      random_state = 64'h1;
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic word_t random_word();
    word_t word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = random32();
    end
    return word;
  endfunction

  // ERRORS AND THE VERDICT
  int error_count = 0;
  string first_error = "";
  bit bench_finished = 0;

  function automatic void finish_bench();
    if (bench_finished) begin
      return;
    end
    bench_finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (bench_finished) begin
      return;
    end
    $display("ERROR at %t: %s", $realtime, message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    if (error_count >= 20) begin
      finish_bench();
    end
  endfunction

  function automatic void note(string message);
    $display("%t: %s", $realtime, message);
  endfunction

  localparam int SECDED_CLEAN = 0;
  localparam int SECDED_CORRECTED = 1;
  localparam int SECDED_UNCORRECTABLE = 2;

  // CODER, DECODER, CHECK BITS AND TILE SHAPES
  // Class methods are compiled once; package functions would be copied into every caller.
  class codec;

    // DELTA AND ZIGZAG
    static function logic [7:0] zigzag(logic [7:0] delta);
      return {delta[6:0], 1'b0} ^ {8{delta[7]}};
    endfunction

    static function logic [7:0] unzigzag(logic [7:0] code);
      return {1'b0, code[7:1]} ^ {8{code[0]}};
    endfunction

    static function int plane_count(int code);
      return (code == 7) ? 8 : code;
    endfunction

    static function int bit_length(logic [7:0] value);
      for (int i = 7; i >= 0; i--) begin
        if (value[i]) begin
          return i + 1;
        end
      end
      return 0;
    endfunction

    static function word_t tile_row(tile_t tile, int row);
      return tile[256*row +: 256];
    endfunction

    static function beat_t tile_beat(tile_t tile, int beat);
      return tile[1024*beat +: 1024];
    endfunction

    // CODER
    // Returns the block in the same layout as a tile, word k in bits 256k+255 to 256k,
    // its length in words, and the raw flag.
    static function void encode_tile(input tile_t tile, output tile_t block, output int words,
                                        output bit raw);
      int position;
      int row;
      word_t previous;
      block = '0;
      position = 0;
      row = 0;
      previous = '0;
      while (row < 32) begin
        word_t current;
        logic [7:0] codes [32];
        bit zero;
        current = tile_row(tile, row);
        zero = 1;
        for (int lane = 0; lane < 32; lane++) begin
          codes[lane] = zigzag(current[8*lane +: 8] - previous[8*lane +: 8]);
          if (codes[lane] != 0) begin
            zero = 0;
          end
        end
        if (zero) begin
          int count;
          logic [15:0] header;
          count = 1;
          while (row + count < 32 && tile_row(tile, row + count) == tile_row(tile, row + count - 1)) begin
            count++;
          end
          header = 16'(1 | ((count - 1) << 1));
          if (position + 2 <= 1024) begin
            block[8*position +: 16] = header;
          end
          position += 2;
          row += count;
          previous = tile_row(tile, row - 1);
        end else begin
          int group_code [4];
          logic [15:0] header;
          for (int group = 0; group < 4; group++) begin
            logic [7:0] largest;
            int width;
            largest = 0;
            for (int i = 0; i < 8; i++) begin
              if (codes[8*group + i] > largest) begin
                largest = codes[8*group + i];
              end
            end
            width = bit_length(largest);
            group_code[group] = (width >= 7) ? 7 : width;
          end
          header = 16'((group_code[0] << 1) | (group_code[1] << 4) | (group_code[2] << 7) |
                       (group_code[3] << 10));
          if (position + 2 <= 1024) begin
            block[8*position +: 16] = header;
          end
          position += 2;
          for (int group = 0; group < 4; group++) begin
            for (int plane = 0; plane < plane_count(group_code[group]); plane++) begin
              logic [7:0] plane_byte;
              for (int i = 0; i < 8; i++) begin
                plane_byte[i] = codes[8*group + i][plane];
              end
              if (position < 1024) begin
                block[8*position +: 8] = plane_byte;
              end
              position++;
            end
          end
          previous = current;
          row++;
        end
      end
      words = (position + 31) / 32;
      raw = 0;
      if (words >= 32) begin
        block = tile;
        words = 32;
        raw = 1;
      end
    endfunction

    // DECODER
    // Decodes the first words of a block as the specification's decoder does; error is set for a
    // malformed block.
    static function void decode_block(input tile_t block, input int words, input bit raw,
                                         output tile_t tile, output bit error);
      int limit;
      int position;
      int row;
      word_t previous;
      tile = '0;
      error = 0;
      if (raw) begin
        tile = block;
        return;
      end
      limit = 32 * words;
      position = 0;
      row = 0;
      previous = '0;
      while (row < 32) begin
        logic [15:0] header;
        if (position + 2 > limit) begin
          error = 1;
          return;
        end
        header = block[8*position +: 16];
        position += 2;
        if (header[0]) begin
          int count;
          count = int'(header[5:1]) + 1;
          if (row + count > 32) begin
            error = 1;
            return;
          end
          for (int i = 0; i < count; i++) begin
            tile[256*(row + i) +: 256] = previous;
          end
          row += count;
        end else begin
          int group_code [4];
          int needed;
          word_t current;
          group_code[0] = int'(header[3:1]);
          group_code[1] = int'(header[6:4]);
          group_code[2] = int'(header[9:7]);
          group_code[3] = int'(header[12:10]);
          needed = 0;
          for (int group = 0; group < 4; group++) begin
            needed += plane_count(group_code[group]);
          end
          if (position + needed > limit) begin
            error = 1;
            return;
          end
          for (int group = 0; group < 4; group++) begin
            logic [7:0] codes [8];
            for (int i = 0; i < 8; i++) begin
              codes[i] = 0;
            end
            for (int plane = 0; plane < plane_count(group_code[group]); plane++) begin
              logic [7:0] plane_byte;
              plane_byte = block[8*position +: 8];
              position++;
              for (int i = 0; i < 8; i++) begin
                codes[i][plane] = plane_byte[i];
              end
            end
            for (int i = 0; i < 8; i++) begin
              current[8*(8*group + i) +: 8] = previous[8*(8*group + i) +: 8] + unzigzag(codes[i]);
            end
          end
          tile[256*row +: 256] = current;
          previous = current;
          row++;
        end
      end
    endfunction

    // SEC-DED (39,32)
    static function logic [6:0] secded_check_bits(logic [31:0] data);
      logic [5:0] check;
      int index;
      check = 0;
      index = 0;
      for (int position = 1; position <= 38; position++) begin
        if ((position & (position - 1)) != 0) begin
          if (data[index]) begin
            check ^= 6'(position);
          end
          index++;
        end
      end
      return {^data ^ ^check, check};
    endfunction

    static function logic [38:0] secded_encode(logic [31:0] data);
      return {secded_check_bits(data), data};
    endfunction


    static function int secded_decode(input logic [38:0] stored, output logic [31:0] data);
      logic [5:0] syndrome;
      logic parity;
      int syndrome_value;
      syndrome = secded_check_bits(stored[31:0])[5:0] ^ stored[37:32];
      parity = ^stored;
      syndrome_value = int'(syndrome);
      data = stored[31:0];
      if (syndrome_value == 0 && !parity) begin
        return SECDED_CLEAN;
      end
      if (!parity) begin
        return SECDED_UNCORRECTABLE;
      end
      if (syndrome_value == 0 || (syndrome_value & (syndrome_value - 1)) == 0) begin
        return SECDED_CORRECTED;
      end
      if (syndrome_value <= 38) begin
        int index;
        index = 0;
        for (int position = 1; position < syndrome_value; position++) begin
          if ((position & (position - 1)) != 0) begin
            index++;
          end
        end
        data[index] = ~data[index];
        return SECDED_CORRECTED;
      end
      return SECDED_UNCORRECTABLE;
    endfunction

    // position of data bit index in the Hamming word
    static function int secded_data_position(int index);
      int count;
      count = 0;
      for (int position = 1; position <= 38; position++) begin
        if ((position & (position - 1)) != 0) begin
          if (count == index) begin
            return position;
          end
          count++;
        end
      end
      return 0;
    endfunction

    // TILE SHAPES
    // A tile of literal rows of exactly 8 bytes each (32 rows, 256 bytes): a 4:1 block of 8 words.
    static function tile_t tile_smooth();
      tile_t tile;
      word_t previous;
      int widths [8][4];
      widths[0] = '{2, 2, 1, 1};
      widths[1] = '{3, 1, 1, 1};
      widths[2] = '{0, 2, 2, 2};
      widths[3] = '{6, 0, 0, 0};
      widths[4] = '{2, 2, 2, 0};
      widths[5] = '{1, 1, 1, 3};
      widths[6] = '{0, 0, 3, 3};
      widths[7] = '{4, 1, 0, 1};
      previous = '0;
      for (int row = 0; row < 32; row++) begin
        word_t current;
        int pick;
        pick = random_below(8);
        for (int group = 0; group < 4; group++) begin
          int width;
          int marked;
          width = widths[pick][group];
          marked = random_below(8);
          for (int i = 0; i < 8; i++) begin
            logic [7:0] code;
            int lane;
            lane = 8*group + i;
            code = (width == 0) ? 8'd0 : 8'(random_below(1 << width));
            if (i == marked && width > 0) begin
              code[width - 1] = 1;
            end
            current[8*lane +: 8] = previous[8*lane +: 8] + unzigzag(code);
          end
        end
        tile[256*row +: 256] = current;
        previous = current;
      end
      return tile;
    endfunction

    // A tile whose block is exactly the given number of words: 1 for a tile of zeros, 2 and 3 from
    // one or two full literal rows and a run, 4 to 31 from 32 literal rows of that many bytes each.
    static function tile_t tile_with_words(int words);
      tile_t tile;
      word_t previous;
      int planes [4];
      int literal_rows;
      int remaining;
      int wide;
      tile = '0;
      if (words <= 1) begin
        return tile;
      end
      literal_rows = (words <= 3) ? words - 1 : 32;
      if (words <= 3) begin
        planes = '{8, 8, 8, 8};
      end else begin
        remaining = words - 2;
        wide = (remaining > 24) ? (remaining - 24 + 1) / 2 : 0;
        for (int group = 0; group < 4; group++) begin
          if (group < wide) begin
            planes[group] = 8;
            remaining -= 8;
          end
        end
        for (int group = wide; group < 4; group++) begin
          int share;
          share = (remaining + (3 - group)) / (4 - group);
          planes[group] = (share > 6) ? 6 : share;
          remaining -= planes[group];
        end
      end
      previous = '0;
      for (int row = 0; row < 32; row++) begin
        word_t current;
        current = previous;
        if (row < literal_rows) begin
          for (int group = 0; group < 4; group++) begin
            int marked;
            marked = random_below(8);
            for (int i = 0; i < 8; i++) begin
              logic [7:0] code;
              int lane;
              lane = 8*group + i;
              if (planes[group] == 0) begin
                code = 0;
              end else if (planes[group] == 8) begin
                code = 8'(random32());
                if (i == marked) begin
                  code[7] = 1;
                end
              end else begin
                code = 8'(random_below(1 << planes[group]));
                if (i == marked) begin
                  code[planes[group] - 1] = 1;
                end
              end
              current[8*lane +: 8] = previous[8*lane +: 8] + unzigzag(code);
            end
          end
        end
        tile[256*row +: 256] = current;
        previous = current;
      end
      return tile;
    endfunction

    static function tile_t tile_random();
      tile_t tile;
      for (int row = 0; row < 32; row++) begin
        tile[256*row +: 256] = random_word();
      end
      return tile;
    endfunction

    // Rows repeat, or change by deltas of a random width per group, so blocks of every length
    // from one word to raw come out.
    static function tile_t tile_mixed(int repeat_percent, int widest);
      tile_t tile;
      word_t previous;
      previous = (chance(30)) ? '0 : random_word();
      for (int row = 0; row < 32; row++) begin
        word_t current;
        if (chance(repeat_percent)) begin
          current = previous;
        end else begin
          for (int group = 0; group < 4; group++) begin
            int width;
            width = random_below(widest + 1);
            for (int i = 0; i < 8; i++) begin
              int lane;
              logic [7:0] code;
              lane = 8*group + i;
              code = (width == 0) ? 8'd0 : 8'(random_below(1 << width));
              current[8*lane +: 8] = previous[8*lane +: 8] + unzigzag(code);
            end
          end
        end
        tile[256*row +: 256] = current;
        previous = current;
      end
      return tile;
    endfunction

    static function int encoded_words(tile_t tile);
      tile_t block;
      int words;
      bit raw;
      encode_tile(tile, block, words, raw);
      return words;
    endfunction

    // TEST VECTORS
    // Reads a file of 64-digit hexadecimal lines, skipping comment lines; returns the line count or
    // -1 when the file cannot be opened.
    static function int read_words(input string path, ref word_t lines[$]);
      int file;
      string text;
      lines.delete();
      file = $fopen(path, "r");
      if (file == 0) begin
        return -1;
      end
      while ($fgets(text, file) != 0) begin
        word_t word;
        if (text.len() < 2 || text.substr(0, 1) == "//") begin
          continue;
        end
        if ($sscanf(text, "%h", word) == 1) begin
          lines.push_back(word);
        end
      end
      $fclose(file);
      return lines.size();
    endfunction

  endclass

endpackage
