// Block word pulls from the slices and the AXI write data port.
module acc_write_data #(
  parameter int JOB_DEPTH   = 4,
  parameter int TRACK_DEPTH = 16,
  parameter int WORD_DEPTH  = 10
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_block,

  input  logic         job_valid,
  input  logic [1:0]   job_slice,
  input  logic [4:0]   job_len,
  input  logic         job_drop,
  output logic         job_ready,

  output logic [3:0]   cw_pull,
  input  logic [3:0]   cw_data_valid,
  input  logic [3:0][255:0] cw_data,

  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready
);

  localparam int JOB_INDEX   = $clog2(JOB_DEPTH);
  localparam int TRACK_INDEX = $clog2(TRACK_DEPTH);
  localparam int WORD_INDEX  = $clog2(WORD_DEPTH);
  localparam int COUNT       = $clog2(WORD_DEPTH + 1);

  // A slice answers a pull only once the word is coded, so words of different slices can
  // come back out of pull order. Every kept pull therefore reserves the next entry of one
  // word buffer, and W reads the buffer in reservation order. Two blocks at most have words
  // on their way, each through its own gather port.

  // JOB QUEUE
  logic [JOB_INDEX:0] job_write;
  logic [JOB_INDEX:0] job_read;
  logic [1:0]         job_entry_slice [JOB_DEPTH];
  logic [4:0]         job_entry_len   [JOB_DEPTH];
  logic               job_entry_drop  [JOB_DEPTH];
  logic               job_present;
  logic               job_finish;

  assign job_ready   = (job_write ^ job_read) != {1'b1, JOB_INDEX'(0)};
  assign job_present = (job_write != job_read);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      job_write <= '0;
      job_read  <= '0;
    end else begin
      job_write <= job_write + (JOB_INDEX + 1)'(job_valid);
      job_read  <= job_read + (JOB_INDEX + 1)'(job_finish);
    end
  end

  always_ff @(posedge core_clk) begin
    if (job_valid) begin
      job_entry_slice[job_write[JOB_INDEX-1:0]] <= job_slice;
      job_entry_len[job_write[JOB_INDEX-1:0]]   <= job_len;
      job_entry_drop[job_write[JOB_INDEX-1:0]]  <= job_drop;
    end
  end

  // PORT STATE
  logic [COUNT-1:0]      space;          // free entries less words on their way
  logic [COUNT-1:0]      in_flight [2];  // kept pulls of a port not yet written
  logic [1:0]            bound     [2];  // slice whose words the port takes
  logic [WORD_INDEX-1:0] port_slot [2];  // entry of the port's next word
  logic [WORD_INDEX-1:0] reserve;        // entry of the next kept pull
  logic [1:0]            written;
  logic                  word_pop;

  // PULLS
  // A block starts on its port only after the previous block's words have all arrived there,
  // so each port fills one run of entries at a time. Dropped words are thrown away on return
  // and reserve nothing.
  logic [1:0]  head_slice;
  logic [4:0]  head_len;
  logic        head_drop;
  logic [4:0]  pulled;
  logic        pull_port;
  logic        first;
  logic        last;
  logic [3:0]  track_free;
  logic        port_ready;
  logic        pull;
  logic        kept;
  logic [1:0]  kept_pull;

  assign head_slice   = job_entry_slice[job_read[JOB_INDEX-1:0]];
  assign head_len     = job_entry_len[job_read[JOB_INDEX-1:0]];
  assign head_drop    = job_entry_drop[job_read[JOB_INDEX-1:0]];
  assign first        = (pulled == 5'd0);
  assign last         = (pulled == head_len);
  assign port_ready   = (space != '0) & (~first | (in_flight[pull_port] == '0));
  assign pull         = job_present & track_free[head_slice] & (head_drop | port_ready);
  assign job_finish   = pull & last;
  assign kept         = pull & ~head_drop;
  assign kept_pull[0] = kept & ~pull_port;
  assign kept_pull[1] = kept & pull_port;

  function automatic logic [WORD_INDEX-1:0] next_entry(logic [WORD_INDEX-1:0] entry);
    return (entry == WORD_INDEX'(WORD_DEPTH - 1)) ? '0 : entry + WORD_INDEX'(1);
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pulled    <= 5'd0;
      pull_port <= 1'b0;
      cw_pull   <= 4'd0;
      space     <= COUNT'(WORD_DEPTH);
      reserve   <= '0;
    end else begin
      if (pull) begin
        pulled <= last ? 5'd0 : pulled + 5'd1;
      end
      if (kept & last) begin
        pull_port <= ~pull_port;
      end
      for (int s = 0; s < 4; s++) begin
        cw_pull[s] <= pull & (head_slice == 2'(s));
      end
      space <= space - COUNT'(kept) + COUNT'(word_pop);
      if (kept) begin
        reserve <= next_entry(reserve);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port_state
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        in_flight[p] <= '0;
        bound[p]     <= 2'd0;
        port_slot[p] <= '0;
      end else begin
        in_flight[p] <= in_flight[p] + COUNT'(kept_pull[p]) - COUNT'(written[p]);
        if (kept_pull[p] & first) begin
          bound[p]     <= head_slice;
          port_slot[p] <= reserve;
        end else if (written[p]) begin
          port_slot[p] <= next_entry(port_slot[p]);
        end
      end
    end
  end

  // PULL TRACKING
  // Each slice returns its words in pull order, so a queue per slice tells for every word
  // whether it is dropped, which port takes it and whether it ends its block.
  localparam int TRACK = 3;

  logic [TRACK_INDEX:0] track_write [4];
  logic [TRACK_INDEX:0] track_read  [4];
  logic [TRACK-1:0]     track_entry [4][TRACK_DEPTH];
  logic [TRACK-1:0]     track_head  [4];
  logic [3:0]           returned;

  for (genvar s = 0; s < 4; s++) begin : g_track
    logic                 push;
    logic [TRACK_INDEX:0] read_next;
    logic [TRACK-1:0]     head;

    assign push          = pull & (head_slice == 2'(s));
    assign track_free[s] = (track_write[s] ^ track_read[s]) != {1'b1, TRACK_INDEX'(0)};
    assign read_next     = track_read[s] + (TRACK_INDEX + 1)'(returned[s]);
    assign track_head[s] = head;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        track_write[s] <= '0;
        track_read[s]  <= '0;
      end else begin
        track_write[s] <= track_write[s] + (TRACK_INDEX + 1)'(push);
        track_read[s]  <= read_next;
      end
    end

    always_ff @(posedge core_clk) begin
      if (push) begin
        track_entry[s][track_write[s][TRACK_INDEX-1:0]] <= {head_drop, pull_port, last};
      end
    end

    // The head is kept in its own register, so a returning word finds its flags without
    // passing the queue's read multiplexer.
    always_ff @(posedge core_clk) begin
      if (push && track_write[s] == read_next) begin
        head <= {head_drop, pull_port, last};
      end else begin
        head <= track_entry[s][read_next[TRACK_INDEX-1:0]];
      end
    end
  end

  // SLICE STAGES
  // Each slice's words are registered beside its pins before the gather. From a slice pin
  // to a gather port near the middle of the die is up to 470 um, too far for one cycle with
  // the slice's clock-to-output. The stage takes its pins in every cycle, since a gate
  // enable from the slice's valid would arrive as late.
  logic [3:0]        staged_valid;
  logic [3:0][255:0] staged_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      staged_valid <= 4'd0;
      returned     <= 4'd0;
    end else begin
      staged_valid <= cw_data_valid;
      returned     <= staged_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    staged_data <= cw_data;
  end

  // GATHER PORTS
  // One register stage per port takes the words of its bound slice, so the long wires from
  // the four slices end in two flop banks close to the middle of the die.
  logic [255:0] gather_data  [2];
  logic [1:0]   gather_slice [2];
  logic [1:0]   gather_last;

  for (genvar p = 0; p < 2; p++) begin : g_gather
    logic [TRACK-1:0] target;

    always_ff @(posedge core_clk) begin
      gather_data[p]  <= staged_data[bound[p]];
      gather_slice[p] <= bound[p];
    end

    assign target         = track_head[gather_slice[p]];
    assign written[p]     = returned[gather_slice[p]] & ~target[2] & (target[1] == 1'(p));
    assign gather_last[p] = target[0];
  end

  // WORD BUFFER
  // Each entry remembers the port that reserved it, so the input select is a register.
  logic [WORD_INDEX-1:0] word_read;
  logic [WORD_DEPTH-1:0] filled;
  logic [WORD_DEPTH-1:0] owner;
  logic [256:0]          word_entry [WORD_DEPTH];
  logic [WORD_DEPTH-1:0] from_first;
  logic [WORD_DEPTH-1:0] from_second;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < WORD_DEPTH; i++) begin
      if (kept && reserve == WORD_INDEX'(i)) begin
        owner[i] <= pull_port;
      end
    end
  end

  for (genvar i = 0; i < WORD_DEPTH; i++) begin : g_entry
    logic         entry_clock;
    logic [256:0] word;

    assign from_first[i]  = written[0] & (port_slot[0] == WORD_INDEX'(i));
    assign from_second[i] = written[1] & (port_slot[1] == WORD_INDEX'(i));

    acc_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (from_first[i] | from_second[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= owner[i] ? {gather_last[1], gather_data[1]} : {gather_last[0], gather_data[0]};
    end

    assign word_entry[i] = word;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      filled    <= '0;
      word_read <= '0;
    end else begin
      for (int i = 0; i < WORD_DEPTH; i++) begin
        if (from_first[i] | from_second[i]) begin
          filled[i] <= 1'b1;
        end else if (word_pop && word_read == WORD_INDEX'(i)) begin
          filled[i] <= 1'b0;
        end
      end
      if (word_pop) begin
        word_read <= next_entry(word_read);
      end
    end
  end

  // W PORT REGISTER
  // wready is the only input that reaches logic here. It loads this register and moves the
  // read side of the buffer.
  logic         w_valid;
  logic         w_fire;
  logic [256:0] output_word;
  logic         output_filled;

  assign axi_wvalid = w_valid & ~port_block;
  assign w_fire     = axi_wvalid & axi_wready;
  assign word_pop   = output_filled & (~w_valid | w_fire);

  // a loop over the entries, so no index can reach past the last one
  always_comb begin
    output_word   = '0;
    output_filled = 1'b0;
    for (int i = 0; i < WORD_DEPTH; i++) begin
      if (word_read == WORD_INDEX'(i)) begin
        output_word   = word_entry[i];
        output_filled = filled[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= word_pop | (w_valid & ~w_fire);
    end
  end

  // The data register takes a load enable on core_clk rather than a clock gate. A gate's clock pin
  // leads its registers by the tree below it, which the enable from wready could not afford.
  // wlast resets, so it is known while wvalid is low.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      axi_wlast <= 1'b0;
    end else if (word_pop) begin
      axi_wlast <= output_word[256];
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_pop) begin
      axi_wdata <= output_word[255:0];
    end
  end

endmodule
