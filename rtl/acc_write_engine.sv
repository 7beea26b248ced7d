// AXI write master: dispatch order, descriptors, allocation, words and responses.
module acc_write_engine #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_block,

  input  logic         queue_push,
  input  logic [10:0]  queue_tile,
  input  logic [1:0]   queue_slice,
  input  logic         queue_layer_end,
  input  logic         queue_abort,
  output logic         queue_credit,

  input  logic [3:0]   cw_desc_valid,
  input  logic [3:0][4:0] cw_desc_len,
  input  logic [3:0]   cw_desc_raw,
  output logic [3:0]   cw_desc_credit,
  output logic [3:0]   cw_pull,
  input  logic [3:0]   cw_data_valid,
  input  logic [3:0][255:0] cw_data,

  input  logic         spill_ctx,
  input  logic [27:0]  base0,
  input  logic [27:0]  base1,
  input  logic [25:0]  limit0,
  input  logic [25:0]  limit1,
  input  logic         swap,

  output logic [1:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  output logic         tbl_upd_valid,
  output logic [10:0]  tbl_upd_tile,
  output logic         tbl_upd_clear,
  output logic [31:0]  tbl_upd_entry,
  output logic         layer_end_retired,
  output logic         count_write_error,
  output logic         count_limit_drop
);

  localparam int INDEX = $clog2(QUEUE_DEPTH);

  // DISPATCH ORDER
  logic             fetch_valid;
  logic [INDEX-1:0] fetch_index;
  logic [1:0]       fetch_slice;
  logic             fetch_abort;
  logic             fetch_take;
  logic             result_valid;
  logic [INDEX-1:0] result_index;
  logic [31:0]      result_entry;
  logic             result_clear;
  logic             retire_valid;
  logic [10:0]      retire_tile;
  logic [1:0]       retire_slice;
  logic             retire_layer_end;
  logic [31:0]      retire_entry;
  logic             retire_clear;
  logic             retire_take;

  acc_dispatch_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (queue_push),
    .push_tile        (queue_tile),
    .push_slice       (queue_slice),
    .push_layer_end   (queue_layer_end),
    .push_abort       (queue_abort),
    .fetch_valid      (fetch_valid),
    .fetch_index      (fetch_index),
    .fetch_slice      (fetch_slice),
    .fetch_abort      (fetch_abort),
    .fetch_take       (fetch_take),
    .result_valid     (result_valid),
    .result_index     (result_index),
    .result_entry     (result_entry),
    .result_clear     (result_clear),
    .retire_valid     (retire_valid),
    .retire_tile      (retire_tile),
    .retire_slice     (retire_slice),
    .retire_layer_end (retire_layer_end),
    .retire_entry     (retire_entry),
    .retire_clear     (retire_clear),
    .retire_take      (retire_take),
    .retire_credit    (queue_credit)
  );

  // DESCRIPTORS
  logic [3:0] descriptor_valid;
  logic [3:0][4:0] descriptor_len;
  logic [3:0] descriptor_raw;
  logic [3:0] descriptor_take;

  for (genvar s = 0; s < 4; s++) begin : g_descriptor
    acc_descriptor_fifo u_fifo (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .desc_valid  (cw_desc_valid[s]),
      .desc_len    (cw_desc_len[s]),
      .desc_raw    (cw_desc_raw[s]),
      .desc_credit (cw_desc_credit[s]),
      .head_valid  (descriptor_valid[s]),
      .head_len    (descriptor_len[s]),
      .head_raw    (descriptor_raw[s]),
      .head_take   (descriptor_take[s])
    );
  end

  // SPILL CONTEXT
  // BASE and LIMIT change only while the codec is idle, so one register stage from the register file is safe.
  logic [27:0] base;
  logic [25:0] limit;

  always_ff @(posedge core_clk) begin
    base  <= spill_ctx ? base1 : base0;
    limit <= spill_ctx ? limit1 : limit0;
  end

  // ALLOCATION AND WRITE ADDRESS
  logic       job_valid;
  logic [1:0] job_slice;
  logic [4:0] job_len;
  logic       job_drop;
  logic       job_ready;

  acc_allocator #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_allocator (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .port_block       (port_block),
    .fetch_valid      (fetch_valid),
    .fetch_index      (fetch_index),
    .fetch_slice      (fetch_slice),
    .fetch_abort      (fetch_abort),
    .fetch_take       (fetch_take),
    .descriptor_valid (descriptor_valid),
    .descriptor_len   (descriptor_len),
    .descriptor_raw   (descriptor_raw),
    .descriptor_take  (descriptor_take),
    .base             (base),
    .limit            (limit),
    .swap             (swap),
    .result_valid     (result_valid),
    .result_index     (result_index),
    .result_entry     (result_entry),
    .result_clear     (result_clear),
    .job_valid        (job_valid),
    .job_slice        (job_slice),
    .job_len          (job_len),
    .job_drop         (job_drop),
    .job_ready        (job_ready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .count_limit_drop (count_limit_drop)
  );

  // WRITE DATA
  acc_write_data u_data (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .port_block (port_block),
    .job_valid  (job_valid),
    .job_slice  (job_slice),
    .job_len    (job_len),
    .job_drop   (job_drop),
    .job_ready  (job_ready),
    .cw_pull       (cw_pull),
    .cw_data_valid (cw_data_valid),
    .cw_data       (cw_data),
    .axi_wdata  (axi_wdata),
    .axi_wlast  (axi_wlast),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready)
  );

  // RESPONSES AND RETIRE
  acc_write_response #(
    .DEPTH (QUEUE_DEPTH)
  ) u_response (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .port_block        (port_block),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .retire_valid      (retire_valid),
    .retire_tile       (retire_tile),
    .retire_slice      (retire_slice),
    .retire_layer_end  (retire_layer_end),
    .retire_entry      (retire_entry),
    .retire_clear      (retire_clear),
    .retire_take       (retire_take),
    .tbl_upd_valid     (tbl_upd_valid),
    .tbl_upd_tile      (tbl_upd_tile),
    .tbl_upd_clear     (tbl_upd_clear),
    .tbl_upd_entry     (tbl_upd_entry),
    .layer_end_retired (layer_end_retired),
    .count_write_error (count_write_error)
  );

endmodule
