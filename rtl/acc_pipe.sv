// Register stage without reset for long data wires.
module acc_pipe #(
  parameter int WIDTH = 1
) (
  input  logic             core_clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge core_clk) begin
    data_out <= data_in;
  end

endmodule
