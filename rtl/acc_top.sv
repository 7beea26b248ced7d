// Codec top: spill dispatch, AXI write master, reload side and four slices.
module acc_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out,

  input  logic          npu_spill_valid,
  output logic          npu_spill_ready,
  input  logic [1023:0] npu_spill_data,
  input  logic [10:0]   npu_spill_tile,
  input  logic [2:0]    npu_spill_beat,
  input  logic          npu_spill_layer_end,

  output logic          npu_reload_valid,
  input  logic          npu_reload_ready,
  output logic [1023:0] npu_reload_data,
  output logic [4:0]    npu_reload_slot,
  output logic [2:0]    npu_reload_beat,
  output logic          npu_reload_error,

  input  logic          npu_req_valid,
  output logic          npu_req_ready,
  input  logic [4:0]    npu_req_slot,
  input  logic [10:0]   npu_req_tile,

  output logic [1:0]    axi_awid,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [255:0]  axi_wdata,
  output logic          axi_wlast,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  input  logic [1:0]    axi_bid,
  input  logic [1:0]    axi_bresp,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  output logic [1:0]    axi_arid,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  input  logic [1:0]    axi_rid,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  input  logic          axi_rvalid,
  output logic          axi_rready,

  input  logic          csr_req,
  input  logic          csr_we,
  input  logic [11:0]   csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_ack,
  output logic [31:0]   csr_rdata
);

  // Tiles from dispatch to table update, enough for a write response latency of about 130 cycles
  // at the full spill rate.
  localparam int QUEUE_DEPTH = 24;

  // RESET SYNCHRONISERS
  // The NPU ports along the south edge, the AXI write channels and the AXI read channels each
  // have their own chain, so each port block is a flop close to the few outputs it holds low.
  logic core_synced_n;
  logic npu_synced_n;
  logic axi_write_synced_n;
  logic axi_read_synced_n;
  logic npu_block;
  logic axi_write_block;
  logic axi_read_block;

  // The core reset reaches only the distribution registers below, which are scan flops in test, so it takes
  // no scan bypass. A bypass merged into their input logic left a path from the pin that the functional mode
  // could not cut.
  acc_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_reset (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_synced_n)
  );

  acc_reset_sync u_npu_block (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (npu_synced_n)
  );

  acc_reset_sync u_axi_write_block (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (axi_write_synced_n)
  );

  acc_reset_sync u_axi_read_block (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (axi_read_synced_n)
  );

  assign npu_block       = ~npu_synced_n;
  assign axi_write_block = ~axi_write_synced_n;
  assign axi_read_block  = ~axi_read_synced_n;

  // RESET DISTRIBUTION
  // Two stages follow the synchroniser on every branch. A slice registers its reset once
  // at its edge, so the top's logic and all four slices leave reset on the same edge.
  logic       reset_stage;
  logic [3:0] slice_rst_n;
  logic       south_rst_n;
  logic       north_rst_n;
  logic       reload_rst_n;   // request and reload ports in the south band

  always_ff @(posedge core_clk) begin
    reset_stage  <= core_synced_n;
    slice_rst_n  <= {4{core_synced_n}};
    south_rst_n  <= reset_stage;
    north_rst_n  <= reset_stage;
    reload_rst_n <= reset_stage;
  end

  // SLICE PORTS
  logic [3:0]             sp_valid;
  logic [3:0][1023:0]     sp_data;
  logic [3:0]             sp_credit;
  logic [3:0]             cw_desc_valid;
  logic [3:0][4:0]        cw_desc_len;
  logic [3:0]             cw_desc_raw;
  logic [3:0]             cw_desc_credit;
  logic [3:0]             cw_pull;
  logic [3:0]             cw_data_valid;
  logic [3:0][255:0]      cw_data;
  logic [3:0]             cr_desc_valid;
  logic [3:0][2:0]        cr_desc_slot;
  logic [3:0][4:0]        cr_desc_len;
  logic [3:0]             cr_desc_raw;
  logic [3:0]             cr_desc_error;
  logic [3:0]             cr_desc_credit;
  logic [3:0]             cr_data_valid;
  logic [3:0][255:0]      cr_data;
  logic [3:0]             cr_data_error;
  logic [3:0]             cr_data_credit;
  logic [3:0]             rl_tile_ready;
  logic [3:0]             rl_pull;
  logic [3:0]             rl_valid;
  logic [3:0][1023:0]     rl_data;
  logic [3:0][2:0]        rl_slot;
  logic [3:0][2:0]        rl_beat;
  logic [3:0]             rl_error;
  logic [3:0][7:0]        slice_scan_out;

  // SPILL PORT
  logic          beat_valid;
  logic [1023:0] beat_data;
  logic [10:0]   beat_tile;
  logic          beat_start;
  logic          beat_continue;
  logic          beat_last;
  logic          beat_layer_end;
  logic          beat_abort;
  logic          beat_take;
  logic          layer_end_accepted;
  logic          count_partial_beat;
  logic          count_aborted_tile;

  acc_spill_port u_spill_port (
    .core_clk            (core_clk),
    .rst_n               (south_rst_n),
    .scan_en             (scan_en),
    .port_block          (npu_block),
    .npu_spill_valid     (npu_spill_valid),
    .npu_spill_ready     (npu_spill_ready),
    .npu_spill_data      (npu_spill_data),
    .npu_spill_tile      (npu_spill_tile),
    .npu_spill_beat      (npu_spill_beat),
    .npu_spill_layer_end (npu_spill_layer_end),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_tile           (beat_tile),
    .beat_start          (beat_start),
    .beat_continue       (beat_continue),
    .beat_last           (beat_last),
    .beat_layer_end      (beat_layer_end),
    .beat_abort          (beat_abort),
    .beat_take           (beat_take),
    .layer_end_accepted  (layer_end_accepted),
    .count_partial_beat  (count_partial_beat),
    .count_aborted_tile  (count_aborted_tile)
  );

  // DISPATCH
  logic [1023:0] dispatch_data;
  logic [3:0]    dispatch_credit;
  logic          queue_push;
  logic [10:0]   queue_tile;
  logic [1:0]    queue_slice;
  logic          queue_layer_end;
  logic          queue_abort;
  logic          queue_credit;
  logic          queue_credit_south;
  logic          layer_release;
  logic          count_spill_tile;

  acc_dispatch #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_dispatch (
    .core_clk         (core_clk),
    .rst_n            (south_rst_n),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_tile        (beat_tile),
    .beat_start       (beat_start),
    .beat_continue    (beat_continue),
    .beat_last        (beat_last),
    .beat_layer_end   (beat_layer_end),
    .beat_abort       (beat_abort),
    .beat_take        (beat_take),
    .sp_valid         (sp_valid),
    .sp_data          (dispatch_data),
    .sp_credit        (dispatch_credit),
    .queue_push       (queue_push),
    .queue_tile       (queue_tile),
    .queue_slice      (queue_slice),
    .queue_layer_end  (queue_layer_end),
    .queue_abort      (queue_abort),
    .queue_credit     (queue_credit_south),
    .layer_release    (layer_release),
    .count_spill_tile (count_spill_tile)
  );

  assign sp_data = {4{dispatch_data}};

  // PER-SLICE CONTROL STAGES
  logic [3:0]      desc_valid_north;
  logic [3:0][4:0] desc_len_north;
  logic [3:0]      desc_raw_north;
  logic [3:0]      desc_credit_north;
  logic [3:0]      pull_north;

  for (genvar s = 0; s < 4; s++) begin : g_stage
    acc_pipe_reset #(
      .WIDTH (1)
    ) u_credit (
      .core_clk (core_clk),
      .rst_n    (south_rst_n),
      .data_in  (sp_credit[s]),
      .data_out (dispatch_credit[s])
    );

    acc_pipe_reset #(
      .WIDTH (1)
    ) u_descriptor_valid (
      .core_clk (core_clk),
      .rst_n    (north_rst_n),
      .data_in  (cw_desc_valid[s]),
      .data_out (desc_valid_north[s])
    );

    acc_pipe #(
      .WIDTH (6)
    ) u_descriptor (
      .core_clk (core_clk),
      .data_in  ({cw_desc_raw[s], cw_desc_len[s]}),
      .data_out ({desc_raw_north[s], desc_len_north[s]})
    );

    acc_pipe_reset #(
      .WIDTH (2)
    ) u_pull_credit (
      .core_clk (core_clk),
      .rst_n    (north_rst_n),
      .data_in  ({desc_credit_north[s], pull_north[s]}),
      .data_out ({cw_desc_credit[s], cw_pull[s]})
    );
  end

  // DISPATCH ORDER TRANSPORT
  logic        queue_push_north;
  logic [10:0] queue_tile_north;
  logic [1:0]  queue_slice_north;
  logic        queue_layer_end_north;
  logic        queue_abort_north;
  logic        swap;

  acc_pipe_reset #(
    .WIDTH (1)
  ) u_queue_push (
    .core_clk (core_clk),
    .rst_n    (north_rst_n),
    .data_in  (queue_push),
    .data_out (queue_push_north)
  );

  acc_pipe #(
    .WIDTH (15)
  ) u_queue_entry (
    .core_clk (core_clk),
    .data_in  ({queue_tile, queue_slice, queue_layer_end, queue_abort}),
    .data_out ({queue_tile_north, queue_slice_north, queue_layer_end_north, queue_abort_north})
  );

  acc_pipe_reset #(
    .WIDTH (2)
  ) u_queue_return (
    .core_clk (core_clk),
    .rst_n    (south_rst_n),
    .data_in  ({queue_credit, swap}),
    .data_out ({queue_credit_south, layer_release})
  );

  // WRITE ENGINE
  logic        tbl_upd_valid;
  logic [10:0] tbl_upd_tile;
  logic        tbl_upd_clear;
  logic [31:0] tbl_upd_entry;
  logic        layer_end_retired;
  logic        count_write_error;
  logic        count_limit_drop;
  logic        spill_ctx;
  logic [27:0] base0;
  logic [27:0] base1;
  logic [25:0] limit0;
  logic [25:0] limit1;

  acc_write_engine #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_write_engine (
    .core_clk          (core_clk),
    .rst_n             (north_rst_n),
    .scan_en           (scan_en),
    .port_block        (axi_write_block),
    .queue_push        (queue_push_north),
    .queue_tile        (queue_tile_north),
    .queue_slice       (queue_slice_north),
    .queue_layer_end   (queue_layer_end_north),
    .queue_abort       (queue_abort_north),
    .queue_credit      (queue_credit),
    .cw_desc_valid     (desc_valid_north),
    .cw_desc_len       (desc_len_north),
    .cw_desc_raw       (desc_raw_north),
    .cw_desc_credit    (desc_credit_north),
    .cw_pull           (pull_north),
    .cw_data_valid     (cw_data_valid),
    .cw_data           (cw_data),
    .spill_ctx         (spill_ctx),
    .base0             (base0),
    .base1             (base1),
    .limit0            (limit0),
    .limit1            (limit1),
    .swap              (swap),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wlast         (axi_wlast),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .tbl_upd_valid     (tbl_upd_valid),
    .tbl_upd_tile      (tbl_upd_tile),
    .tbl_upd_clear     (tbl_upd_clear),
    .tbl_upd_entry     (tbl_upd_entry),
    .layer_end_retired (layer_end_retired),
    .count_write_error (count_write_error),
    .count_limit_drop  (count_limit_drop)
  );

  // LAYER CHANGE
  logic old_reload_idle;

  acc_layer_control u_layer_control (
    .core_clk          (core_clk),
    .rst_n             (north_rst_n),
    .layer_end_retired (layer_end_retired),
    .old_reload_idle   (old_reload_idle),
    .swap              (swap)
  );

  // RELOAD SIDE, SIZE TABLE AND REGISTERS
  acc_reload_side u_reload_side (
    .core_clk           (core_clk),
    .rst_n              (reload_rst_n),
    .north_rst_n        (north_rst_n),
    .port_block         (npu_block),
    .axi_block          (axi_read_block),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .npu_req_valid      (npu_req_valid),
    .npu_req_ready      (npu_req_ready),
    .npu_req_slot       (npu_req_slot),
    .npu_req_tile       (npu_req_tile),
    .npu_reload_valid   (npu_reload_valid),
    .npu_reload_ready   (npu_reload_ready),
    .npu_reload_data    (npu_reload_data),
    .npu_reload_slot    (npu_reload_slot),
    .npu_reload_beat    (npu_reload_beat),
    .npu_reload_error   (npu_reload_error),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .csr_req            (csr_req),
    .csr_we             (csr_we),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_ack            (csr_ack),
    .csr_rdata          (csr_rdata),
    .cr_desc_valid      (cr_desc_valid),
    .cr_desc_slot       (cr_desc_slot),
    .cr_desc_len        (cr_desc_len),
    .cr_desc_raw        (cr_desc_raw),
    .cr_desc_error      (cr_desc_error),
    .cr_desc_credit     (cr_desc_credit),
    .cr_data_valid      (cr_data_valid),
    .cr_data            (cr_data),
    .cr_data_error      (cr_data_error),
    .cr_data_credit     (cr_data_credit),
    .rl_tile_ready      (rl_tile_ready),
    .rl_pull            (rl_pull),
    .rl_valid           (rl_valid),
    .rl_data            (rl_data),
    .rl_slot            (rl_slot),
    .rl_beat            (rl_beat),
    .rl_error           (rl_error),
    .tbl_upd_valid      (tbl_upd_valid),
    .tbl_upd_tile       (tbl_upd_tile),
    .tbl_upd_clear      (tbl_upd_clear),
    .tbl_upd_entry      (tbl_upd_entry),
    .layer_end_accepted (layer_end_accepted),
    .swap               (swap),
    .old_reload_idle    (old_reload_idle),
    .spill_ctx          (spill_ctx),
    .base0              (base0),
    .base1              (base1),
    .limit0             (limit0),
    .limit1             (limit1),
    .count_spill_tile   (count_spill_tile),
    .count_partial_beat (count_partial_beat),
    .count_aborted_tile (count_aborted_tile),
    .count_write_error  (count_write_error),
    .count_limit_drop   (count_limit_drop),
    .count_layer        (swap)
  );

  // SLICES
  acc_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (slice_scan_out[0]),
    .sp_valid       (sp_valid[0]),
    .sp_data        (sp_data[0]),
    .sp_credit      (sp_credit[0]),
    .cw_desc_valid  (cw_desc_valid[0]),
    .cw_desc_len    (cw_desc_len[0]),
    .cw_desc_raw    (cw_desc_raw[0]),
    .cw_desc_credit (cw_desc_credit[0]),
    .cw_pull        (cw_pull[0]),
    .cw_data_valid  (cw_data_valid[0]),
    .cw_data        (cw_data[0]),
    .cr_desc_valid  (cr_desc_valid[0]),
    .cr_desc_slot   (cr_desc_slot[0]),
    .cr_desc_len    (cr_desc_len[0]),
    .cr_desc_raw    (cr_desc_raw[0]),
    .cr_desc_error  (cr_desc_error[0]),
    .cr_desc_credit (cr_desc_credit[0]),
    .cr_data_valid  (cr_data_valid[0]),
    .cr_data        (cr_data[0]),
    .cr_data_error  (cr_data_error[0]),
    .cr_data_credit (cr_data_credit[0]),
    .rl_tile_ready  (rl_tile_ready[0]),
    .rl_pull        (rl_pull[0]),
    .rl_valid       (rl_valid[0]),
    .rl_data        (rl_data[0]),
    .rl_slot        (rl_slot[0]),
    .rl_beat        (rl_beat[0]),
    .rl_error       (rl_error[0])
  );

  acc_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (slice_scan_out[1]),
    .sp_valid       (sp_valid[1]),
    .sp_data        (sp_data[1]),
    .sp_credit      (sp_credit[1]),
    .cw_desc_valid  (cw_desc_valid[1]),
    .cw_desc_len    (cw_desc_len[1]),
    .cw_desc_raw    (cw_desc_raw[1]),
    .cw_desc_credit (cw_desc_credit[1]),
    .cw_pull        (cw_pull[1]),
    .cw_data_valid  (cw_data_valid[1]),
    .cw_data        (cw_data[1]),
    .cr_desc_valid  (cr_desc_valid[1]),
    .cr_desc_slot   (cr_desc_slot[1]),
    .cr_desc_len    (cr_desc_len[1]),
    .cr_desc_raw    (cr_desc_raw[1]),
    .cr_desc_error  (cr_desc_error[1]),
    .cr_desc_credit (cr_desc_credit[1]),
    .cr_data_valid  (cr_data_valid[1]),
    .cr_data        (cr_data[1]),
    .cr_data_error  (cr_data_error[1]),
    .cr_data_credit (cr_data_credit[1]),
    .rl_tile_ready  (rl_tile_ready[1]),
    .rl_pull        (rl_pull[1]),
    .rl_valid       (rl_valid[1]),
    .rl_data        (rl_data[1]),
    .rl_slot        (rl_slot[1]),
    .rl_beat        (rl_beat[1]),
    .rl_error       (rl_error[1])
  );

  acc_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (slice_scan_out[2]),
    .sp_valid       (sp_valid[2]),
    .sp_data        (sp_data[2]),
    .sp_credit      (sp_credit[2]),
    .cw_desc_valid  (cw_desc_valid[2]),
    .cw_desc_len    (cw_desc_len[2]),
    .cw_desc_raw    (cw_desc_raw[2]),
    .cw_desc_credit (cw_desc_credit[2]),
    .cw_pull        (cw_pull[2]),
    .cw_data_valid  (cw_data_valid[2]),
    .cw_data        (cw_data[2]),
    .cr_desc_valid  (cr_desc_valid[2]),
    .cr_desc_slot   (cr_desc_slot[2]),
    .cr_desc_len    (cr_desc_len[2]),
    .cr_desc_raw    (cr_desc_raw[2]),
    .cr_desc_error  (cr_desc_error[2]),
    .cr_desc_credit (cr_desc_credit[2]),
    .cr_data_valid  (cr_data_valid[2]),
    .cr_data        (cr_data[2]),
    .cr_data_error  (cr_data_error[2]),
    .cr_data_credit (cr_data_credit[2]),
    .rl_tile_ready  (rl_tile_ready[2]),
    .rl_pull        (rl_pull[2]),
    .rl_valid       (rl_valid[2]),
    .rl_data        (rl_data[2]),
    .rl_slot        (rl_slot[2]),
    .rl_beat        (rl_beat[2]),
    .rl_error       (rl_error[2])
  );

  acc_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (slice_scan_out[3]),
    .sp_valid       (sp_valid[3]),
    .sp_data        (sp_data[3]),
    .sp_credit      (sp_credit[3]),
    .cw_desc_valid  (cw_desc_valid[3]),
    .cw_desc_len    (cw_desc_len[3]),
    .cw_desc_raw    (cw_desc_raw[3]),
    .cw_desc_credit (cw_desc_credit[3]),
    .cw_pull        (cw_pull[3]),
    .cw_data_valid  (cw_data_valid[3]),
    .cw_data        (cw_data[3]),
    .cr_desc_valid  (cr_desc_valid[3]),
    .cr_desc_slot   (cr_desc_slot[3]),
    .cr_desc_len    (cr_desc_len[3]),
    .cr_desc_raw    (cr_desc_raw[3]),
    .cr_desc_error  (cr_desc_error[3]),
    .cr_desc_credit (cr_desc_credit[3]),
    .cr_data_valid  (cr_data_valid[3]),
    .cr_data        (cr_data[3]),
    .cr_data_error  (cr_data_error[3]),
    .cr_data_credit (cr_data_credit[3]),
    .rl_tile_ready  (rl_tile_ready[3]),
    .rl_pull        (rl_pull[3]),
    .rl_valid       (rl_valid[3]),
    .rl_data        (rl_data[3]),
    .rl_slot        (rl_slot[3]),
    .rl_beat        (rl_beat[3]),
    .rl_error       (rl_error[3])
  );

  // SCAN
  // the top's own chains 32 to 35 are stitched after synthesis, which replaces this tie
  assign scan_out = {4'b0000, slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0]};

endmodule
