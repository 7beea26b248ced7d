// Block decoder of the reload path: records to rows, one row a cycle at 32 lanes.
module acc_unpacker #(
  parameter int LANES = 32,
  parameter int ROW_CREDITS = 3          // rows each staging write buffer holds, at most 3
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         desc_valid,        // head of the descriptor queue
  input  logic [2:0]   desc_slot,
  input  logic         desc_raw,
  input  logic         desc_error,
  input  logic [5:0]   desc_words,
  output logic         desc_pop,

  input  logic [4:0]   fifo_count,        // words in the read-data FIFO
  input  logic [255:0] fifo_word0,
  input  logic [255:0] fifo_word1,
  input  logic         fifo_error0,
  input  logic         fifo_error1,
  output logic [1:0]   fifo_pop,

  input  logic [3:0]   row_written,       // one staging SRAM took a row
  output logic         row_valid,
  output logic [255:0] row_data,
  output logic [1:0]   row_bank,          // staging SRAM, row mod 4
  output logic [5:0]   row_address,       // slot x 8 + row / 4

  output logic         tile_done,
  output logic [2:0]   tile_slot,
  output logic         tile_error
);

  localparam int PASSES = 32 / LANES;
  localparam int GROUPS = LANES / 8;

  typedef enum logic [1:0] {
    KIND_LITERAL,
    KIND_REPEAT,
    KIND_RAW,
    KIND_DUMMY
  } row_kind_t;

  // BLOCK STATE
  logic         active;
  logic [2:0]   slot;
  logic         raw;
  logic         broken;             // no more records are read from this block
  logic [5:0]   words_left;         // block words still in the FIFO or on their way
  logic [5:0]   rows;               // rows issued
  logic [4:0]   run_left;           // rows of a run record still to issue
  logic [1:0]   credit [4];
  logic         pass_wait;

  // HEADER POINTER
  logic         pointer_restart;
  logic         pointer_restart_keep;
  logic         pointer_flush;
  logic         pointer_enable;
  logic [1:0]   pointer_available;
  logic         pointer_final_words;
  logic         advance;
  logic         final_ready;
  logic         final_blocked;
  logic [1:0]   fill;
  logic [12:0]  header;
  logic         overrun;
  logic         starved;
  logic [4:0]   offset;
  logic [255:0] window_word0;
  logic [255:0] window_word1;
  logic [7:0]   window_byte64;

  // STEP SIGNALS
  logic [5:0]   words_new;
  logic [1:0]   available_current;
  logic [1:0]   available_new;
  logic         credit_ok;
  logic         may_issue;
  logic         row_pending;
  logic         last_row;
  logic         issue_dummy;
  logic         issue_repeat;
  logic         issue;
  logic         keep_ready;
  logic         tile_end;
  logic         start;
  logic         popped_error;
  logic         run_overflow;
  logic         starve_error;
  logic         overrun_current;
  logic         error_now;
  logic         record_run;

  // TILE END
  logic         finishing;
  logic [2:0]   finishing_slot;
  logic         finishing_error;

  // PIPELINE
  logic         issue_valid;
  row_kind_t    issue_kind;
  logic [4:0]   issue_row;
  logic [2:0]   issue_slot;
  logic [4:0]   issue_offset;
  logic         record_valid;
  row_kind_t    record_kind;
  logic [4:0]   record_row;
  logic [2:0]   record_slot;
  logic [255:0] record;             // planes of each group from byte 0 of its 64 bits, or a raw row
  logic [255:0] group_bytes;
  logic [3:0]   header_planes [4];
  logic [4:0]   header_start  [4];
  logic [3:0]   issue_planes  [4];
  logic [4:0]   issue_start   [4];
  logic [3:0]   planes        [4];
  logic [519:0] extract_source;
  logic         record_clock;
  logic         pass;
  logic         pass_last;
  logic [8*LANES-1:0] delta;
  logic [8*LANES-1:0] previous;
  logic [8*LANES-1:0] raw_part;
  logic [8*LANES-1:0] row_part;
  logic [255:0] row_register;
  logic         row_clock;
  logic         row_load;

  function automatic logic [3:0] plane_count(input logic [2:0] code);
    plane_count = (code == 3'd7) ? 4'd8 : {1'b0, code};
  endfunction

  function automatic logic [1:0] at_most_two(input logic [5:0] words, input logic [4:0] count);
    logic [5:0] least;
    least = (words < {1'b0, count}) ? words : {1'b0, count};
    at_most_two = (least > 6'd2) ? 2'd2 : least[1:0];
  endfunction

  acc_header_pointer u_header_pointer (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .restart             (pointer_restart),
    .restart_keep        (pointer_restart_keep),
    .flush               (pointer_flush),
    .enable              (pointer_enable),
    .raw                 (raw),
    .available           (pointer_available),
    .final_words         (pointer_final_words),
    .fifo_word0          (fifo_word0),
    .fifo_word1          (fifo_word1),
    .advance             (advance),
    .final_ready         (final_ready),
    .final_blocked       (final_blocked),
    .fill                (fill),
    .header              (header),
    .overrun             (overrun),
    .starved             (starved),
    .offset              (offset),
    .window_word0        (window_word0),
    .window_word1        (window_word1),
    .window_byte64       (window_byte64)
  );

  // WORDS AT THE FIFO HEAD
  assign words_new = desc_words;
  assign available_current = at_most_two(words_left, fifo_count);
  assign available_new = at_most_two(words_new, fifo_count);

  // ROW ISSUE
  // A row may be issued only with a free place for it in its staging write buffer.
  assign credit_ok = (credit[rows[1:0]] != 2'd0);
  assign may_issue = active && credit_ok && !pass_wait;
  assign row_pending = (rows != 6'd32);
  assign last_row = (rows == 6'd31);

  assign pointer_enable = may_issue && row_pending && !broken && (run_left == 5'd0);
  assign issue_dummy = may_issue && row_pending && broken;
  assign issue_repeat = may_issue && row_pending && !broken && (run_left != 5'd0);
  assign issue = issue_dummy || issue_repeat || advance;

  // BLOCK CHANGE
  // The next block starts in the cycle of the last row, behind the words its record needs.
  assign keep_ready = pointer_enable && last_row && final_ready && !final_blocked;
  assign tile_end = active && (words_left == 6'd0)
                 && ((rows == 6'd32) || (last_row && (issue_dummy || issue_repeat || keep_ready)));
  assign start = desc_valid && (!active || tile_end);

  assign pointer_restart = start;
  assign pointer_restart_keep = keep_ready;
  assign pointer_flush = active && !start && (broken || !row_pending) && (words_left != 6'd0);

  always_comb begin
    if (start) begin
      pointer_available = available_new;
      pointer_final_words = (available_new == words_new[1:0]) && (words_new <= 6'd2);
    end else if (active) begin
      pointer_available = available_current;
      pointer_final_words = (available_current == words_left[1:0]) && (words_left <= 6'd2);
    end else begin
      pointer_available = 2'd0;
      pointer_final_words = 1'b1;
    end
  end

  assign fifo_pop = fill;
  assign desc_pop = start;

  // ERRORS
  assign popped_error = (fill != 2'd0 && fifo_error0) || (fill == 2'd2 && fifo_error1);
  assign record_run = header[0] && !raw;
  assign run_overflow = advance && record_run && ({1'b0, rows[4:0]} + {1'b0, header[5:1]} >= 6'd32);
  assign starve_error = pointer_enable && starved;
  assign overrun_current = overrun && !finishing;
  assign error_now = run_overflow || starve_error || overrun_current || (popped_error && !start);

  // BLOCK REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 3'd0;
      raw <= 1'b0;
      broken <= 1'b0;
      words_left <= 6'd0;
      rows <= 6'd0;
      run_left <= 5'd0;
    end else if (start) begin
      active <= 1'b1;
      slot <= desc_slot;
      raw <= desc_raw;
      broken <= desc_error || popped_error;
      words_left <= words_new - {4'd0, fill};
      rows <= 6'd0;
      run_left <= 5'd0;
    end else begin
      if (tile_end) begin
        active <= 1'b0;
      end
      if (error_now) begin
        broken <= 1'b1;
      end
      words_left <= words_left - {4'd0, fill};
      if (issue) begin
        rows <= rows + 6'd1;
      end
      if (error_now || broken) begin
        run_left <= 5'd0;
      end else if (advance && record_run) begin
        run_left <= header[5:1];
      end else if (issue_repeat) begin
        run_left <= run_left - 5'd1;
      end
    end
  end

  // ROW CREDITS
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < 4; j++) begin
      if (!rst_n) begin
        credit[j] <= 2'(ROW_CREDITS);
      end else begin
        credit[j] <= credit[j] + {1'b0, row_written[j]} - {1'b0, issue && (rows[1:0] == 2'(j))};
      end
    end
  end

  // ROW PACING
  // At 16 lanes a row takes two passes, so a row is issued every other cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pass_wait <= 1'b0;
    end else if (PASSES > 1) begin
      pass_wait <= issue;
    end else begin
      pass_wait <= 1'b0;
    end
  end

  // TILE COMPLETION
  // An overrun is flagged a cycle after its record, so a tile is reported one cycle late.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      finishing <= tile_end;
      tile_done <= finishing;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tile_end) begin
      finishing_slot <= slot;
      finishing_error <= broken || error_now;
    end
    if (finishing) begin
      tile_slot <= finishing_slot;
      tile_error <= finishing_error || overrun;
    end
  end

  // PLANE OFFSETS
  // Each group's planes follow those of the groups before it. The offsets come from the
  // header at the pointer, so the extraction stage starts from registers.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      header_planes[g] = plane_count(header[3*g+1 +: 3]);
    end
    header_start[0] = 5'd2;
    for (int g = 1; g < 4; g++) begin
      header_start[g] = header_start[g-1] + {1'b0, header_planes[g-1]};
    end
  end

  // ISSUE STAGE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      issue_row <= rows[4:0];
      issue_slot <= slot;
      issue_offset <= offset;
      for (int g = 0; g < 4; g++) begin
        issue_planes[g] <= header_planes[g];
        issue_start[g] <= header_start[g];
      end
      if (issue_dummy) begin
        issue_kind <= KIND_DUMMY;
      end else if (issue_repeat || record_run) begin
        issue_kind <= KIND_REPEAT;
      end else if (raw) begin
        issue_kind <= KIND_RAW;
      end else begin
        issue_kind <= KIND_LITERAL;
      end
    end
  end

  // PLANE EXTRACTION
  // The window has dropped the words before the record, so the record starts at the offset
  // within word 0, and each group's planes at that offset plus the group's start. A raw
  // row is word 0 itself.
  assign extract_source = {window_byte64, window_word1, window_word0};

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [5:0] position;
      position = {1'b0, issue_offset} + {1'b0, issue_start[g]};
      group_bytes[64*g +: 64] = extract_source[{1'b0, position, 3'b000} +: 64];
    end
  end

  acc_clock_gate u_record_gate (
    .clk       (core_clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (issue_kind == KIND_RAW) begin
      record <= window_word0;
    end else begin
      record <= group_bytes;
    end
    for (int g = 0; g < 4; g++) begin
      planes[g] <= issue_planes[g];
    end
    record_kind <= issue_kind;
    record_row <= issue_row;
    record_slot <= issue_slot;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= issue_valid;
    end
  end

  // PASSES
  // At 16 lanes the second pass takes the upper two groups in the cycle after the first.
  // The row register shifts by half a row each pass, so each pass adds to its lower half.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pass <= 1'b0;
    end else begin
      pass <= (PASSES > 1) && record_valid;
    end
  end

  assign pass_last = (PASSES == 1) || pass;

  // INVERSE TRANSPOSE AND ZIGZAG
  always_comb begin
    for (int k = 0; k < GROUPS; k++) begin
      logic [1:0]  group;
      logic [63:0] plane_bytes;
      logic [7:0]  z;
      group = 2'(k) + (pass ? 2'(GROUPS) : 2'd0);
      plane_bytes = record[64*group +: 64];
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          z[j] = plane_bytes[8*j + i] && (4'(j) < planes[group]);
        end
        delta[8*(8*k + i) +: 8] = {1'b0, z[7:1]} ^ {8{z[0]}};
      end
    end
  end

  // RUNNING ROW
  always_comb begin
    previous = row_register[8*LANES-1:0];
    raw_part = pass ? record[255 -: 8*LANES] : record[8*LANES-1:0];
    if (record_row == 5'd0) begin
      previous = '0;
    end

    case (record_kind)
      KIND_LITERAL: begin
        for (int l = 0; l < LANES; l++) begin
          row_part[8*l +: 8] = previous[8*l +: 8] + delta[8*l +: 8];
        end
      end
      KIND_RAW: row_part = raw_part;
      default:  row_part = previous;
    endcase
  end

  assign row_load = record_valid || pass;

  acc_clock_gate u_row_gate (
    .clk       (core_clk),
    .enable    (row_load),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  if (PASSES > 1) begin : g_half_rows
    always_ff @(posedge row_clock) begin
      row_register <= {row_part, row_register[255:8*LANES]};
    end
  end else begin : g_whole_rows
    always_ff @(posedge row_clock) begin
      row_register <= row_part;
    end
  end

  always_ff @(posedge row_clock) begin
    if (pass_last) begin
      row_bank <= record_row[1:0];
      row_address <= {record_slot, record_row[4:2]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_load && pass_last;
    end
  end

  assign row_data = row_register;

endmodule
