// Size table of both contexts with SEC-DED, valid vectors and access arbitration.
module acc_size_table (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        update_valid,
  input  logic [10:0] update_tile,
  input  logic        update_clear,
  input  logic [31:0] update_entry,

  input  logic        swap,
  output logic        spill_ctx,

  input  logic [31:0] inject_data,
  input  logic [6:0]  inject_check,

  input  logic        lookup_valid,
  input  logic [10:0] lookup_tile,
  input  logic [4:0]  lookup_tag,
  output logic        lookup_pending,

  output logic        result_valid,
  output logic [4:0]  result_tag,
  output logic [31:0] result_entry,
  output logic [6:0]  result_check,
  output logic        result_hit,
  output logic        result_corrected,
  output logic        result_uncorrectable,

  input  logic        op_start,
  input  logic [1:0]  op_command,
  input  logic        op_ctx,
  input  logic [10:0] op_tile,
  input  logic [31:0] op_data,
  output logic        op_done
);

  localparam logic [1:0] COMMAND_READ  = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;
  localparam logic [1:0] COMMAND_CLEAR = 2'd3;

  // CONTEXT ROLES
  // The swap takes effect one cycle after the pulse, so the clear of a whole vector starts from a local flop.
  // The released new-layer requests reach the table a cycle later still.
  logic reload_ctx;
  logic swap_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      swap_q    <= 1'b0;
      spill_ctx <= 1'b0;
    end else begin
      swap_q <= swap;
      if (swap_q) begin
        spill_ctx <= !spill_ctx;
      end
    end
  end

  assign reload_ctx = !spill_ctx;

  // UPDATE REGISTER
  // An update keeps the spill context it arrived in, so a swap right behind it cannot redirect it. Its check
  // bits and the injection mask are applied on the way in.
  logic        update_valid_q;
  logic [10:0] update_tile_q;
  logic        update_clear_q;
  logic [38:0] update_word_q;
  logic        update_ctx_q;
  logic [6:0]  update_check;

  acc_secded_encode u_update_encode (
    .data  (update_entry),
    .check (update_check)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= update_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    update_tile_q  <= update_tile;
    update_clear_q <= update_clear;
    update_word_q  <= {update_check ^ inject_check, update_entry ^ inject_data};
    update_ctx_q   <= swap_q ? !spill_ctx : spill_ctx;
  end

  // LOOKUP REGISTER
  // The request port's departure register stands here beside the SRAMs, so the SRAM addresses and the row
  // select start from a local flop. The request crosses the slice row in the cycle that forms it.
  logic        lookup_valid_q;
  logic [10:0] lookup_tile_q;
  logic [4:0]  lookup_tag_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= lookup_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_tile_q <= lookup_tile;
    lookup_tag_q  <= lookup_tag;
  end

  // REGISTER ACCESS ARBITRATION
  // A register access waits for a cycle without update, lookup or swap, so codec updates are served first.
  logic op_pending;
  logic op_go;
  logic op_is_read;
  logic op_uses_sram;

  assign op_go = op_pending && !update_valid_q && !lookup_valid_q && !swap && !swap_q;
  assign op_is_read = op_command == COMMAND_READ;
  assign op_uses_sram = op_command != COMMAND_CLEAR;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      op_pending <= 1'b0;
    end else if (op_start) begin
      op_pending <= 1'b1;
    end else if (op_go) begin
      op_pending <= 1'b0;
    end
  end

  // WRITE DATA
  // The register file holds the entry from op_start until op_done, so its word is ready before op_go.
  logic [6:0]  op_check;
  logic [38:0] op_word_q;
  logic [38:0] write_word;

  acc_secded_encode u_op_encode (
    .data  (op_data),
    .check (op_check)
  );

  always_ff @(posedge core_clk) begin
    op_word_q <= {op_check ^ inject_check, op_data ^ inject_data};
  end

  assign write_word = update_valid_q ? update_word_q : op_word_q;

  // SRAM PORTS
  logic [1:0]        sram_enable;
  logic [1:0]        sram_write;
  logic [1:0][10:0]  sram_address;
  logic [1:0][38:0]  sram_read_data;
  logic [1:0]        update_hits;
  logic [1:0]        lookup_hits;
  logic [1:0]        op_hits;

  for (genvar c = 0; c < 2; c++) begin : g_port
    assign update_hits[c] = update_valid_q && !update_clear_q && (update_ctx_q == 1'(c));
    assign lookup_hits[c] = lookup_valid_q && (reload_ctx == 1'(c));
    assign op_hits[c]     = op_go && op_uses_sram && (op_ctx == 1'(c));

    assign sram_enable[c] = update_hits[c] || lookup_hits[c] || op_hits[c];
    assign sram_write[c]  = update_hits[c] || (op_hits[c] && !op_is_read);

    always_comb begin
      if (update_hits[c]) begin
        sram_address[c] = update_tile_q;
      end else if (lookup_hits[c]) begin
        sram_address[c] = lookup_tile_q;
      end else begin
        sram_address[c] = op_tile;
      end
    end
  end

  acc_sram_2048x39 u_table0 (
    .clk        (core_clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (write_word),
    .read_data  (sram_read_data[0])
  );

  acc_sram_2048x39 u_table1 (
    .clk        (core_clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (write_word),
    .read_data  (sram_read_data[1])
  );

  // VALID BIT WRITES
  // At most one single-bit write a cycle, because a register access never shares a cycle with an update.
  logic        bit_write;
  logic        bit_write_ctx;
  logic [10:0] bit_write_tile;
  logic        bit_write_set;

  always_comb begin
    if (update_valid_q) begin
      bit_write      = 1'b1;
      bit_write_ctx  = update_ctx_q;
      bit_write_tile = update_tile_q;
      bit_write_set  = !update_clear_q;
    end else begin
      bit_write      = op_go && (op_command != COMMAND_READ);
      bit_write_ctx  = op_ctx;
      bit_write_tile = op_tile;
      bit_write_set  = op_command == COMMAND_WRITE;
    end
  end

  // ROW SELECTION
  // Each context reads one row of 32 valid bits a cycle, for a lookup, for a register read or for the first
  // half of a bit write. Lookups read the reload context and updates write the spill context.
  logic [1:0][5:0] row_select;

  for (genvar c = 0; c < 2; c++) begin : g_select
    always_comb begin
      if (bit_write && (bit_write_ctx == 1'(c))) begin
        row_select[c] = bit_write_tile[10:5];
      end else if (lookup_valid_q) begin
        row_select[c] = lookup_tile_q[10:5];
      end else begin
        row_select[c] = op_tile[10:5];
      end
    end
  end

  // PENDING WRITE
  // A bit write is a read of its row and, in the next cycle, a write of the whole row. Every flop of a
  // row then loads the row bus through the row's clock gate, and no bit needs a multiplexer of its own.
  logic        pending_write;
  logic        pending_from_op;
  logic        pending_ctx;
  logic [5:0]  pending_row;
  logic [4:0]  pending_column;
  logic        pending_set;
  logic [1:0][31:0] read_row;
  logic [31:0] written_row;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_write   <= 1'b0;
      pending_from_op <= 1'b0;
    end else begin
      pending_write   <= bit_write;
      pending_from_op <= bit_write && !update_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    pending_ctx    <= bit_write_ctx;
    pending_row    <= bit_write_tile[10:5];
    pending_column <= bit_write_tile[4:0];
    pending_set    <= bit_write_set;
  end

  always_comb begin
    written_row = read_row[pending_ctx];
    written_row[pending_column] = pending_set;
  end

  // VALID VECTORS
  logic [1:0][2047:0] valid_bits;
  logic [1:0]         clear_all;
  logic [1:0][31:0]   row_bus;
  logic [1:0][63:0]   row_enable;
  logic [1:0][63:0]   row_clock;

  for (genvar c = 0; c < 2; c++) begin : g_vector
    assign clear_all[c] = !rst_n || (swap_q && (spill_ctx != 1'(c)));
    assign row_bus[c] = clear_all[c] ? 32'd0 : written_row;

    for (genvar r = 0; r < 64; r++) begin : g_row
      logic [31:0] row_bits;

      assign row_enable[c][r] = clear_all[c] || (pending_write && (pending_ctx == 1'(c)) && (pending_row == 6'(r)));

      acc_clock_gate u_row_gate (
        .clk       (core_clk),
        .enable    (row_enable[c][r]),
        .scan_en   (scan_en),
        .gated_clk (row_clock[c][r])
      );

      always_ff @(posedge row_clock[c][r]) begin
        row_bits <= row_bus[c];
      end

      assign valid_bits[c][32*r +: 32] = row_bits;
    end
  end

  // READ STAGE
  // A row being written at this edge is taken from the row bus, so back-to-back writes to one row and a
  // read right behind a write see the new bits.
  logic        read_lookup;
  logic        read_op;
  logic        read_ctx;
  logic [4:0]  read_column;
  logic [4:0]  read_tag;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_op     <= 1'b0;
    end else begin
      read_lookup <= lookup_valid_q;
      read_op     <= op_go && op_is_read;
    end
  end

  always_ff @(posedge core_clk) begin
    read_ctx    <= lookup_valid_q ? reload_ctx : op_ctx;
    read_column <= lookup_valid_q ? lookup_tile_q[4:0] : op_tile[4:0];
    read_tag    <= lookup_tag_q;
    for (int c = 0; c < 2; c++) begin
      if (pending_write && (pending_ctx == 1'(c)) && (pending_row == row_select[c])) begin
        read_row[c] <= row_bus[c];
      end else begin
        read_row[c] <= valid_bits[c][32*row_select[c] +: 32];
      end
    end
  end

  // DECODE
  logic [38:0] stored;
  logic [31:0] decoded;
  logic        decode_corrected;
  logic        decode_uncorrectable;
  logic        stored_hit;

  assign stored = read_ctx ? sram_read_data[1] : sram_read_data[0];
  assign stored_hit = read_row[read_ctx][read_column];

  // an uncorrectable word leaves the decoder unchanged
  acc_secded_decode u_decode (
    .stored        (stored),
    .data          (decoded),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  // RESULT
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      op_done      <= 1'b0;
    end else begin
      result_valid <= read_lookup;
      op_done      <= read_op || pending_from_op;
    end
  end

  // loaded every cycle; result_valid or op_done qualify them
  always_ff @(posedge core_clk) begin
    result_tag           <= read_tag;
    result_entry         <= decoded;
    result_check         <= stored[38:32];
    result_hit           <= stored_hit;
    result_corrected     <= decode_corrected;
    result_uncorrectable <= decode_uncorrectable;
  end

  assign lookup_pending = lookup_valid_q || read_lookup || result_valid;

endmodule
