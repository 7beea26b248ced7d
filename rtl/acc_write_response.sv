// Write responses collected per ID and table updates retired in dispatch order.
module acc_write_response #(
  parameter int DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        port_block,

  input  logic [1:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,

  input  logic        retire_valid,
  input  logic [10:0] retire_tile,
  input  logic [1:0]  retire_slice,
  input  logic        retire_layer_end,
  input  logic [31:0] retire_entry,
  input  logic        retire_clear,
  output logic        retire_take,

  output logic        tbl_upd_valid,
  output logic [10:0] tbl_upd_tile,
  output logic        tbl_upd_clear,
  output logic [31:0] tbl_upd_entry,
  output logic        layer_end_retired,
  output logic        count_write_error
);

  localparam int INDEX = $clog2(DEPTH);

  // B PORT REGISTERS
  logic       ready;
  logic       b_valid;
  logic       b_accepted;
  logic [1:0] b_id;
  logic [1:0] b_resp;
  logic       b_fire;

  // a response needs only one bit of a per-ID queue, so bready stays high
  assign axi_bready = ready & ~port_block;

  always_ff @(posedge core_clk) begin
    b_valid <= axi_bvalid;
    b_id    <= axi_bid;
    b_resp  <= axi_bresp;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      b_accepted <= 1'b0;
    end else begin
      ready      <= 1'b1;
      b_accepted <= axi_bready;
    end
  end

  assign b_fire = b_valid & b_accepted;

  // RESPONSES PER ID
  // Each ID has at most one outstanding write per queue entry of the dispatch order,
  // so DEPTH results always fit.
  logic [INDEX-1:0] result_write [4];
  logic [INDEX-1:0] result_read  [4];
  logic [3:0]       result_write_lap;
  logic [3:0]       result_read_lap;
  logic [DEPTH-1:0] result_okay  [4];
  logic [3:0]       result_present;
  logic [3:0]       result_head;
  logic [3:0]       result_take;

  for (genvar s = 0; s < 4; s++) begin : g_id
    logic arrives;
    logic head;

    assign arrives           = b_fire & (b_id == 2'(s));
    assign result_present[s] = {result_write_lap[s], result_write[s]} != {result_read_lap[s], result_read[s]};

    assign result_take[s]    = retire_take & ~retire_clear & (retire_slice == 2'(s));
    assign result_head[s]    = head;

    always_comb begin
      head = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (result_read[s] == INDEX'(i)) begin
          head = result_okay[s][i];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        result_write[s]     <= '0;
        result_write_lap[s] <= 1'b0;
        result_read[s]      <= '0;
        result_read_lap[s]  <= 1'b0;
      end else begin
        if (arrives) begin
          result_write[s]     <= (result_write[s] == INDEX'(DEPTH - 1)) ? '0 : result_write[s] + INDEX'(1);
          result_write_lap[s] <= result_write_lap[s] ^ (result_write[s] == INDEX'(DEPTH - 1));
        end
        if (result_take[s]) begin
          result_read[s]     <= (result_read[s] == INDEX'(DEPTH - 1)) ? '0 : result_read[s] + INDEX'(1);
          result_read_lap[s] <= result_read_lap[s] ^ (result_read[s] == INDEX'(DEPTH - 1));
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (arrives) begin
        result_okay[s][result_write[s]] <= (b_resp == 2'b00);
      end
    end
  end

  // RETIRE
  logic okay;

  assign okay        = result_head[retire_slice];
  assign retire_take = retire_valid & (retire_clear | result_present[retire_slice]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tbl_upd_valid     <= 1'b0;
      layer_end_retired <= 1'b0;
      count_write_error <= 1'b0;
    end else begin
      tbl_upd_valid     <= retire_take;
      layer_end_retired <= retire_take & retire_layer_end;
      count_write_error <= retire_take & ~retire_clear & ~okay;
    end
  end

  always_ff @(posedge core_clk) begin
    if (retire_take) begin
      tbl_upd_tile  <= retire_tile;
      tbl_upd_clear <= retire_clear | ~okay;
      tbl_upd_entry <= retire_entry;
    end
  end

endmodule
