// Block allocation in dispatch order and the AXI write address port.
module acc_allocator #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           port_block,

  input  logic                           fetch_valid,
  input  logic [$clog2(QUEUE_DEPTH)-1:0] fetch_index,
  input  logic [1:0]                     fetch_slice,
  input  logic                           fetch_abort,
  output logic                           fetch_take,

  input  logic [3:0]                     descriptor_valid,
  input  logic [3:0][4:0]                descriptor_len,
  input  logic [3:0]                     descriptor_raw,
  output logic [3:0]                     descriptor_take,

  input  logic [27:0]                    base,
  input  logic [25:0]                    limit,
  input  logic                           swap,

  output logic                           result_valid,
  output logic [$clog2(QUEUE_DEPTH)-1:0] result_index,
  output logic [31:0]                    result_entry,
  output logic                           result_clear,

  output logic                           job_valid,
  output logic [1:0]                     job_slice,
  output logic [4:0]                     job_len,
  output logic                           job_drop,
  input  logic                           job_ready,

  output logic [1:0]                     axi_awid,
  output logic [39:0]                    axi_awaddr,
  output logic [7:0]                     axi_awlen,
  output logic                           axi_awvalid,
  input  logic                           axi_awready,

  output logic                           count_limit_drop
);

  localparam int INDEX = $clog2(QUEUE_DEPTH);

  // STAGE REGISTER
  logic             stage_valid;
  logic [INDEX-1:0] stage_index;
  logic [1:0]       stage_slice;
  logic             stage_abort;
  logic [4:0]       stage_len;
  logic             stage_raw;
  logic             stage_done;
  logic             stage_load;

  // one tile every two cycles is four times the spill rate, so the stage does not refill behind itself
  assign stage_load         = fetch_valid & descriptor_valid[fetch_slice] & ~stage_valid;
  assign fetch_take         = stage_load;
  assign descriptor_take[0] = stage_load & (fetch_slice == 2'd0);
  assign descriptor_take[1] = stage_load & (fetch_slice == 2'd1);
  assign descriptor_take[2] = stage_load & (fetch_slice == 2'd2);
  assign descriptor_take[3] = stage_load & (fetch_slice == 2'd3);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load | (stage_valid & ~stage_done);
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage_load) begin
      stage_index <= fetch_index;
      stage_slice <= fetch_slice;
      stage_abort <= fetch_abort;
      stage_len   <= descriptor_len[fetch_slice];
      stage_raw   <= descriptor_raw[fetch_slice];
    end
  end

  // PLACEMENT
  // Both candidate ends are formed at once. A moved block starts on a 4 KiB line, and
  // since it is at most 32 words long its end is that line plus its length.
  logic [25:0] pointer;
  logic [5:0]  words;
  logic [7:0]  line_end;
  logic        crosses;
  logic [19:0] next_line;
  logic [25:0] place;
  logic [26:0] place_end;
  logic        over;
  logic        drop;

  assign words     = {1'b0, stage_len} + 6'd1;
  assign line_end  = {1'b0, pointer[6:0]} + {2'b0, words};
  assign crosses   = line_end > 8'd128;
  assign next_line = {1'b0, pointer[25:7]} + 20'd1;
  assign place     = crosses ? {next_line[18:0], 7'd0} : pointer;
  assign place_end = crosses ? {next_line, 1'b0, words} : {1'b0, pointer} + 27'(words);
  assign over      = place_end > {1'b0, limit};
  assign drop      = stage_abort | over;

  // AW PORT REGISTER
  logic aw_valid;
  logic aw_fire;

  assign axi_awvalid = aw_valid & ~port_block;
  assign aw_fire     = axi_awvalid & axi_awready;

  // The stage waits for an empty address register rather than for awready itself, which
  // keeps the input pin off the allocation logic. It waits even for a dropped block, so that
  // the placement sums do not reach the clock gates of the queue.
  assign stage_done = stage_valid & job_ready & ~aw_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
    end else if (stage_done & ~drop) begin
      aw_valid <= 1'b1;
    end else if (aw_fire) begin
      aw_valid <= 1'b0;
    end
  end

  // Both candidate 4 KiB lines are added to the base ahead of the crossing decision. The low
  // half is registered, which is safe because a tile completes at most every second cycle and
  // the pointer moves only when one does.
  logic [14:0] low_same;
  logic [14:0] low_next;
  logic [13:0] high_base;
  logic [4:0]  high_pointer;
  logic [27:0] line_same;
  logic [27:0] line_next;

  always_ff @(posedge core_clk) begin
    low_same     <= {1'b0, base[13:0]} + {1'b0, pointer[20:7]};
    low_next     <= {1'b0, base[13:0]} + {1'b0, pointer[20:7]} + 15'd1;
    high_base    <= base[27:14];
    high_pointer <= pointer[25:21];
  end

  assign line_same = {high_base + {9'd0, high_pointer} + 14'(low_same[14]), low_same[13:0]};
  assign line_next = {high_base + {9'd0, high_pointer} + 14'(low_next[14]), low_next[13:0]};

  always_ff @(posedge core_clk) begin
    if (stage_done & ~drop) begin
      axi_awid   <= stage_slice;
      axi_awaddr <= {crosses ? line_next : line_same, place[6:0], 5'd0};
      axi_awlen  <= {3'd0, stage_len};
    end
  end

  // BUMP POINTER
  // Aborted tiles and dropped blocks leave the pointer where it was, without the move to the next 4 KiB line.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (swap) begin
      pointer <= '0;
    end else if (stage_done & ~drop) begin
      pointer <= place_end[25:0];
    end
  end

  // RESULTS
  assign result_valid = stage_done;
  assign result_index = stage_index;
  assign result_entry = {stage_raw, stage_len, place[25:0]};
  assign result_clear = drop;

  assign job_valid = stage_done;
  assign job_slice = stage_slice;
  assign job_len   = stage_len;
  assign job_drop  = drop;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_limit_drop <= 1'b0;
    end else begin
      count_limit_drop <= stage_done & ~stage_abort & over;
    end
  end

endmodule
