// Single-port 2048 x 39 SRAM with a registered read port.
module acc_sram_2048x39 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  // read_data is valid only in the cycle after a read (enable high, write low)
  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
