// Block descriptors of one slice, returned as credits when taken.
module acc_descriptor_fifo #(
  parameter int DEPTH = 4
) (
  input  logic       core_clk,
  input  logic       rst_n,

  input  logic       desc_valid,
  input  logic [4:0] desc_len,
  input  logic       desc_raw,
  output logic       desc_credit,

  output logic       head_valid,
  output logic [4:0] head_len,
  output logic       head_raw,
  input  logic       head_take
);

  localparam int INDEX = $clog2(DEPTH);

  logic [INDEX:0] write_pointer;
  logic [INDEX:0] read_pointer;
  logic [4:0]     entry_len [DEPTH];
  logic           entry_raw [DEPTH];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      desc_credit   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (INDEX + 1)'(desc_valid);
      read_pointer  <= read_pointer + (INDEX + 1)'(head_take);
      desc_credit   <= head_take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (desc_valid) begin
      entry_len[write_pointer[INDEX-1:0]] <= desc_len;
      entry_raw[write_pointer[INDEX-1:0]] <= desc_raw;
    end
  end

  assign head_valid = (write_pointer != read_pointer);
  assign head_len   = entry_len[read_pointer[INDEX-1:0]];
  assign head_raw   = entry_raw[read_pointer[INDEX-1:0]];

endmodule
