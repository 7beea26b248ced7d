// Register file watch for the power-up runs, bound into the RTL because a netlist keeps none of these names.
module acc_tb_access_watch
  import acc_tb_pkg::*;
(
  input logic       core_clk,
  input logic       rst_n,
  input logic [2:0] state
);

  bit         reset_seen = 0;
  bit         requested = 0;
  logic [2:0] state_q = '0;

  // After its reset the register file may leave IDLE only for a request that the master has raised.
  always @(negedge core_clk) begin
    if (acc_tb.csr_req) begin
      requested = 1;
    end
    if (!rst_n) begin
      reset_seen = 1;
    end else if (reset_seen && !requested && state_q == 3'd0 && state != 3'd0) begin
      fail("powerup: the register file started an access with no request offered");
    end
    state_q = state;
  end

endmodule

bind acc_register_file acc_tb_access_watch u_access_watch (
  .core_clk (core_clk),
  .rst_n    (rst_n),
  .state    (state)
);
