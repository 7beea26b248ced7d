// Literal record of one row segment: delta, zigzag, bit planes and their compaction behind the header.
module acc_record #(
  parameter int LANES = 32
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        advance,

  // fetched row segment
  input  logic                        row_valid,
  input  logic [8*LANES-1:0]          row_data,
  input  logic [11:0]                 row_codes,
  input  logic                        row_first,      // row 0 of the tile
  input  logic                        row_segment,
  input  logic                        row_run_end,
  input  logic                        tile_first,
  input  logic                        tile_last,

  // literal record and the plain row segment
  output logic                        record_valid,
  output logic [8*(LANES+2)-1:0]      record_data,
  output logic [8*LANES-1:0]          record_raw,
  output logic [5:0]                  record_length,
  output logic                        record_first,
  output logic                        record_last
);

  localparam int SEGMENTS     = 32 / LANES;
  localparam int GROUPS       = LANES / 8;
  localparam int SEGMENT_BITS = 8 * LANES;
  localparam int RECORD_BITS  = 8 * (LANES + 2);

  function automatic logic [3:0] plane_count(input logic [2:0] code);
    return (code == 3'd7) ? 4'd8 : {1'b0, code};
  endfunction

  // SEGMENT
  logic segment_index;               // always 0 at 32 lanes

  assign segment_index = (SEGMENTS > 1) & row_segment;

  // PREVIOUS ROW
  logic [SEGMENT_BITS-1:0] previous_row [SEGMENTS];
  logic [SEGMENT_BITS-1:0] previous;
  logic                    previous_clock;

  acc_clock_gate u_previous_gate (
    .clk       (core_clk),
    .enable    (row_valid & advance),
    .scan_en   (scan_en),
    .gated_clk (previous_clock)
  );

  if (SEGMENTS == 1) begin : g_one_segment
    always_ff @(posedge previous_clock) begin
      previous_row[0] <= row_data;
    end

    assign previous = row_first ? '0 : previous_row[0];
  end else begin : g_two_segments
    always_ff @(posedge previous_clock) begin
      previous_row[row_segment] <= row_data;
    end

    assign previous = row_first ? '0 : previous_row[row_segment];
  end

  // DELTA, ZIGZAG AND TRANSPOSE
  logic [SEGMENT_BITS-1:0] planes;   // byte 8j+p is plane p of group j

  always_comb begin
    logic [7:0] delta;
    logic [7:0] zigzag;
    planes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      delta  = row_data[8*lane +: 8] - previous[8*lane +: 8];
      zigzag = {delta[6:0], 1'b0} ^ {8{delta[7]}};
      for (int plane = 0; plane < 8; plane++) begin
        planes[64*(lane/8) + 8*plane + (lane%8)] = zigzag[plane];
      end
    end
  end

  // RUN COUNT
  logic       row_zero;
  logic       previous_zero;
  logic [4:0] run_count;
  logic [4:0] count_minus_one;

  assign row_zero        = (row_codes == 12'd0);
  assign count_minus_one = (row_first | !previous_zero) ? 5'd0 : run_count + 5'd1;

  always_ff @(posedge core_clk) begin
    if (row_valid & !segment_index & advance) begin
      previous_zero <= row_zero;
      run_count     <= count_minus_one;
    end
  end

  // HEADER AND GROUP OFFSETS
  logic [15:0]  header;
  logic [4:0]   literal_offset [GROUPS];
  logic [5:0]   literal_length;

  always_comb begin
    logic [5:0] position;
    header = '0;
    if (!segment_index) begin
      if (row_zero) begin
        header = row_run_end ? {10'd0, count_minus_one, 1'b1} : 16'd0;
      end else begin
        header = {3'd0, row_codes[11:9], row_codes[8:6], row_codes[5:3], row_codes[2:0], 1'b0};
      end
    end
    position = segment_index ? 6'd0 : 6'd2;
    for (int group = 0; group < GROUPS; group++) begin
      literal_offset[group] = position[4:0];
      position = position + 6'(plane_count(row_codes[3*(GROUPS*segment_index + group) +: 3]));
    end
    if (row_zero) begin
      literal_length = (!segment_index & row_run_end) ? 6'd2 : 6'd0;
    end else begin
      literal_length = position;
    end
  end

  // PLANE REGISTER
  logic                    plane_valid;
  logic                    plane_clock;
  logic [SEGMENT_BITS-1:0] plane_data;
  logic [SEGMENT_BITS-1:0] plane_raw;
  logic [15:0]             plane_header;
  logic [4:0]              plane_offset [GROUPS];
  logic [5:0]              plane_length;
  logic                    plane_first;
  logic                    plane_last;

  acc_clock_gate u_plane_gate (
    .clk       (core_clk),
    .enable    (row_valid & advance),
    .scan_en   (scan_en),
    .gated_clk (plane_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      plane_valid <= 1'b0;
    end else if (advance) begin
      plane_valid <= row_valid;
    end
  end

  always_ff @(posedge plane_clock) begin
    plane_data   <= planes;
    plane_raw    <= row_data;
    plane_header <= header;
    plane_offset <= literal_offset;
    plane_length <= literal_length;
    plane_first  <= tile_first;
    plane_last   <= tile_last;
  end

  // COMPACTION
  // Planes above a group's width are zero, so the shifted groups can simply be ORed together.
  logic [RECORD_BITS-1:0] literal;

  always_comb begin
    literal = RECORD_BITS'(plane_header);
    for (int group = 0; group < GROUPS; group++) begin
      literal = literal | (RECORD_BITS'(plane_data[64*group +: 64]) << (8 * plane_offset[group]));
    end
  end

  // RECORD REGISTER
  logic record_clock;

  acc_clock_gate u_record_gate (
    .clk       (core_clk),
    .enable    (plane_valid & advance),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (advance) begin
      record_valid <= plane_valid;
    end
  end

  always_ff @(posedge record_clock) begin
    record_data   <= literal;
    record_raw    <= plane_raw;
    record_length <= plane_length;
    record_first  <= plane_first;
    record_last   <= plane_last;
  end

endmodule
