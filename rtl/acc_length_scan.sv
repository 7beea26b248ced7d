// Coded length of a spill tile, summed beat by beat as the rows arrive.
module acc_length_scan (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          beat_valid,
  input  logic [2:0]    beat_number,
  input  logic [1023:0] beat_data,
  output logic [47:0]   scan_codes,       // width code of each row and group, one cycle after the beat
  output logic          decision_valid,
  output logic          decision_raw,
  output logic [4:0]    decision_length   // words minus one
);

  // mask bit 6 stands for zigzag bits 7 and 6, which both give code 7
  function automatic logic [2:0] width_code(input logic [6:0] mask);
    logic [2:0] code;
    code = 3'd0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (mask[bit_index]) begin
        code = 3'(bit_index + 1);
      end
    end
    return code;
  endfunction

  // Byte difference with a carry-select upper nibble, because a ripple subtractor is too slow here.
  function automatic logic [7:0] byte_difference(input logic [7:0] current, input logic [7:0] previous);
    logic [4:0] low;
    logic [3:0] high_borrow;
    logic [3:0] high_clear;
    low         = {1'b0, current[3:0]} - {1'b0, previous[3:0]};
    high_clear  = current[7:4] - previous[7:4];
    high_borrow = current[7:4] - previous[7:4] - 4'd1;
    return {low[4] ? high_borrow : high_clear, low[3:0]};
  endfunction

  function automatic logic [3:0] plane_count(input logic [2:0] code);
    return (code == 3'd7) ? 4'd8 : {1'b0, code};
  endfunction

  // STAGE 1: DELTA, ZIGZAG AND GROUP MASKS
  logic [111:0] beat_masks;
  logic [255:0] last_row;
  logic         last_row_clock;
  logic         last_row_used;     // the next beat is not beat 0

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_row_used <= 1'b0;
    end else if (beat_valid) begin
      last_row_used <= (beat_number != 3'd7);
    end
  end

  acc_clock_gate u_last_row_gate (
    .clk       (core_clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (last_row_clock)
  );

  always_ff @(posedge last_row_clock) begin
    last_row <= beat_data[1023:768];
  end

  always_comb begin
    logic [255:0] previous;
    logic [255:0] current;
    logic [7:0]   delta;
    logic [7:0]   zigzag;
    logic [7:0]   mask;
    for (int row = 0; row < 4; row++) begin
      current = beat_data[256*row +: 256];
      if (row == 0) begin
        previous = last_row & {256{last_row_used}};
      end else begin
        previous = beat_data[256*(row-1) +: 256];
      end
      for (int group = 0; group < 4; group++) begin
        mask = '0;
        for (int lane = 8 * group; lane < 8 * group + 8; lane++) begin
          delta  = byte_difference(current[8*lane +: 8], previous[8*lane +: 8]);
          zigzag = {delta[6:0], 1'b0} ^ {8{delta[7]}};
          mask   = mask | zigzag;
        end
        beat_masks[28*row + 7*group +: 7] = {mask[7] | mask[6], mask[5:0]};
      end
    end
  end

  logic         scan_valid;
  logic         scan_first;
  logic         scan_last;
  logic         scan_clock;
  logic [111:0] scan_masks;

  acc_clock_gate u_scan_gate (
    .clk       (core_clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (scan_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= beat_valid;
    end
  end

  always_ff @(posedge scan_clock) begin
    scan_masks <= beat_masks;
    scan_first <= (beat_number == 3'd0);
    scan_last  <= (beat_number == 3'd7);
  end

  // STAGE 2: WIDTH CODES AND RECORD LENGTHS
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      scan_codes[3*index +: 3] = width_code(scan_masks[7*index +: 7]);
    end
  end

  logic       last_zero;
  logic [7:0] beat_sum;
  logic       row_zero [4];

  always_comb begin
    logic previous_nonzero;
    beat_sum = '0;
    for (int row = 0; row < 4; row++) begin
      row_zero[row] = (scan_masks[28*row +: 28] == 28'd0);
    end
    for (int row = 0; row < 4; row++) begin
      if (row == 0) begin
        previous_nonzero = scan_first | !last_zero;
      end else begin
        previous_nonzero = !row_zero[row-1];
      end
      for (int group = 0; group < 4; group++) begin
        beat_sum = beat_sum + 8'(plane_count(scan_codes[12*row + 3*group +: 3]));
      end
      // a literal row and the first row of a run each carry a 2-byte header
      if (!row_zero[row] || previous_nonzero) begin
        beat_sum = beat_sum + 8'd2;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (scan_valid) begin
      last_zero <= row_zero[3];
    end
  end

  logic       sum_valid;
  logic       sum_first;
  logic       sum_last;
  logic [7:0] sum_bytes;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= scan_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (scan_valid) begin
      sum_first <= scan_first;
      sum_last  <= scan_last;
      sum_bytes <= beat_sum;
    end
  end

  // STAGE 3: TILE SUM
  // The sum is kept as length minus one, so the word count and the raw test read straight off bits 10 to 5.
  logic [10:0] length_minus_one;
  logic [10:0] total;

  assign total = (sum_first ? 11'h7ff : length_minus_one) + {3'd0, sum_bytes};

  always_ff @(posedge core_clk) begin
    if (sum_valid) begin
      length_minus_one <= total;
    end
  end

  // TILE DECISION
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= sum_valid & sum_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sum_valid & sum_last) begin
      decision_raw    <= total[10] | (&total[9:5]);
      decision_length <= (total[10] | (&total[9:5])) ? 5'd31 : total[9:5];
    end
  end

endmodule
