// Tiles in dispatch order from their last beat until their table update retires.
module acc_dispatch_queue #(
  parameter int DEPTH = 16
) (
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     push,
  input  logic [10:0]              push_tile,
  input  logic [1:0]               push_slice,
  input  logic                     push_layer_end,
  input  logic                     push_abort,

  output logic                     fetch_valid,
  output logic [$clog2(DEPTH)-1:0] fetch_index,
  output logic [1:0]               fetch_slice,
  output logic                     fetch_abort,
  input  logic                     fetch_take,

  input  logic                     result_valid,
  input  logic [$clog2(DEPTH)-1:0] result_index,
  input  logic [31:0]              result_entry,
  input  logic                     result_clear,

  output logic                     retire_valid,
  output logic [10:0]              retire_tile,
  output logic [1:0]               retire_slice,
  output logic                     retire_layer_end,
  output logic [31:0]              retire_entry,
  output logic                     retire_clear,
  input  logic                     retire_take,
  output logic                     retire_credit
);

  localparam int INDEX = $clog2(DEPTH);

  // POINTERS
  // Each pointer is an index and a lap bit, so a full queue differs from an empty one at any depth.
  logic [INDEX-1:0] write_slot;
  logic [INDEX-1:0] fetch_slot;
  logic [INDEX-1:0] retire_slot;
  logic             write_lap;
  logic             fetch_lap;
  logic             retire_lap;

  function automatic logic [INDEX:0] advance(logic [INDEX-1:0] slot, logic lap);
    if (slot == INDEX'(DEPTH - 1)) begin
      return {~lap, INDEX'(0)};
    end
    return {lap, slot + INDEX'(1)};
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_slot    <= '0;
      write_lap     <= 1'b0;
      fetch_slot    <= '0;
      fetch_lap     <= 1'b0;
      retire_slot   <= '0;
      retire_lap    <= 1'b0;
      retire_credit <= 1'b0;
    end else begin
      if (push) begin
        {write_lap, write_slot} <= advance(write_slot, write_lap);
      end
      if (fetch_take) begin
        {fetch_lap, fetch_slot} <= advance(fetch_slot, fetch_lap);
      end
      if (retire_take) begin
        {retire_lap, retire_slot} <= advance(retire_slot, retire_lap);
      end
      retire_credit <= retire_take;
    end
  end

  // ENTRIES
  logic [10:0]      entry_tile      [DEPTH];
  logic [1:0]       entry_slice     [DEPTH];
  logic             entry_layer_end [DEPTH];
  logic             entry_abort     [DEPTH];
  logic [31:0]      entry_result    [DEPTH];
  logic             entry_clear     [DEPTH];
  logic [DEPTH-1:0] entry_done;
  logic [DEPTH-1:0] push_here;
  logic [DEPTH-1:0] result_here;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        push_clock;
    logic        result_clock;
    logic [10:0] tile;
    logic [1:0]  slice;
    logic        layer_end;
    logic        abort;
    logic [31:0] result;
    logic        clear;

    assign push_here[i]   = push & (write_slot == INDEX'(i));
    assign result_here[i] = result_valid & (result_index == INDEX'(i));

    acc_clock_gate u_push_gate (
      .clk       (core_clk),
      .enable    (push_here[i]),
      .scan_en   (scan_en),
      .gated_clk (push_clock)
    );

    acc_clock_gate u_result_gate (
      .clk       (core_clk),
      .enable    (result_here[i]),
      .scan_en   (scan_en),
      .gated_clk (result_clock)
    );

    always_ff @(posedge push_clock) begin
      tile      <= push_tile;
      slice     <= push_slice;
      layer_end <= push_layer_end;
      abort     <= push_abort;
    end

    always_ff @(posedge result_clock) begin
      result <= result_entry;
      clear  <= result_clear;
    end

    assign entry_tile[i]      = tile;
    assign entry_slice[i]     = slice;
    assign entry_layer_end[i] = layer_end;
    assign entry_abort[i]     = abort;
    assign entry_result[i]    = result;
    assign entry_clear[i]     = clear;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_done <= '0;
    end else begin
      entry_done <= (entry_done & ~push_here) | result_here;
    end
  end

  // HEADS
  // Both heads are registered, so a head is offered one cycle after its entry settles and a
  // port takes at most every second cycle, several times the spill rate. The entries are read
  // by a loop, so no index can reach past the last one.
  logic [1:0]  fetch_slice_now;
  logic        fetch_abort_now;
  logic        fetch_ready;
  logic [10:0] retire_tile_now;
  logic [1:0]  retire_slice_now;
  logic        retire_layer_end_now;
  logic [31:0] retire_entry_now;
  logic        retire_clear_now;
  logic        retire_done_now;
  logic        retire_ready;

  always_comb begin
    fetch_slice_now      = '0;
    fetch_abort_now      = 1'b0;
    retire_tile_now      = '0;
    retire_slice_now     = '0;
    retire_layer_end_now = 1'b0;
    retire_entry_now     = '0;
    retire_clear_now     = 1'b0;
    retire_done_now      = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (fetch_slot == INDEX'(i)) begin
        fetch_slice_now = entry_slice[i];
        fetch_abort_now = entry_abort[i];
      end
      if (retire_slot == INDEX'(i)) begin
        retire_tile_now      = entry_tile[i];
        retire_slice_now     = entry_slice[i];
        retire_layer_end_now = entry_layer_end[i];
        retire_entry_now     = entry_result[i];
        retire_clear_now     = entry_clear[i];
        retire_done_now      = entry_done[i];
      end
    end
  end

  assign fetch_ready  = {fetch_lap, fetch_slot} != {write_lap, write_slot};
  assign retire_ready = ({retire_lap, retire_slot} != {fetch_lap, fetch_slot}) & retire_done_now;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      fetch_valid  <= fetch_ready & ~fetch_take;
      retire_valid <= retire_ready & ~retire_take;
    end
  end

  always_ff @(posedge core_clk) begin
    fetch_index      <= fetch_slot;
    fetch_slice      <= fetch_slice_now;
    fetch_abort      <= fetch_abort_now;
    retire_tile      <= retire_tile_now;
    retire_slice     <= retire_slice_now;
    retire_layer_end <= retire_layer_end_now;
    retire_entry     <= retire_entry_now;
    retire_clear     <= retire_clear_now;
  end

endmodule
