// Syndrome check and single-bit correction of a stored size-table entry.
module acc_secded_decode (
  input  logic [38:0] stored,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [31:0] COVER0 = 32'h56aa_ad5b;
  localparam logic [31:0] COVER1 = 32'h9b33_366d;
  localparam logic [31:0] COVER2 = 32'he3c3_c78e;
  localparam logic [31:0] COVER3 = 32'h03fc_07f0;
  localparam logic [31:0] COVER4 = 32'h03ff_f800;
  localparam logic [31:0] COVER5 = 32'hfc00_0000;

  logic [31:0] stored_data;
  logic [5:0]  syndrome;
  logic        parity;
  logic [31:0] flip;

  assign stored_data = stored[31:0];

  // SYNDROME AND PARITY
  assign syndrome[0] = ^(stored_data & COVER0) ^ stored[32];
  assign syndrome[1] = ^(stored_data & COVER1) ^ stored[33];
  assign syndrome[2] = ^(stored_data & COVER2) ^ stored[34];
  assign syndrome[3] = ^(stored_data & COVER3) ^ stored[35];
  assign syndrome[4] = ^(stored_data & COVER4) ^ stored[36];
  assign syndrome[5] = ^(stored_data & COVER5) ^ stored[37];
  assign parity = ^stored;

  // DATA BIT CORRECTION
  // Data bit j sits at the j-th position from 3 to 38 that is not a power of two.
  function automatic int data_position(int j);
    int count;
    count = 0;
    for (int position = 3; position < 39; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == j) begin
          return position;
        end
        count++;
      end
    end
    return 0;
  endfunction

  for (genvar j = 0; j < 32; j++) begin : g_flip
    assign flip[j] = parity && (syndrome == 6'(data_position(j)));
  end

  assign data = stored_data ^ flip;

  // OUTCOME
  // Every syndrome from 1 to 38 is a check bit or a data bit, so with odd parity those and 0 are correctable.
  assign corrected = parity && (syndrome <= 6'd38);
  assign uncorrectable = (parity && (syndrome > 6'd38)) || (!parity && (syndrome != 6'd0));

endmodule
