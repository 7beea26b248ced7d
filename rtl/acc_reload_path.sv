// Reload path of a slice: read words in, decoded tiles staged, beats out on pull.
module acc_reload_path #(
  parameter int LANES = 32
) (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,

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

  // Three rows a staging SRAM keep the decoder at a row a cycle through a burst of eight
  // beat reads.
  localparam int BUFFER_DEPTH = 3;

  logic          desc_valid;
  logic [2:0]    desc_slot;
  logic          desc_raw;
  logic          desc_error;
  logic [5:0]    desc_words;
  logic          desc_pop;
  logic [4:0]    fifo_count;
  logic [255:0]  fifo_word0;
  logic [255:0]  fifo_word1;
  logic          fifo_error0;
  logic          fifo_error1;
  logic [1:0]    fifo_pop;
  logic [3:0]    row_written;
  logic [3:0]    tile_written;
  logic          row_valid;
  logic [255:0]  row_data;
  logic [1:0]    row_bank;
  logic [5:0]    row_address;
  logic          tile_done;
  logic [2:0]    tile_slot;
  logic          tile_error;
  logic          read_valid;
  logic [5:0]    read_address;
  logic [1023:0] read_data;

  acc_reload_input u_input (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cr_desc_valid  (cr_desc_valid),
    .cr_desc_slot   (cr_desc_slot),
    .cr_desc_len    (cr_desc_len),
    .cr_desc_raw    (cr_desc_raw),
    .cr_desc_error  (cr_desc_error),
    .cr_desc_credit (cr_desc_credit),
    .cr_data_valid  (cr_data_valid),
    .cr_data        (cr_data),
    .cr_data_error  (cr_data_error),
    .cr_data_credit (cr_data_credit),
    .desc_valid     (desc_valid),
    .desc_slot      (desc_slot),
    .desc_raw       (desc_raw),
    .desc_error     (desc_error),
    .desc_words     (desc_words),
    .desc_pop       (desc_pop),
    .fifo_count     (fifo_count),
    .fifo_word0     (fifo_word0),
    .fifo_word1     (fifo_word1),
    .fifo_error0    (fifo_error0),
    .fifo_error1    (fifo_error1),
    .fifo_pop       (fifo_pop)
  );

  acc_unpacker #(
    .LANES       (LANES),
    .ROW_CREDITS (BUFFER_DEPTH)
  ) u_unpacker (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .desc_valid  (desc_valid),
    .desc_slot   (desc_slot),
    .desc_raw    (desc_raw),
    .desc_error  (desc_error),
    .desc_words  (desc_words),
    .desc_pop    (desc_pop),
    .fifo_count  (fifo_count),
    .fifo_word0  (fifo_word0),
    .fifo_word1  (fifo_word1),
    .fifo_error0 (fifo_error0),
    .fifo_error1 (fifo_error1),
    .fifo_pop    (fifo_pop),
    .row_written (row_written),
    .row_valid   (row_valid),
    .row_data    (row_data),
    .row_bank    (row_bank),
    .row_address (row_address),
    .tile_done   (tile_done),
    .tile_slot   (tile_slot),
    .tile_error  (tile_error)
  );

  acc_staging #(
    .DEPTH (BUFFER_DEPTH)
  ) u_staging (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_bank     (row_bank),
    .row_address  (row_address),
    .row_written  (row_written),
    .tile_written (tile_written),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_data    (read_data)
  );

  acc_reload_egress u_egress (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tile_done     (tile_done),
    .tile_slot     (tile_slot),
    .tile_error    (tile_error),
    .tile_written  (tile_written),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_data     (read_data),
    .rl_tile_ready (rl_tile_ready),
    .rl_pull       (rl_pull),
    .rl_valid      (rl_valid),
    .rl_data       (rl_data),
    .rl_slot       (rl_slot),
    .rl_beat       (rl_beat),
    .rl_error      (rl_error)
  );

endmodule
