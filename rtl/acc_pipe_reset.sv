// Register stage with synchronous reset for valid bits and pulses on long wires.
module acc_pipe_reset #(
  parameter int WIDTH = 1
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      data_out <= '0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
