// Block descriptors toward the top, paced by their credits.
module acc_spill_descriptor (
  input  logic       core_clk,
  input  logic       rst_n,

  // from the pre-scan
  input  logic       decision_valid,
  input  logic       decision_raw,
  input  logic [4:0] decision_length,

  // to the top
  output logic       cw_desc_valid,
  output logic [4:0] cw_desc_len,
  output logic       cw_desc_raw,
  input  logic       cw_desc_credit,

  // coder side
  input  logic       tile_start,
  output logic       start_allowed
);

  // SEND QUEUE
  logic [5:0] send_entry [2];
  logic       send_write;
  logic       send_read;
  logic [1:0] send_count;
  logic [2:0] credits;
  logic       send;
  logic [5:0] send_head;

  // a decision arriving at an empty queue goes out in the same cycle
  assign send      = ((send_count != 2'd0) | decision_valid) & (credits != 3'd0);
  assign send_head = (send_count == 2'd0) ? {decision_raw, decision_length} : send_entry[send_read];

  always_ff @(posedge core_clk) begin
    if (decision_valid) begin
      send_entry[send_write] <= {decision_raw, decision_length};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      send_write    <= 1'b0;
      send_read     <= 1'b0;
      send_count    <= 2'd0;
      credits       <= 3'd4;
      cw_desc_valid <= 1'b0;
    end else begin
      if (decision_valid) begin
        send_write <= !send_write;
      end
      if (send) begin
        send_read <= !send_read;
      end
      send_count    <= send_count + {1'b0, decision_valid} - {1'b0, send};
      credits       <= credits + {2'd0, cw_desc_credit} - {2'd0, send};
      cw_desc_valid <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      {cw_desc_raw, cw_desc_len} <= send_head;
    end
  end

  // START PERMISSION
  // A tile may start only when every started tile has had its descriptor sent. With at most one decided
  // tile waiting in the input buffer, sent minus started stays within -1 to 1 and the queue within two.
  logic [1:0] balance;               // sent minus started, two's complement

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      balance <= 2'd0;
    end else begin
      balance <= balance + {1'b0, send} - {1'b0, tile_start};
    end
  end

  assign start_allowed = (balance != 2'b11);

endmodule
