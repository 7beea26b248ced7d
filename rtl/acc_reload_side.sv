// Reload side of the top: requests, size table, AXI4 reads, reload stream and registers.
module acc_reload_side (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 north_rst_n,
  input  logic                 port_block,
  input  logic                 axi_block,
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,

  input  logic                 npu_req_valid,
  output logic                 npu_req_ready,
  input  logic [4:0]           npu_req_slot,
  input  logic [10:0]          npu_req_tile,

  output logic                 npu_reload_valid,
  input  logic                 npu_reload_ready,
  output logic [1023:0]        npu_reload_data,
  output logic [4:0]           npu_reload_slot,
  output logic [2:0]           npu_reload_beat,
  output logic                 npu_reload_error,

  output logic [1:0]           axi_arid,
  output logic [39:0]          axi_araddr,
  output logic [7:0]           axi_arlen,
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  input  logic [1:0]           axi_rid,
  input  logic [255:0]         axi_rdata,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,
  input  logic                 axi_rvalid,
  output logic                 axi_rready,

  input  logic                 csr_req,
  input  logic                 csr_we,
  input  logic [11:0]          csr_addr,
  input  logic [31:0]          csr_wdata,
  output logic                 csr_ack,
  output logic [31:0]          csr_rdata,

  output logic [3:0]           cr_desc_valid,
  output logic [3:0][2:0]      cr_desc_slot,
  output logic [3:0][4:0]      cr_desc_len,
  output logic [3:0]           cr_desc_raw,
  output logic [3:0]           cr_desc_error,
  input  logic [3:0]           cr_desc_credit,
  output logic [3:0]           cr_data_valid,
  output logic [3:0][255:0]    cr_data,
  output logic [3:0]           cr_data_error,
  input  logic [3:0]           cr_data_credit,
  input  logic [3:0]           rl_tile_ready,
  output logic [3:0]           rl_pull,
  input  logic [3:0]           rl_valid,
  input  logic [3:0][1023:0]   rl_data,
  input  logic [3:0][2:0]      rl_slot,
  input  logic [3:0][2:0]      rl_beat,
  input  logic [3:0]           rl_error,

  input  logic                 tbl_upd_valid,
  input  logic [10:0]          tbl_upd_tile,
  input  logic                 tbl_upd_clear,
  input  logic [31:0]          tbl_upd_entry,
  input  logic                 layer_end_accepted,
  input  logic                 swap,
  output logic                 old_reload_idle,
  output logic                 spill_ctx,
  output logic [27:0]          base0,
  output logic [27:0]          base1,
  output logic [25:0]          limit0,
  output logic [25:0]          limit1,

  input  logic                 count_spill_tile,
  input  logic                 count_partial_beat,
  input  logic                 count_aborted_tile,
  input  logic                 count_write_error,
  input  logic                 count_limit_drop,
  input  logic                 count_layer
);

  // REQUEST PORT
  logic        layer_hold;
  logic        old_request_waiting;
  logic        slot_free_valid;
  logic [4:0]  slot_free_slot;
  logic        head_go;
  logic [4:0]  head_slot;
  logic [10:0] head_tile;
  logic [3:0]  queue_release;

  acc_request_port u_request_port (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .port_block          (port_block),
    .npu_req_valid       (npu_req_valid),
    .npu_req_ready       (npu_req_ready),
    .npu_req_slot        (npu_req_slot),
    .npu_req_tile        (npu_req_tile),
    .layer_end_accepted  (layer_end_accepted),
    .swap                (swap),
    .layer_hold          (layer_hold),
    .old_request_waiting (old_request_waiting),
    .slot_free_valid     (slot_free_valid),
    .slot_free_slot      (slot_free_slot),
    .queue_release       (queue_release),
    .head_go             (head_go),
    .head_slot           (head_slot),
    .head_tile           (head_tile)
  );

  // SIZE TABLE
  logic [31:0] inject_data;
  logic [6:0]  inject_check;
  logic        lookup_pending;
  logic        result_valid;
  logic [4:0]  result_tag;
  logic [31:0] result_entry;
  logic [6:0]  result_check;
  logic        result_hit;
  logic        result_corrected;
  logic        result_uncorrectable;
  logic        op_start;
  logic [1:0]  op_command;
  logic        op_ctx;
  logic [10:0] op_tile;
  logic [31:0] op_data;
  logic        op_done;

  acc_size_table u_size_table (
    .core_clk             (core_clk),
    .rst_n                (north_rst_n),
    .scan_en              (scan_en),
    .update_valid         (tbl_upd_valid),
    .update_tile          (tbl_upd_tile),
    .update_clear         (tbl_upd_clear),
    .update_entry         (tbl_upd_entry),
    .swap                 (swap),
    .spill_ctx            (spill_ctx),
    .inject_data          (inject_data),
    .inject_check         (inject_check),
    .lookup_valid         (head_go),
    .lookup_tile          (head_tile),
    .lookup_tag           (head_slot),
    .lookup_pending       (lookup_pending),
    .result_valid         (result_valid),
    .result_tag           (result_tag),
    .result_entry         (result_entry),
    .result_check         (result_check),
    .result_hit           (result_hit),
    .result_corrected     (result_corrected),
    .result_uncorrectable (result_uncorrectable),
    .op_start             (op_start),
    .op_command           (op_command),
    .op_ctx               (op_ctx),
    .op_tile              (op_tile),
    .op_data              (op_data),
    .op_done              (op_done)
  );

  // REQUEST PATH
  logic       count_ecc_corrected;
  logic       count_ecc_uncorrectable;
  logic [3:0] read_done;
  logic       reads_pending;

  acc_request_path u_request_path (
    .core_clk                (core_clk),
    .rst_n                   (north_rst_n),
    .port_block              (axi_block),
    .scan_en                 (scan_en),
    .result_valid            (result_valid),
    .result_tag              (result_tag),
    .result_entry            (result_entry),
    .result_hit              (result_hit),
    .result_corrected        (result_corrected),
    .result_uncorrectable    (result_uncorrectable),
    .spill_ctx               (spill_ctx),
    .base0                   (base0),
    .base1                   (base1),
    .count_ecc_corrected     (count_ecc_corrected),
    .count_ecc_uncorrectable (count_ecc_uncorrectable),
    .cr_desc_valid           (cr_desc_valid),
    .cr_desc_slot            (cr_desc_slot),
    .cr_desc_len             (cr_desc_len),
    .cr_desc_raw             (cr_desc_raw),
    .cr_desc_error           (cr_desc_error),
    .cr_desc_credit          (cr_desc_credit),
    .axi_arid                (axi_arid),
    .axi_araddr              (axi_araddr),
    .axi_arlen               (axi_arlen),
    .axi_arvalid             (axi_arvalid),
    .axi_arready             (axi_arready),
    .read_done               (read_done),
    .reads_pending           (reads_pending),
    .queue_release           (queue_release)
  );

  // READ ROUTER
  acc_read_router u_read_router (
    .core_clk       (core_clk),
    .rst_n          (north_rst_n),
    .port_block     (axi_block),
    .scan_en        (scan_en),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .cr_data_valid  (cr_data_valid),
    .cr_data        (cr_data),
    .cr_data_error  (cr_data_error),
    .cr_data_credit (cr_data_credit),
    .read_done      (read_done)
  );

  // RELOAD PORT
  logic count_reload_tile;
  logic count_reload_error;

  acc_reload_port u_reload_port (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .port_block         (port_block),
    .scan_en            (scan_en),
    .rl_tile_ready      (rl_tile_ready),
    .rl_pull            (rl_pull),
    .rl_valid           (rl_valid),
    .rl_data            (rl_data),
    .rl_slot            (rl_slot),
    .rl_beat            (rl_beat),
    .rl_error           (rl_error),
    .npu_reload_valid   (npu_reload_valid),
    .npu_reload_ready   (npu_reload_ready),
    .npu_reload_data    (npu_reload_data),
    .npu_reload_slot    (npu_reload_slot),
    .npu_reload_beat    (npu_reload_beat),
    .npu_reload_error   (npu_reload_error),
    .slot_free_valid    (slot_free_valid),
    .slot_free_slot     (slot_free_slot),
    .count_reload_tile  (count_reload_tile),
    .count_reload_error (count_reload_error)
  );

  // OLD LAYER IDLE
  // Every stage shows its request until the next stage holds it, so the registered flag never rises early.
  always_ff @(posedge core_clk) begin
    if (!north_rst_n) begin
      old_reload_idle <= 1'b0;
    end else begin
      old_reload_idle <= !old_request_waiting && !lookup_pending && !reads_pending;
    end
  end

  // REGISTER PORT
  logic        xfer_request;
  logic        xfer_write;
  logic [9:0]  xfer_address;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  acc_csr_frontend u_csr_frontend (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .scan_mode    (scan_mode),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .xfer_request (xfer_request),
    .xfer_write   (xfer_write),
    .xfer_address (xfer_address),
    .xfer_wdata   (xfer_wdata),
    .xfer_ack     (xfer_ack),
    .xfer_rdata   (xfer_rdata)
  );

  acc_register_file u_register_file (
    .core_clk                (core_clk),
    .rst_n                   (north_rst_n),
    .reg_rst_n               (reg_rst_n),
    .scan_mode               (scan_mode),
    .xfer_request            (xfer_request),
    .xfer_write              (xfer_write),
    .xfer_address            (xfer_address),
    .xfer_wdata              (xfer_wdata),
    .xfer_ack                (xfer_ack),
    .xfer_rdata              (xfer_rdata),
    .spill_ctx               (spill_ctx),
    .layer_hold              (layer_hold),
    .base0                   (base0),
    .base1                   (base1),
    .limit0                  (limit0),
    .limit1                  (limit1),
    .inject_data             (inject_data),
    .inject_check            (inject_check),
    .op_start                (op_start),
    .op_command              (op_command),
    .op_ctx                  (op_ctx),
    .op_tile                 (op_tile),
    .op_data                 (op_data),
    .op_done                 (op_done),
    .result_entry            (result_entry),
    .result_check            (result_check),
    .result_hit              (result_hit),
    .result_corrected        (result_corrected),
    .result_uncorrectable    (result_uncorrectable),
    .count_spill_tile        (count_spill_tile),
    .count_partial_beat      (count_partial_beat),
    .count_aborted_tile      (count_aborted_tile),
    .count_write_error       (count_write_error),
    .count_limit_drop        (count_limit_drop),
    .count_reload_tile       (count_reload_tile),
    .count_reload_error      (count_reload_error),
    .count_ecc_corrected     (count_ecc_corrected),
    .count_ecc_uncorrectable (count_ecc_uncorrectable),
    .count_layer             (count_layer)
  );

endmodule
