// Byte offset of each record in its word and the two-stage shift that places it there.
module acc_pack_shift #(
  parameter int RECORD_BYTES = 34
) (
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           advance,

  // records in tile order
  input  logic                           record_valid,
  input  logic [8*RECORD_BYTES-1:0]      record_data,
  input  logic [5:0]                     record_length,
  input  logic                           record_first,
  input  logic                           record_last,

  // record placed in a window of words
  output logic                           window_valid,
  output logic [8*(RECORD_BYTES+31)-1:0] window_data,
  output logic [1:0]                     window_words,    // words the record completes
  output logic                           window_first,
  output logic                           window_flush     // last record leaves a partial word
);

  localparam int NEAR_BITS = 8 * (RECORD_BYTES + 7);
  localparam int FAR_BITS  = 8 * (RECORD_BYTES + 31);

  // BYTE OFFSET
  logic [4:0] offset;
  logic [4:0] position;
  logic [6:0] total;

  assign position = record_first ? 5'd0 : offset;
  assign total    = {2'd0, position} + {1'b0, record_length};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      offset <= 5'd0;
    end else if (record_valid & advance) begin
      offset <= total[4:0];
    end
  end

  // NEAR SHIFT, 0 TO 7 BYTES
  logic                 near_valid;
  logic                 near_clock;
  logic [NEAR_BITS-1:0] near_data;
  logic [1:0]           near_position;
  logic [1:0]           near_words;
  logic                 near_first;
  logic                 near_flush;

  acc_clock_gate u_near_gate (
    .clk       (core_clk),
    .enable    (record_valid & advance),
    .scan_en   (scan_en),
    .gated_clk (near_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
    end else if (advance) begin
      near_valid <= record_valid;
    end
  end

  always_ff @(posedge near_clock) begin
    near_data     <= NEAR_BITS'(record_data) << (8 * position[2:0]);
    near_position <= position[4:3];
    near_words    <= total[6:5];
    near_first    <= record_first;
    near_flush    <= record_last & (total[4:0] != 5'd0);
  end

  // FAR SHIFT, 0 TO 24 BYTES
  logic far_clock;

  acc_clock_gate u_far_gate (
    .clk       (core_clk),
    .enable    (near_valid & advance),
    .scan_en   (scan_en),
    .gated_clk (far_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= near_valid;
    end
  end

  always_ff @(posedge far_clock) begin
    window_data  <= FAR_BITS'(near_data) << (64 * near_position);
    window_words <= near_words;
    window_first <= near_first;
    window_flush <= near_flush;
  end

endmodule
