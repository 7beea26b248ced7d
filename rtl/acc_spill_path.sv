// Spill path of a slice: input buffer and pre-scan, coder and block buffer.
module acc_spill_path #(
  parameter int LANES = 32
) (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          sp_valid,
  input  logic [1023:0] sp_data,
  output logic          sp_credit,

  output logic          cw_desc_valid,
  output logic [4:0]    cw_desc_len,
  output logic          cw_desc_raw,
  input  logic          cw_desc_credit,

  input  logic          cw_pull,
  output logic          cw_data_valid,
  output logic [255:0]  cw_data
);

  // INPUT BUFFER AND PRE-SCAN
  logic               decision_valid;
  logic               decision_raw;
  logic [4:0]         decision_length;
  logic               tile_ready;
  logic               tile_start;
  logic               read_enable;
  logic [LANES*8-1:0] read_data;
  logic [11:0]        read_codes;
  logic               read_next_zero;

  acc_spill_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sp_valid        (sp_valid),
    .sp_data         (sp_data),
    .sp_credit       (sp_credit),
    .decision_valid  (decision_valid),
    .decision_raw    (decision_raw),
    .decision_length (decision_length),
    .tile_ready      (tile_ready),
    .tile_start      (tile_start),
    .read_enable     (read_enable),
    .read_data       (read_data),
    .read_codes      (read_codes),
    .read_next_zero  (read_next_zero)
  );

  // DESCRIPTORS
  logic       start_allowed;

  acc_spill_descriptor u_descriptor (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .decision_valid  (decision_valid),
    .decision_raw    (decision_raw),
    .decision_length (decision_length),
    .cw_desc_valid   (cw_desc_valid),
    .cw_desc_len     (cw_desc_len),
    .cw_desc_raw     (cw_desc_raw),
    .cw_desc_credit  (cw_desc_credit),
    .tile_start      (tile_start),
    .start_allowed   (start_allowed)
  );

  // CODER
  // The coder reads the decision registers of the pre-scan with the first record of a tile. The next tile
  // cannot complete before the coder has read four slots of this one, so the registers still hold it.
  logic         space_available;
  logic         reserve_valid;
  logic [5:0]   reserve_words;
  logic [1:0]   word_count;
  logic [255:0] word_first;
  logic [255:0] word_second;
  logic         word_accept;

  acc_coder #(
    .LANES (LANES)
  ) u_coder (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tile_ready      (tile_ready),
    .tile_start      (tile_start),
    .read_enable     (read_enable),
    .read_data       (read_data),
    .read_codes      (read_codes),
    .read_next_zero  (read_next_zero),
    .start_allowed   (start_allowed),
    .space_available (space_available),
    .advance         (word_accept),
    .decision_raw    (decision_raw),
    .decision_length (decision_length),
    .reserve_valid   (reserve_valid),
    .reserve_words   (reserve_words),
    .word_count      (word_count),
    .word_first      (word_first),
    .word_second     (word_second)
  );

  // BLOCK BUFFER
  acc_block_buffer u_block_buffer (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .word_count      (word_count),
    .word_first      (word_first),
    .word_second     (word_second),
    .word_accept     (word_accept),
    .reserve_valid   (reserve_valid),
    .reserve_words   (reserve_words),
    .space_available (space_available),
    .cw_pull         (cw_pull),
    .cw_data_valid   (cw_data_valid),
    .cw_data         (cw_data)
  );

endmodule
