// STATUS watch for the layer-change runs, bound into the RTL because a netlist keeps none of these names.
module acc_tb_status_watch
  import acc_tb_pkg::*;
(
  input logic        core_clk,
  input logic        rst_n,
  input logic [9:0]  access_index,
  input logic [31:0] read_value
);

  localparam logic [9:0] INDEX_STATUS = 10'h001;

  bit         known = 0;
  logic [1:0] previous;
  int         cycles_checked = 0;
  int         swaps = 0;

  // While the last access was to STATUS, read_value is what a read would take in this cycle. Bit 1 rises
  // with the context held, and falls only as the context turns.
  always @(posedge core_clk) begin
    logic [1:0] now;
    now = read_value[1:0];
    if (rst_n !== 1'b1 || access_index !== INDEX_STATUS || $isunknown(now)) begin
      known = 0;
    end else begin
      if (known) begin
        cycles_checked++;
        if (previous[1] && now == {1'b0, !previous[0]}) begin
          swaps++;
        end else if (now != previous && !(!previous[1] && now == {1'b1, previous[0]})) begin
          fail($sformatf("status watch: STATUS went from bit 1 %0d, context %0d to bit 1 %0d, context %0d in one cycle",
                         previous[1], previous[0], now[1], now[0]));
        end
      end
      known = 1;
      previous = now;
    end
  end

  final begin
    note($sformatf("status watch: %0d cycles and %0d swaps checked", cycles_checked, swaps));
  end

endmodule

bind acc_register_file acc_tb_status_watch u_status_watch (
  .core_clk     (core_clk),
  .rst_n        (rst_n),
  .access_index (access_index),
  .read_value   (read_value)
);
