// Per-slice request queues, reload descriptors and round-robin read address issue.
module acc_request_path (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 port_block,
  input  logic                 scan_en,

  input  logic                 result_valid,
  input  logic [4:0]           result_tag,
  input  logic [31:0]          result_entry,
  input  logic                 result_hit,
  input  logic                 result_corrected,
  input  logic                 result_uncorrectable,

  input  logic                 spill_ctx,
  input  logic [27:0]          base0,
  input  logic [27:0]          base1,

  output logic                 count_ecc_corrected,
  output logic                 count_ecc_uncorrectable,

  output logic [3:0]           cr_desc_valid,
  output logic [3:0][2:0]      cr_desc_slot,
  output logic [3:0][4:0]      cr_desc_len,
  output logic [3:0]           cr_desc_raw,
  output logic [3:0]           cr_desc_error,
  input  logic [3:0]           cr_desc_credit,

  output logic [1:0]           axi_arid,
  output logic [39:0]          axi_araddr,
  output logic [7:0]           axi_arlen,
  output logic                 axi_arvalid,
  input  logic                 axi_arready,

  input  logic [3:0]           read_done,
  output logic                 reads_pending,
  output logic [3:0]           queue_release
);

  localparam int QUEUE_DEPTH     = 4;
  localparam int MAX_OUTSTANDING = 6;
  localparam int DESC_CREDITS    = 8;
  localparam int READ_SPACING    = 32;

  // ENTRY FIELDS
  // {slot, words-1, raw, error, address bits 39 to 5}
  localparam int ENTRY_WIDTH = 45;

  logic [ENTRY_WIDTH-1:0] incoming;
  logic [1:0]             incoming_slice;
  logic                   incoming_error;
  logic [27:0]            base;
  logic [34:0]            address_units;

  // Only lookups of the reload context are queued, and the contexts swap only with every queue empty.
  always_ff @(posedge core_clk) begin
    base <= spill_ctx ? base0 : base1;
  end

  assign address_units = {base, 7'b0} + {9'b0, result_entry[25:0]};

  // An AXI4 burst stays within one 4 KiB page (128 units of 32 bytes), and BASE is page aligned, so an entry
  // whose block runs past the end of its page is not read and returns as an error, as an invalid entry does.
  logic crosses_page;
  logic [7:0] block_end;

  assign block_end = {1'b0, result_entry[6:0]} + {3'b0, result_entry[30:26]};
  assign crosses_page = block_end[7];

  assign incoming_slice = result_tag[4:3];
  assign incoming_error = !result_hit || result_uncorrectable || crosses_page;
  assign incoming = {result_tag[2:0], result_entry[30:26], result_entry[31], incoming_error, address_units};

  // ECC COUNTS
  // An entry whose valid bit is clear is not checked.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_ecc_corrected     <= 1'b0;
      count_ecc_uncorrectable <= 1'b0;
    end else begin
      count_ecc_corrected     <= result_valid && result_hit && result_corrected;
      count_ecc_uncorrectable <= result_valid && result_hit && result_uncorrectable;
    end
  end

  // CREDIT INPUTS
  logic [3:0] desc_credit_q;
  logic [3:0] done_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_credit_q <= '0;
      done_q        <= '0;
    end else begin
      desc_credit_q <= cr_desc_credit;
      done_q        <= read_done;
    end
  end

  // QUEUES
  logic [3:0][QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [3:0][QUEUE_DEPTH-1:0]                  entry_clock;
  logic [3:0][2:0]                              write_pointer;
  logic [3:0][2:0]                              desc_pointer;
  logic [3:0][2:0]                              read_pointer;
  logic [3:0][3:0]                              desc_credit;
  logic [3:0][2:0]                              outstanding;
  logic [3:0][4:0]                              spacing;
  logic [3:0]                                   desc_send;
  logic [3:0]                                   head_skip;
  logic [3:0]                                   read_request;
  logic [3:0]                                   read_grant;
  logic [3:0]                                   grant_q;
  logic [3:0][ENTRY_WIDTH-1:0]                  desc_entry;
  logic [3:0][ENTRY_WIDTH-1:0]                  head_entry;
  logic [3:0]                                   queue_busy;

  for (genvar s = 0; s < 4; s++) begin : g_queue
    logic push;
    logic head_present;
    logic head_described;
    logic paced;

    assign push = result_valid && (incoming_slice == 2'(s));

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      acc_clock_gate u_entry_gate (
        .clk       (core_clk),
        .enable    (push && (write_pointer[s][1:0] == 2'(i))),
        .scan_en   (scan_en),
        .gated_clk (entry_clock[s][i])
      );

      logic [ENTRY_WIDTH-1:0] stored;

      always_ff @(posedge entry_clock[s][i]) begin
        stored <= incoming;
      end

      assign entry[s][i] = stored;
    end

    assign desc_entry[s] = entry[s][desc_pointer[s][1:0]];
    assign head_entry[s] = entry[s][read_pointer[s][1:0]];

    // descriptors go out in acceptance order against the slice's descriptor credits
    assign desc_send[s] = (desc_pointer[s] != write_pointer[s]) && (desc_credit[s] != 4'd0);

    // a read is issued only once its descriptor has gone, so the slice never sees words before it
    assign head_present   = read_pointer[s] != write_pointer[s];
    assign head_described = (read_pointer[s] != desc_pointer[s]) || desc_send[s];
    assign head_skip[s]    = head_present && head_described && head_entry[s][35];
    assign read_request[s] = head_present && head_described && !head_entry[s][35] && (outstanding[s] < 3'(MAX_OUTSTANDING)) && paced;

    // READ PACING
    // A slice decodes one tile in 32 cycles, so its next read waits until 32 cycles after the last one,
    // whether or not that read has returned. Bunched reads would otherwise fill its reload input and hold the
    // read data of all four slices.
    assign paced = spacing[s] == 5'd0;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        spacing[s] <= '0;
      end else if (grant_q[s]) begin
        spacing[s] <= 5'(READ_SPACING - 2);
      end else if (spacing[s] != 5'd0) begin
        spacing[s] <= spacing[s] - 5'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        write_pointer[s] <= '0;
        desc_pointer[s]  <= '0;
        read_pointer[s]  <= '0;
        desc_credit[s]   <= 4'(DESC_CREDITS);
        outstanding[s]   <= '0;
      end else begin
        if (push) begin
          write_pointer[s] <= write_pointer[s] + 3'd1;
        end
        if (desc_send[s]) begin
          desc_pointer[s] <= desc_pointer[s] + 3'd1;
        end
        if (head_skip[s] || grant_q[s]) begin
          read_pointer[s] <= read_pointer[s] + 3'd1;
        end
        desc_credit[s] <= desc_credit[s] - 4'(desc_send[s]) + 4'(desc_credit_q[s]);
        outstanding[s] <= outstanding[s] + 3'(grant_q[s]) - 3'(done_q[s]);
      end
    end

    assign queue_busy[s] = head_present || (outstanding[s] != 3'd0);
    assign queue_release[s] = head_skip[s] || grant_q[s];
  end

  // DESCRIPTOR REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cr_desc_valid <= '0;
    end else begin
      cr_desc_valid <= desc_send;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_desc
    always_ff @(posedge core_clk) begin
      if (desc_send[s]) begin
        cr_desc_slot[s]  <= desc_entry[s][44:42];
        cr_desc_len[s]   <= desc_entry[s][41:37];
        cr_desc_raw[s]   <= desc_entry[s][36];
        cr_desc_error[s] <= desc_entry[s][35];
      end
    end
  end

  // ROUND ROBIN
  logic [1:0] last_grant;
  logic [1:0] chosen;
  logic       any_request;
  logic       address_free;
  logic       address_load;

  always_comb begin
    chosen      = last_grant;
    any_request = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (read_request[2'(last_grant + 2'(step))]) begin
        chosen      = 2'(last_grant + 2'(step));
        any_request = 1'b1;
      end
    end
  end

  assign address_load = any_request && address_free;

  for (genvar s = 0; s < 4; s++) begin : g_grant
    assign read_grant[s] = address_load && (chosen == 2'(s));
  end

  // A grant takes effect on the queue a cycle later. The address register is busy in that cycle, so
  // nothing can be granted twice.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant_q <= '0;
    end else begin
      grant_q <= read_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (address_load) begin
      last_grant <= chosen;
    end
  end

  // READ ADDRESS
  logic [34:0] granted_address;
  logic [4:0]  granted_length;
  logic        arvalid_q;

  assign granted_address = head_entry[chosen][34:0];
  assign granted_length = head_entry[chosen][41:37];

  assign address_free = !arvalid_q;
  assign axi_arvalid = arvalid_q && !port_block;

  // After a transfer the valid stays low for a cycle, so arready loads this one flop only.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (arvalid_q) begin
      arvalid_q <= !(axi_arvalid && axi_arready);
    end else begin
      arvalid_q <= address_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (address_load) begin
      axi_arid   <= chosen;
      axi_araddr <= {granted_address, 5'b0};
      axi_arlen  <= {3'b0, granted_length};
    end
  end

  assign reads_pending = |queue_busy;

endmodule
