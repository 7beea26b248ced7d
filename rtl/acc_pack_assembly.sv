// Word assembly: completes 0, 1 or 2 block words a cycle from the placed records.
module acc_pack_assembly #(
  parameter int RECORD_BYTES = 34
) (
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           advance,

  input  logic                           window_valid,
  input  logic [8*(RECORD_BYTES+31)-1:0] window_data,
  input  logic [1:0]                     window_words,
  input  logic                           window_first,
  input  logic                           window_flush,

  output logic [1:0]                     word_count,
  output logic [255:0]                   word_first,
  output logic [255:0]                   word_second
);

  logic [767:0] window;
  logic [255:0] partial;             // bytes of the open word, zero above the offset
  logic         flush_pending;
  logic [255:0] open_word;

  assign window    = 768'(window_data);
  assign open_word = (window_first ? '0 : partial) | window[255:0];

  // WORD SELECT
  // The partial word of a tile goes out one cycle after its last record, beside the next tile's first
  // record, which starts at offset 0 and completes at most one word, so no cycle carries three.
  always_comb begin
    if (flush_pending) begin
      word_count  = (window_valid & (window_words != 2'd0)) ? 2'd2 : 2'd1;
      word_first  = partial;
      word_second = open_word;
    end else begin
      word_count  = window_valid ? window_words : 2'd0;
      word_first  = open_word;
      word_second = window[511:256];
    end
    if (!advance) begin
      word_count = 2'd0;
    end
  end

  // OPEN WORD
  logic partial_clock;

  acc_clock_gate u_partial_gate (
    .clk       (core_clk),
    .enable    (window_valid & advance),
    .scan_en   (scan_en),
    .gated_clk (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    case (window_words)
      2'd0:    partial <= open_word;
      2'd1:    partial <= window[511:256];
      default: partial <= window[767:512];
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (advance) begin
      flush_pending <= window_valid & window_flush;
    end
  end

endmodule
