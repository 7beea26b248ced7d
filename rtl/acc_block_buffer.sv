// Block buffer of 128 words over two SRAMs, even words in one and odd words in the other.
module acc_block_buffer (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // coder words in block order
  input  logic [1:0]   word_count,
  input  logic [255:0] word_first,
  input  logic [255:0] word_second,
  output logic         word_accept,       // room for a word in each queue

  // space, reserved per tile
  input  logic         reserve_valid,
  input  logic [5:0]   reserve_words,
  output logic         space_available,

  // word pulls from the top
  input  logic         cw_pull,
  output logic         cw_data_valid,
  output logic [255:0] cw_data
);

  // WRITE QUEUES
  logic         write_parity;        // SRAM of the next coder word
  logic         push       [2];
  logic [255:0] push_data  [2];
  logic         pop        [2];
  logic [255:0] head_data  [2];
  logic [1:0]   queue_count [2];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_parity <= 1'b0;
    end else begin
      write_parity <= write_parity ^ word_count[0];
    end
  end

  for (genvar sram = 0; sram < 2; sram++) begin : g_queue
    assign push[sram]      = (word_count == 2'd2) | ((word_count == 2'd1) & (write_parity == 1'(sram)));
    assign push_data[sram] = (write_parity == 1'(sram)) ? word_first : word_second;

    acc_word_queue u_queue (
      .core_clk  (core_clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (push[sram]),
      .push_data (push_data[sram]),
      .pop       (pop[sram]),
      .head_data (head_data[sram]),
      .count     (queue_count[sram])
    );
  end

  // PORT ARBITRATION
  // A read always goes first, so a pulled word that is already written returns after a fixed two cycles.
  logic [7:0]   read_index;          // next word to return, bit 0 selects the SRAM
  logic [7:0]   pending;             // pulls not yet read
  logic [6:0]   written [2];         // words written into each SRAM, with a wrap bit
  logic         read_sram;
  logic         read_request;
  logic         available;
  logic         read_issue;
  logic [255:0] read_data [2];

  assign read_sram    = read_index[0];
  assign read_request = (pending != 8'd0) | cw_pull;
  assign available    = (read_index[7:1] != written[read_sram]);
  assign read_issue   = read_request & available;

  // A full queue still drains unless a read may take its SRAM, and only then does the coder wait.
  // This happens at a tile boundary when two cycles of two words follow each other during reads.
  assign word_accept = !((queue_count[read_sram] == 2'd2) & read_request);

  for (genvar sram = 0; sram < 2; sram++) begin : g_sram
    logic read_here;

    assign read_here = read_issue & (read_sram == 1'(sram));
    assign pop[sram] = (queue_count[sram] != 2'd0) & !read_here;

    acc_sram_64x256 u_sram (
      .clk        (core_clk),
      .enable     (pop[sram] | read_here),
      .write      (pop[sram]),
      .address    (pop[sram] ? written[sram][5:0] : read_index[6:1]),
      .write_data (head_data[sram]),
      .read_data  (read_data[sram])
    );

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        written[sram] <= 7'd0;
      end else if (pop[sram]) begin
        written[sram] <= written[sram] + 7'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_index <= 8'd0;
      pending    <= 8'd0;
    end else begin
      read_index <= read_index + {7'd0, read_issue};
      pending    <= pending + {7'd0, cw_pull} - {7'd0, read_issue};
    end
  end

  // WORD RETURN
  logic return_valid;
  logic return_sram;
  logic return_clock;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      return_valid  <= 1'b0;
      cw_data_valid <= 1'b0;
    end else begin
      return_valid  <= read_issue;
      cw_data_valid <= return_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    return_sram <= read_sram;
  end

  acc_clock_gate u_return_gate (
    .clk       (core_clk),
    .enable    (return_valid),
    .scan_en   (scan_en),
    .gated_clk (return_clock)
  );

  always_ff @(posedge return_clock) begin
    cw_data <= return_sram ? read_data[1] : read_data[0];
  end

  // SPACE
  // A tile starts only with room for a raw block, and its real size is reserved a few cycles later,
  // long before the next tile can start.
  logic       reserve_pending;
  logic [5:0] reserve_size;
  logic [7:0] outstanding;           // reserved words not yet read
  logic [7:0] booked;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reserve_pending <= 1'b0;
    end else begin
      reserve_pending <= reserve_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reserve_valid) begin
      reserve_size <= reserve_words;
    end
  end

  assign booked = outstanding + (reserve_pending ? {2'd0, reserve_size} : 8'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding     <= 8'd0;
      space_available <= 1'b1;
    end else begin
      outstanding     <= read_issue ? booked - 8'd1 : booked;
      space_available <= read_issue ? (booked <= 8'd97) : (booked <= 8'd96);
    end
  end

endmodule
