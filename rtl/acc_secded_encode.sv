// Check bits of the extended Hamming (39,32) code of a size-table entry.
module acc_secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // COVERAGE OF EACH CHECK BIT
  // Bit j of a mask is set when data bit j sits at a Hamming position with bit i set.
  localparam logic [31:0] COVER0 = 32'h56aa_ad5b;
  localparam logic [31:0] COVER1 = 32'h9b33_366d;
  localparam logic [31:0] COVER2 = 32'he3c3_c78e;
  localparam logic [31:0] COVER3 = 32'h03fc_07f0;
  localparam logic [31:0] COVER4 = 32'h03ff_f800;
  localparam logic [31:0] COVER5 = 32'hfc00_0000;

  // HAMMING CHECK BITS
  assign check[0] = ^(data & COVER0);
  assign check[1] = ^(data & COVER1);
  assign check[2] = ^(data & COVER2);
  assign check[3] = ^(data & COVER3);
  assign check[4] = ^(data & COVER4);
  assign check[5] = ^(data & COVER5);

  // OVERALL PARITY
  assign check[6] = ^{data, check[5:0]};

endmodule
