// Context swap once the old layer's updates and reloads are finished.
module acc_layer_control (
  input  logic core_clk,
  input  logic rst_n,
  input  logic layer_end_retired,
  input  logic old_reload_idle,
  output logic swap
);

  // The layer-end tile is the last one dispatched before the swap, so its update is the
  // last of the layer, and waiting starts one cycle after it.
  logic layer_waiting;
  logic swap_now;

  assign swap_now = layer_waiting & old_reload_idle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      layer_waiting <= 1'b0;
      swap          <= 1'b0;
    end else begin
      layer_waiting <= (layer_waiting | layer_end_retired) & ~swap_now;
      swap          <= swap_now;
    end
  end

endmodule
