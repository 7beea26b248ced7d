// Read-data FIFO and descriptor queue at the entry of the reload path.
module acc_reload_input (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cr_desc_valid,
  input  logic [2:0]   cr_desc_slot,
  input  logic [4:0]   cr_desc_len,
  input  logic         cr_desc_raw,
  input  logic         cr_desc_error,
  output logic         cr_desc_credit,
  input  logic         cr_data_valid,
  input  logic [255:0] cr_data,
  input  logic         cr_data_error,
  output logic         cr_data_credit,

  output logic         desc_valid,
  output logic [2:0]   desc_slot,
  output logic         desc_raw,
  output logic         desc_error,
  output logic [5:0]   desc_words,        // words of the block, none for an error descriptor
  input  logic         desc_pop,

  output logic [4:0]   fifo_count,
  output logic [255:0] fifo_word0,
  output logic [255:0] fifo_word1,
  output logic         fifo_error0,
  output logic         fifo_error1,
  input  logic [1:0]   fifo_pop
);

  // DESCRIPTOR QUEUE
  // The head waits in a register of its own with its word count, so the unpacker's block
  // change starts from flops. A descriptor leaves the queue, and returns its credit, when
  // it moves into that register.
  logic [9:0]   descriptor [8];
  logic [2:0]   desc_write;
  logic [2:0]   desc_read;
  logic [3:0]   desc_count;
  logic [9:0]   queue_head;
  logic         head_load;
  logic         head_valid;
  logic [4:0]   head;

  always_ff @(posedge core_clk) begin
    if (cr_desc_valid) begin
      descriptor[desc_write] <= {cr_desc_error, cr_desc_raw, cr_desc_len, cr_desc_slot};
    end
  end

  assign queue_head = descriptor[desc_read];
  assign head_load = (desc_count != 4'd0) && (!head_valid || desc_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_write <= 3'd0;
      desc_read <= 3'd0;
      desc_count <= 4'd0;
      head_valid <= 1'b0;
      cr_desc_credit <= 1'b0;
    end else begin
      if (cr_desc_valid) begin
        desc_write <= desc_write + 3'd1;
      end
      if (head_load) begin
        desc_read <= desc_read + 3'd1;
      end
      desc_count <= desc_count + {3'd0, cr_desc_valid} - {3'd0, head_load};
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (desc_pop) begin
        head_valid <= 1'b0;
      end
      cr_desc_credit <= head_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head <= {queue_head[9:8], queue_head[2:0]};
      desc_words <= queue_head[9] ? 6'd0 : {1'b0, queue_head[7:3]} + 6'd1;
    end
  end

  assign desc_valid = head_valid;
  assign desc_slot = head[2:0];
  assign desc_raw = head[3];
  assign desc_error = head[4];

  // DATA FIFO
  // Even and odd entries sit in separate banks, so the two head words come from one
  // 8:1 read in each bank.
  logic [256:0] even_entry [8];
  logic [256:0] odd_entry  [8];
  logic [3:0]   data_write;
  logic [3:0]   data_read;
  logic [4:0]   data_count;
  logic [15:0]  entry_load;
  logic [15:0]  entry_clock;
  logic [2:0]   even_index;
  logic [2:0]   odd_index;
  logic [256:0] even_head;
  logic [256:0] odd_head;
  logic [256:0] head0;
  logic [256:0] head1;
  logic [4:0]   credit_owed;
  logic [4:0]   credit_sum;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    assign entry_load[e] = cr_data_valid && (data_write == 4'(e));

    acc_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (entry_load[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[e])
    );

    logic [256:0] word;

    always_ff @(posedge entry_clock[e]) begin
      word <= {cr_data_error, cr_data};
    end

    if (e % 2 == 0) begin : g_even
      assign even_entry[e/2] = word;
    end else begin : g_odd
      assign odd_entry[e/2] = word;
    end
  end

  assign even_index = data_read[3:1] + {2'b00, data_read[0]};
  assign odd_index = data_read[3:1];
  assign even_head = even_entry[even_index];
  assign odd_head = odd_entry[odd_index];
  assign head0 = data_read[0] ? odd_head : even_head;
  assign head1 = data_read[0] ? even_head : odd_head;

  assign fifo_word0 = head0[255:0];
  assign fifo_word1 = head1[255:0];
  assign fifo_error0 = head0[256];
  assign fifo_error1 = head1[256];
  assign fifo_count = data_count;

  // one credit pulse a cycle, so a cycle that pops two words owes one for later
  assign credit_sum = credit_owed + {3'd0, fifo_pop};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      data_write <= 4'd0;
      data_read <= 4'd0;
      data_count <= 5'd0;
      credit_owed <= 5'd0;
      cr_data_credit <= 1'b0;
    end else begin
      if (cr_data_valid) begin
        data_write <= data_write + 4'd1;
      end
      data_read <= data_read + {2'b00, fifo_pop};
      data_count <= data_count + {4'd0, cr_data_valid} - {3'd0, fifo_pop};
      cr_data_credit <= (credit_sum != 5'd0);
      credit_owed <= credit_sum - {4'd0, credit_sum != 5'd0};
    end
  end

endmodule
