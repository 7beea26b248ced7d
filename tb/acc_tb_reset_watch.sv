// Reset distribution watch for the reset-edge runs, bound into the RTL because a netlist keeps none of these names.
module acc_tb_reset_watch
  import acc_tb_pkg::*;
(
  input logic       core_clk,
  input logic       core_rst_n,

  input logic       core_synced_n,
  input logic       npu_synced_n,
  input logic       axi_write_synced_n,
  input logic       axi_read_synced_n,
  input logic       reset_stage,
  input logic [3:0] slice_rst_n,
  input logic       south_rst_n,
  input logic       north_rst_n,
  input logic       reload_rst_n,
  input logic [3:0] slice_inner_rst_n,

  input logic       spill_valid,
  input logic       spill_ready,
  input logic       req_valid,
  input logic       req_ready,
  input logic       reload_valid,
  input logic       reload_ready,
  input logic       aw_valid,
  input logic       aw_ready,
  input logic       w_valid,
  input logic       w_ready,
  input logic       b_valid,
  input logic       b_ready,
  input logic       ar_valid,
  input logic       ar_ready,
  input logic       r_valid,
  input logic       r_ready,

  input logic       spill_held,
  input logic       request_taken,
  input logic       b_fire,
  input logic       r_taken
);

  // SIGNALS IN REPORT ORDER
  localparam int WATCHED = 16;
  string names [WATCHED] = '{"u_core_reset", "u_npu_block", "u_axi_write_block", "u_axi_read_block",
                             "reset_stage", "slice_rst_n[0]", "slice_rst_n[1]", "slice_rst_n[2]",
                             "slice_rst_n[3]", "south_rst_n", "north_rst_n", "reload_rst_n",
                             "u_slice0.rst_n", "u_slice1.rst_n", "u_slice2.rst_n", "u_slice3.rst_n"};
  logic [WATCHED-1:0] levels;

  assign levels = {slice_inner_rst_n[3], slice_inner_rst_n[2], slice_inner_rst_n[1], slice_inner_rst_n[0],
                   reload_rst_n, north_rst_n, south_rst_n, slice_rst_n[3], slice_rst_n[2], slice_rst_n[1],
                   slice_rst_n[0], reset_stage, axi_read_synced_n, axi_write_synced_n, npu_synced_n,
                   core_synced_n};

  // PORTS AND THE RESET OF THE LOGIC BEHIND THEM
  localparam int PORTS = 8;
  string port_names [PORTS] = '{"spill", "request", "reload", "AW", "W", "B", "AR", "R"};
  logic [PORTS-1:0] handshakes;
  logic [PORTS-1:0] behind;

  assign handshakes = {r_valid & r_ready, ar_valid & ar_ready, b_valid & b_ready, w_valid & w_ready,
                       aw_valid & aw_ready, reload_valid & reload_ready, req_valid & req_ready,
                       spill_valid & spill_ready};
  assign behind = {north_rst_n, north_rst_n, north_rst_n, north_rst_n, north_rst_n, reload_rst_n,
                   reload_rst_n, south_rst_n};

  // Edges are numbered from the first one that samples the new level of core_rst_n, which is edge 1.
  bit                 reset_seen = 0;
  logic               pin_level = 1'b0;
  int                 event_edge = 0;
  bit                 recording = 0;
  int                 reached [WATCHED];
  int                 first_ready;
  string              last_report [2] = '{"", ""};
  int                 events [2] = '{0, 0};
  logic [PORTS-1:0]   handshakes_before = '0;
  logic [3:0]         counted_before = '0;

  function automatic string report_line(logic level);
    string line;
    line = "";
    for (int i = 0; i < WATCHED; i++) begin
      line = {line, $sformatf(" %s %0d", names[i], reached[i])};
    end
    if (level) begin
      line = {line, $sformatf(", first ready output high at edge %0d", first_ready)};
    end
    return line;
  endfunction

  always @(posedge core_clk) begin
    logic [3:0] pins_before;
    logic [3:0] counted;

    // RELEASE AND ASSERTION EDGE OF EACH COPY
    if (core_rst_n !== pin_level && core_rst_n !== 1'bx) begin
      pin_level = core_rst_n;
      event_edge = 0;
      recording = 1;
      first_ready = -1;
      for (int i = 0; i < WATCHED; i++) begin
        reached[i] = -1;
      end
    end
    if (recording) begin
      bit done;
      event_edge++;
      done = 1;
      for (int i = 0; i < WATCHED; i++) begin
        if (reached[i] < 0 && levels[i] === pin_level) begin
          reached[i] = event_edge;
        end
        done &= reached[i] >= 0;
      end
      if (pin_level && first_ready < 0 && (spill_ready === 1'b1 || req_ready === 1'b1 || b_ready === 1'b1 ||
                                          r_ready === 1'b1)) begin
        first_ready = event_edge;
      end
      if (core_rst_n !== pin_level || event_edge >= 12) begin
        recording = 0;
        if (!done) begin
          fail($sformatf("reset watch: a reset copy did not follow core_rst_n within %0d edges:%s", event_edge,
                         report_line(pin_level)));
        end else begin
          // the checks below start once the power-up reset has reached every copy
          reset_seen |= pin_level;
          events[pin_level]++;
          if (report_line(pin_level) != last_report[pin_level]) begin
            last_report[pin_level] = report_line(pin_level);
            note($sformatf("reset watch, %s of core_rst_n, edge of each copy:%s", pin_level ? "rise" : "fall",
                           last_report[pin_level]));
          end
        end
      end
    end

    if (reset_seen) begin
      // Every copy that resets logic, and each slice's own register, must change on one edge.
      if ($isunknown(levels) || levels[15:9] != {7{levels[9]}} || levels[8:5] != {4{levels[4]}}) begin
        fail($sformatf("reset watch: the reset copies disagree (stage %b, slice inputs %b, south %b, north %b, reload %b, slice registers %b)",
                       reset_stage, slice_rst_n, south_rst_n, north_rst_n, reload_rst_n, slice_inner_rst_n));
      end

      // A transfer at the pins needs its logic out of reset at that edge and at the next, where the
      // pin registers pass it on.
      for (int p = 0; p < PORTS; p++) begin
        if (handshakes[p] === 1'b1 && behind[p] !== 1'b1) begin
          fail($sformatf("reset watch: a %s transfer was taken at the pins while the logic behind the port is in reset",
                         port_names[p]));
        end
        if (handshakes_before[p] === 1'b1 && behind[p] !== 1'b1) begin
          fail($sformatf("reset watch: a %s transfer taken at the pins reached the logic in reset",
                         port_names[p]));
        end
      end

      // The registered ports count a transfer one edge after the pins.
      pins_before = {handshakes_before[7], handshakes_before[5], handshakes_before[1], handshakes_before[0]};
      counted = {r_taken, b_fire, request_taken, spill_held};
      for (int p = 0; p < 4; p++) begin
        string name;
        name = (p == 0) ? "spill" : (p == 1) ? "request" : (p == 2) ? "B" : "R";
        if (counted[p] === 1'b1 && pins_before[p] !== 1'b1) begin
          fail($sformatf("reset watch: the logic counted a %s transfer that did not happen at the pins", name));
        end
        if (counted[p] !== 1'b1 && pins_before[p] === 1'b1) begin
          fail($sformatf("reset watch: a %s transfer taken at the pins was not counted by the logic", name));
        end
      end
    end
    handshakes_before = handshakes;
  end

  // METASTABLE RESOLUTION
  // With +reset_skew one chain, picked at random at each change of core_rst_n, takes the change one edge
  // late, as a first stage that resolves to the old level would.
  bit   skew = 0;
  logic skew_level = 1'b0;
  int   skew_chain = 0;
  int   skew_count [4] = '{0, 0, 0, 0};

  initial begin
    skew = $test$plusargs("reset_skew");
  end

  always @(posedge core_clk) begin
    if (skew && core_rst_n !== 1'bx && core_rst_n !== skew_level) begin
      skew_level = core_rst_n;
      skew_chain = random_below(4);
      skew_count[skew_chain]++;
      #0.01;
      case (skew_chain)
        0: force acc_tb.dut.u_core_reset.meta = !skew_level;
        1: force acc_tb.dut.u_npu_block.u_sync.meta = !skew_level;
        2: force acc_tb.dut.u_axi_write_block.u_sync.meta = !skew_level;
        default: force acc_tb.dut.u_axi_read_block.u_sync.meta = !skew_level;
      endcase
      #(acc_tb.core_period - 0.06);
      case (skew_chain)
        0: release acc_tb.dut.u_core_reset.meta;
        1: release acc_tb.dut.u_npu_block.u_sync.meta;
        2: release acc_tb.dut.u_axi_write_block.u_sync.meta;
        default: release acc_tb.dut.u_axi_read_block.u_sync.meta;
      endcase
    end
  end

  final begin
    if (skew) begin
      note($sformatf("reset watch: changes taken one edge late by u_core_reset %0d, u_npu_block %0d, u_axi_write_block %0d, u_axi_read_block %0d times",
                     skew_count[0], skew_count[1], skew_count[2], skew_count[3]));
    end
    note($sformatf("reset watch: %0d falls and %0d rises of core_rst_n recorded", events[0], events[1]));
  end

endmodule

bind acc_top acc_tb_reset_watch u_reset_watch (
  .core_clk           (core_clk),
  .core_rst_n         (core_rst_n),
  .core_synced_n      (core_synced_n),
  .npu_synced_n       (npu_synced_n),
  .axi_write_synced_n (axi_write_synced_n),
  .axi_read_synced_n  (axi_read_synced_n),
  .reset_stage        (reset_stage),
  .slice_rst_n        (slice_rst_n),
  .south_rst_n        (south_rst_n),
  .north_rst_n        (north_rst_n),
  .reload_rst_n       (reload_rst_n),
  .slice_inner_rst_n  ({u_slice3.rst_n, u_slice2.rst_n, u_slice1.rst_n, u_slice0.rst_n}),
  .spill_valid        (npu_spill_valid),
  .spill_ready        (npu_spill_ready),
  .req_valid          (npu_req_valid),
  .req_ready          (npu_req_ready),
  .reload_valid       (npu_reload_valid),
  .reload_ready       (npu_reload_ready),
  .aw_valid           (axi_awvalid),
  .aw_ready           (axi_awready),
  .w_valid            (axi_wvalid),
  .w_ready            (axi_wready),
  .b_valid            (axi_bvalid),
  .b_ready            (axi_bready),
  .ar_valid           (axi_arvalid),
  .ar_ready           (axi_arready),
  .r_valid            (axi_rvalid),
  .r_ready            (axi_rready),
  .spill_held         (u_spill_port.held),
  .request_taken      (u_reload_side.u_request_port.taken),
  .b_fire             (u_write_engine.u_response.b_fire),
  .r_taken            (u_reload_side.u_read_router.taken)
);
