// Two-flop synchroniser of an asynchronous active-low reset.
module acc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic synced_n;

  // both edges of the reset pass the two flops, so assertion is synchronous as well
  acc_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (async_rst_n),
    .sync_out (synced_n)
  );

  // In scan mode the reset follows the pin, so the tester controls it.
  assign rst_n = scan_mode ? async_rst_n : synced_n;

endmodule
