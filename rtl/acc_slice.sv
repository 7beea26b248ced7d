// Codec slice: spill coder and reload decoder behind registered ports.
module acc_slice #(
  parameter int LANES = 32
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic          sp_valid,
  input  logic [1023:0] sp_data,
  output logic          sp_credit,

  output logic          cw_desc_valid,
  output logic [4:0]    cw_desc_len,
  output logic          cw_desc_raw,
  input  logic          cw_desc_credit,
  input  logic          cw_pull,
  output logic          cw_data_valid,
  output logic [255:0]  cw_data,

  input  logic          cr_desc_valid,
  input  logic [2:0]    cr_desc_slot,
  input  logic [4:0]    cr_desc_len,
  input  logic          cr_desc_raw,
  input  logic          cr_desc_error,
  output logic          cr_desc_credit,
  input  logic          cr_data_valid,
  input  logic [255:0]  cr_data,
  input  logic          cr_data_error,
  output logic          cr_data_credit,

  output logic          rl_tile_ready,
  input  logic          rl_pull,
  output logic          rl_valid,
  output logic [1023:0] rl_data,
  output logic [2:0]    rl_slot,
  output logic [2:0]    rl_beat,
  output logic          rl_error
);

  // RESET AT THE EDGE
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // INPUT REGISTERS
  logic          sp_valid_q;
  logic [1023:0] sp_data_q;
  logic          cw_desc_credit_q;
  logic          cw_pull_q;
  logic          cr_desc_valid_q;
  logic [2:0]    cr_desc_slot_q;
  logic [4:0]    cr_desc_len_q;
  logic          cr_desc_raw_q;
  logic          cr_desc_error_q;
  logic          cr_data_valid_q;
  logic [255:0]  cr_data_q;
  logic          cr_data_error_q;
  logic          rl_pull_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sp_valid_q       <= 1'b0;
      cw_desc_credit_q <= 1'b0;
      cw_pull_q        <= 1'b0;
      cr_desc_valid_q  <= 1'b0;
      cr_data_valid_q  <= 1'b0;
      rl_pull_q        <= 1'b0;
    end else begin
      sp_valid_q       <= sp_valid;
      cw_desc_credit_q <= cw_desc_credit;
      cw_pull_q        <= cw_pull;
      cr_desc_valid_q  <= cr_desc_valid;
      cr_data_valid_q  <= cr_data_valid;
      rl_pull_q        <= rl_pull;
    end
  end

  always_ff @(posedge core_clk) begin
    sp_data_q       <= sp_data;
    cr_desc_slot_q  <= cr_desc_slot;
    cr_desc_len_q   <= cr_desc_len;
    cr_desc_raw_q   <= cr_desc_raw;
    cr_desc_error_q <= cr_desc_error;
    cr_data_q       <= cr_data;
    cr_data_error_q <= cr_data_error;
  end

  // SPILL PATH
  logic          sp_credit_d;
  logic          cw_desc_valid_d;
  logic [4:0]    cw_desc_len_d;
  logic          cw_desc_raw_d;
  logic          cw_data_valid_d;
  logic [255:0]  cw_data_d;

  acc_spill_path #(
    .LANES (LANES)
  ) u_spill (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sp_valid       (sp_valid_q),
    .sp_data        (sp_data_q),
    .sp_credit      (sp_credit_d),
    .cw_desc_valid  (cw_desc_valid_d),
    .cw_desc_len    (cw_desc_len_d),
    .cw_desc_raw    (cw_desc_raw_d),
    .cw_desc_credit (cw_desc_credit_q),
    .cw_pull        (cw_pull_q),
    .cw_data_valid  (cw_data_valid_d),
    .cw_data        (cw_data_d)
  );

  // RELOAD PATH
  logic          cr_desc_credit_d;
  logic          cr_data_credit_d;
  logic          rl_tile_ready_d;
  logic          rl_valid_d;
  logic [1023:0] rl_data_d;
  logic [2:0]    rl_slot_d;
  logic [2:0]    rl_beat_d;
  logic          rl_error_d;

  acc_reload_path #(
    .LANES (LANES)
  ) u_reload (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cr_desc_valid  (cr_desc_valid_q),
    .cr_desc_slot   (cr_desc_slot_q),
    .cr_desc_len    (cr_desc_len_q),
    .cr_desc_raw    (cr_desc_raw_q),
    .cr_desc_error  (cr_desc_error_q),
    .cr_desc_credit (cr_desc_credit_d),
    .cr_data_valid  (cr_data_valid_q),
    .cr_data        (cr_data_q),
    .cr_data_error  (cr_data_error_q),
    .cr_data_credit (cr_data_credit_d),
    .rl_tile_ready  (rl_tile_ready_d),
    .rl_pull        (rl_pull_q),
    .rl_valid       (rl_valid_d),
    .rl_data        (rl_data_d),
    .rl_slot        (rl_slot_d),
    .rl_beat        (rl_beat_d),
    .rl_error       (rl_error_d)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sp_credit      <= 1'b0;
      cw_desc_valid  <= 1'b0;
      cw_data_valid  <= 1'b0;
      cr_desc_credit <= 1'b0;
      cr_data_credit <= 1'b0;
      rl_tile_ready  <= 1'b0;
      rl_valid       <= 1'b0;
    end else begin
      sp_credit      <= sp_credit_d;
      cw_desc_valid  <= cw_desc_valid_d;
      cw_data_valid  <= cw_data_valid_d;
      cr_desc_credit <= cr_desc_credit_d;
      cr_data_credit <= cr_data_credit_d;
      rl_tile_ready  <= rl_tile_ready_d;
      rl_valid       <= rl_valid_d;
    end
  end

  always_ff @(posedge core_clk) begin
    cw_desc_len <= cw_desc_len_d;
    cw_desc_raw <= cw_desc_raw_d;
    cw_data     <= cw_data_d;
    rl_data     <= rl_data_d;
    rl_slot     <= rl_slot_d;
    rl_beat     <= rl_beat_d;
    rl_error    <= rl_error_d;
  end

  // SCAN
  // chains are stitched after synthesis, which replaces this tie
  assign scan_out = '0;

endmodule
