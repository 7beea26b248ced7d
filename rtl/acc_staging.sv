// Staging SRAMs of the decoded tiles with a write buffer in front of each.
module acc_staging #(
  parameter int DEPTH = 3                // rows in each write buffer, at most 3
) (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          row_valid,
  input  logic [255:0]  row_data,
  input  logic [1:0]    row_bank,
  input  logic [5:0]    row_address,
  output logic [3:0]    row_written,    // the SRAM took a row this cycle
  output logic [3:0]    tile_written,   // the row taken was the last of its tile in that SRAM

  input  logic          read_valid,     // all four SRAMs read one beat
  input  logic [5:0]    read_address,
  output logic [1023:0] read_data       // the cycle after read_valid
);

  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic [255:0] entry_data    [DEPTH];
    logic [5:0]   entry_address [DEPTH];
    logic [1:0]   head;
    logic [1:0]   tail;
    logic [1:0]   count;
    logic         incoming;
    logic         write;
    logic         from_buffer;
    logic         push;
    logic         pop;
    logic [5:0]   write_address;
    logic [255:0] write_data;
    logic [DEPTH-1:0] entry_clock;

    assign incoming = row_valid && (row_bank == 2'(j));

    // WRITE CHOICE
    // Reads take all four SRAMs, so a row waits in the buffer while a beat is read.
    assign from_buffer = (count != 2'd0);
    assign write = !read_valid && (from_buffer || incoming);
    assign pop = write && from_buffer;
    assign push = incoming && !(write && !from_buffer);
    assign write_address = from_buffer ? entry_address[head] : row_address;
    assign write_data = from_buffer ? entry_data[head] : row_data;

    assign row_written[j] = write;
    assign tile_written[j] = write && (write_address[2:0] == 3'd7);

    // BUFFER ENTRIES
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      acc_clock_gate u_entry_gate (
        .clk       (core_clk),
        .enable    (push && (tail == 2'(e))),
        .scan_en   (scan_en),
        .gated_clk (entry_clock[e])
      );

      logic [255:0] data;
      logic [5:0]   address;

      always_ff @(posedge entry_clock[e]) begin
        data <= row_data;
        address <= row_address;
      end

      assign entry_data[e] = data;
      assign entry_address[e] = address;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        head <= 2'd0;
        tail <= 2'd0;
        count <= 2'd0;
      end else begin
        if (push) begin
          tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
        end
        if (pop) begin
          head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
        end
        count <= count + {1'b0, push} - {1'b0, pop};
      end
    end

    // SRAM
    acc_sram_64x256 u_sram (
      .clk        (core_clk),
      .enable     (read_valid || write),
      .write      (!read_valid),
      .address    (read_valid ? read_address : write_address),
      .write_data (write_data),
      .read_data  (read_data[256*j +: 256])
    );
  end

endmodule
