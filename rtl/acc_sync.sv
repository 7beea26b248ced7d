// Two-flop synchroniser for a single-bit level.
module acc_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic meta;
  logic stable;

  // synchronous reset keeps both stages scan flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta   <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta   <= async_in;
      stable <= meta;
    end
  end

  assign sync_out = stable;

endmodule
