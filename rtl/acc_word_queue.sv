// Two-word queue in front of one block-buffer SRAM.
module acc_word_queue (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         pop,
  output logic [255:0] head_data,
  output logic [1:0]   count
);

  logic [255:0] entry [2];
  logic         write_pointer;
  logic         read_pointer;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic         entry_clock;
    logic [255:0] data;

    acc_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (push & (write_pointer == 1'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= push_data;
    end

    assign entry[index] = data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  assign head_data = entry[read_pointer];

endmodule
