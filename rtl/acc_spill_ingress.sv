// Twelve-beat spill input buffer with the length pre-scan and the coder's row port.
module acc_spill_ingress #(
  parameter int LANES = 32
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // spill beats
  input  logic               sp_valid,
  input  logic [1023:0]      sp_data,
  output logic               sp_credit,

  // pre-scan result per tile
  output logic               decision_valid,
  output logic               decision_raw,
  output logic [4:0]         decision_length,

  // coder side
  output logic               tile_ready,
  input  logic               tile_start,
  input  logic               read_enable,
  output logic [LANES*8-1:0] read_data,
  output logic [11:0]        read_codes,
  output logic               read_next_zero
);

  localparam int SLOTS    = 12;
  localparam int ROWS     = 4 * SLOTS;
  localparam int SEGMENTS = 32 / LANES;

  // BEAT COUNT AND WRITE SLOT
  logic [SLOTS-1:0] write_slot;      // one-hot
  logic [2:0]       beat_number;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_slot  <= SLOTS'(1);
      beat_number <= 3'd0;
    end else if (sp_valid) begin
      write_slot  <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      beat_number <= beat_number + 3'd1;
    end
  end

  // PRE-SCAN
  logic [47:0] scan_codes;

  acc_length_scan u_scan (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid      (sp_valid),
    .beat_number     (beat_number),
    .beat_data       (sp_data),
    .scan_codes      (scan_codes),
    .decision_valid  (decision_valid),
    .decision_raw    (decision_raw),
    .decision_length (decision_length)
  );

  // SLOT STORAGE
  // The width codes of a beat are written one cycle after its data, long before the coder reaches its rows.
  logic [1023:0]    slot_data  [SLOTS];
  logic [47:0]      slot_codes [SLOTS];
  logic             code_valid;
  logic [SLOTS-1:0] code_slot;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= sp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sp_valid) begin
      code_slot <= write_slot;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic          data_clock;
    logic          code_clock;
    logic [1023:0] data;
    logic [47:0]   codes;

    acc_clock_gate u_data_gate (
      .clk       (core_clk),
      .enable    (sp_valid & write_slot[slot]),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    acc_clock_gate u_code_gate (
      .clk       (core_clk),
      .enable    (code_valid & code_slot[slot]),
      .scan_en   (scan_en),
      .gated_clk (code_clock)
    );

    always_ff @(posedge data_clock) begin
      data <= sp_data;
    end

    always_ff @(posedge code_clock) begin
      codes <= scan_codes;
    end

    assign slot_data[slot]  = data;
    assign slot_codes[slot] = codes;
  end

  // TILES WAITING FOR THE CODER
  logic [3:0] ready_beats;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_beats <= 4'd0;
    end else begin
      ready_beats <= ready_beats + {3'd0, sp_valid} - (tile_start ? 4'd8 : 4'd0);
    end
  end

  // A tile counts as ready while its eighth beat is still on the input, because the coder
  // reads those rows 28 cycles later.
  assign tile_ready = (ready_beats >= 4'd8) | ((ready_beats == 4'd7) & sp_valid);

  // READ POINTER
  logic [ROWS-1:0] read_row;         // one-hot, next row to read
  logic            read_segment;
  logic            last_segment;
  logic            slot_end;

  assign last_segment = (SEGMENTS == 1) | read_segment;

  always_comb begin
    slot_end = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_end = slot_end | read_row[4*slot+3];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_row     <= ROWS'(1);
      read_segment <= 1'b0;
      sp_credit    <= 1'b0;
    end else begin
      if (read_enable) begin
        read_segment <= !last_segment;
        if (last_segment) begin
          read_row <= {read_row[ROWS-2:0], read_row[ROWS-1]};
        end
      end
      sp_credit <= read_enable & last_segment & slot_end;
    end
  end

  // ROW READ
  logic [255:0]    row_word;
  logic [ROWS-1:0] next_row;
  logic [ROWS-1:0] row_zero;

  assign next_row = {read_row[ROWS-2:0], read_row[ROWS-1]};

  always_comb begin
    row_word       = '0;
    read_codes     = '0;
    read_next_zero = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int row = 0; row < 4; row++) begin
        row_zero[4*slot+row] = (slot_codes[slot][12*row +: 12] == 12'd0);
        row_word   = row_word   | ({256{read_row[4*slot+row]}} & slot_data[slot][256*row +: 256]);
        read_codes = read_codes | ({12{read_row[4*slot+row]}} & slot_codes[slot][12*row +: 12]);
      end
    end
    read_next_zero = |(next_row & row_zero);
  end

  if (SEGMENTS == 1) begin : g_full_row
    assign read_data = row_word;
  end else begin : g_half_row
    assign read_data = read_segment ? row_word[255:128] : row_word[127:0];
  end

endmodule
