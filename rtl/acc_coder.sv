// Spill coder: row fetch, record forming, packing and word assembly.
module acc_coder #(
  parameter int LANES = 32
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // input buffer
  input  logic               tile_ready,
  output logic               tile_start,
  output logic               read_enable,
  input  logic [LANES*8-1:0] read_data,
  input  logic [11:0]        read_codes,
  input  logic               read_next_zero,

  // tile admission
  input  logic               start_allowed,
  input  logic               space_available,
  input  logic               advance,          // the whole pipeline moves

  // tile decision, taken with the first record
  input  logic               decision_raw,
  input  logic [4:0]         decision_length,
  output logic               reserve_valid,
  output logic [5:0]         reserve_words,

  // block words in order, 0 to 2 a cycle
  output logic [1:0]         word_count,
  output logic [255:0]       word_first,
  output logic [255:0]       word_second
);

  localparam int SEGMENTS     = 32 / LANES;
  localparam int SEGMENT_BITS = 8 * LANES;
  localparam int RECORD_BYTES = LANES + 2;

  // ROW FETCH
  logic       active;
  logic [4:0] row;
  logic       segment;
  logic       last_segment;
  logic       last_read;
  logic       fetch_zero;

  assign last_segment = (SEGMENTS == 1) | segment;
  assign tile_start   = !active & tile_ready & start_allowed & space_available & advance;
  assign read_enable  = (active | tile_start) & advance;
  assign last_read    = (row == 5'd31) & last_segment;
  assign fetch_zero   = (read_codes == 12'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      row     <= 5'd0;
      segment <= 1'b0;
    end else if (read_enable) begin
      active  <= !last_read;
      segment <= !last_segment;
      if (last_segment) begin
        row <= row + 5'd1;
      end
    end
  end

  // FETCH REGISTER
  logic                    fetch_valid;
  logic                    fetch_clock;
  logic [SEGMENT_BITS-1:0] fetch_data;
  logic [11:0]             fetch_codes;
  logic                    fetch_row_first;
  logic                    fetch_segment;
  logic                    fetch_tile_first;
  logic                    fetch_tile_last;
  logic                    fetch_run_end;

  acc_clock_gate u_fetch_gate (
    .clk       (core_clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (fetch_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (advance) begin
      fetch_valid <= read_enable;
    end
  end

  always_ff @(posedge fetch_clock) begin
    fetch_data       <= read_data;
    fetch_codes      <= read_codes;
    fetch_row_first  <= (row == 5'd0);
    fetch_segment    <= segment;
    fetch_tile_first <= (row == 5'd0) & !segment;
    fetch_tile_last  <= last_read;
    fetch_run_end    <= fetch_zero & ((row == 5'd31) | !read_next_zero);
  end

  // RECORDS
  logic                      record_valid;
  logic [8*RECORD_BYTES-1:0] record_data;
  logic [SEGMENT_BITS-1:0]   record_raw;
  logic [5:0]                record_length;
  logic                      record_first;
  logic                      record_last;

  acc_record #(
    .LANES (LANES)
  ) u_record (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .row_valid      (fetch_valid),
    .row_data       (fetch_data),
    .row_codes      (fetch_codes),
    .row_first      (fetch_row_first),
    .row_segment    (fetch_segment),
    .row_run_end    (fetch_run_end),
    .tile_first     (fetch_tile_first),
    .tile_last      (fetch_tile_last),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_raw     (record_raw),
    .record_length  (record_length),
    .record_first   (record_first),
    .record_last    (record_last)
  );

  // RAW OR CODED
  // The pre-scan decides a tile three cycles after its last beat arrives, which is the earliest the first
  // record can get here, so a tile may start while its last beat is still on the input.
  logic                      tile_raw;
  logic                      raw;
  logic [8*RECORD_BYTES-1:0] pack_data;
  logic [5:0]                pack_length;

  assign raw           = record_first ? decision_raw : tile_raw;
  assign pack_data     = raw ? (8*RECORD_BYTES)'(record_raw) : record_data;
  assign pack_length   = raw ? 6'(LANES) : record_length;
  assign reserve_valid = record_valid & record_first & advance;
  assign reserve_words = decision_raw ? 6'd32 : {1'b0, decision_length} + 6'd1;

  always_ff @(posedge core_clk) begin
    if (reserve_valid) begin
      tile_raw <= decision_raw;
    end
  end

  // PACKING
  logic                           window_valid;
  logic [8*(RECORD_BYTES+31)-1:0] window_data;
  logic [1:0]                     window_words;
  logic                           window_first;
  logic                           window_flush;

  acc_pack_shift #(
    .RECORD_BYTES (RECORD_BYTES)
  ) u_shift (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .record_valid  (record_valid),
    .record_data   (pack_data),
    .record_length (pack_length),
    .record_first  (record_first),
    .record_last   (record_last),
    .window_valid  (window_valid),
    .window_data   (window_data),
    .window_words  (window_words),
    .window_first  (window_first),
    .window_flush  (window_flush)
  );

  acc_pack_assembly #(
    .RECORD_BYTES (RECORD_BYTES)
  ) u_assembly (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .window_valid (window_valid),
    .window_data  (window_data),
    .window_words (window_words),
    .window_first (window_first),
    .window_flush (window_flush),
    .word_count   (word_count),
    .word_first   (word_first),
    .word_second  (word_second)
  );

endmodule
