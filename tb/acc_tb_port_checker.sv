`timescale 1ns/1ps
module acc_tb_port_checker
  import acc_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         npu_spill_ready,
  input  logic         npu_req_ready,
  input  logic         npu_reload_valid,
  input  logic         npu_reload_error,
  input  logic [2:0]   npu_reload_beat,
  input  logic [4:0]   npu_reload_slot,

  input  logic [1:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic         axi_bready,
  input  logic [1:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic         axi_rready,

  input  logic         csr_req,
  input  logic         csr_ack,
  input  logic [31:0]  csr_rdata
);

  // EDGE TIMES
  realtime core_edge_time = -1.0;
  realtime reg_edge_time = -1.0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;
  end

  // core outputs move only at a rising edge of core_clk
  always @(npu_spill_ready or npu_req_ready or npu_reload_valid or axi_awvalid or axi_wvalid or
           axi_bready or axi_arvalid or axi_rready) begin
    if (core_edge_time >= 0.0 && $realtime != core_edge_time) begin
      fail("a valid or ready output of the core_clk domain changed between clock edges");
    end
  end

  always @(csr_ack) begin
    if (reg_edge_time >= 0.0 && $realtime != reg_edge_time) begin
      fail("csr_ack changed between reg_clk edges");
    end
  end

  // CORE RESET WINDOW
  // Edges are counted from the fall of core_rst_n. The outputs must be low at every sample from
  // the third edge on, and still at the first two edges after the rise.
  int core_edges_low = 0;
  int core_edges_high = 99;
  int core_edges_low_last = 0;
  bit core_reset_acted = 0;
  bit core_blocked = 0;
  int ready_delay = -1;                  // samples from the rise to npu_spill_ready high, last reset
  int ready_delay_max = 0;
  bit measuring_ready = 0;
  int first_low_edge = 3;

  // A synchroniser whose first stage resolves late takes the fall one edge later.
  initial begin
    if ($test$plusargs("reset_skew")) begin
      first_low_edge = 4;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges_low++;
      core_edges_high = 0;
    end else begin
      if (core_edges_high == 0) begin
        core_edges_low_last = core_edges_low;
        measuring_ready = 1;
      end
      core_edges_low = 0;
      core_edges_high++;
    end
    core_blocked = (!core_rst_n && core_edges_low >= first_low_edge) ||
                   (core_rst_n && core_edges_high <= 2 && core_edges_low_last >= 3);
    if (core_blocked) begin
      core_reset_acted = 1;
      if (npu_spill_ready !== 1'b0 || npu_req_ready !== 1'b0 || npu_reload_valid !== 1'b0 ||
          axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0 ||
          axi_arvalid !== 1'b0 || axi_rready !== 1'b0) begin
        fail($sformatf("a valid or ready output is not low in core reset (spill_ready %b req_ready %b reload_valid %b awvalid %b wvalid %b bready %b arvalid %b rready %b)",
                       npu_spill_ready, npu_req_ready, npu_reload_valid, axi_awvalid, axi_wvalid,
                       axi_bready, axi_arvalid, axi_rready));
      end
    end
    if (measuring_ready && core_rst_n && npu_spill_ready === 1'b1) begin
      measuring_ready = 0;
      ready_delay = core_edges_high;
      if (ready_delay > ready_delay_max) begin
        ready_delay_max = ready_delay;
      end
    end
  end

  // REGISTER RESET WINDOW
  int reg_edges_low = 0;
  int reg_edges_high = 99;
  int reg_edges_low_last = 0;
  bit reg_reset_acted = 0;

  always @(posedge reg_clk) begin
    bit blocked;
    if (!reg_rst_n) begin
      reg_edges_low++;
      reg_edges_high = 0;
    end else begin
      if (reg_edges_high == 0) begin
        reg_edges_low_last = reg_edges_low;
      end
      reg_edges_low = 0;
      reg_edges_high++;
    end
    blocked = (!reg_rst_n && reg_edges_low >= 3) ||
              (reg_rst_n && reg_edges_high <= 2 && reg_edges_low_last >= 3);
    if (blocked) begin
      reg_reset_acted = 1;
      if (csr_ack !== 1'b0) begin
        fail($sformatf("csr_ack is %b in register-port reset", csr_ack));
      end
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  // Every valid and ready is known in every cycle from the reset's third edge on. axi_wlast and
  // npu_reload_error are known in every cycle once core_rst_n has risen after a reset, with their
  // valid low as well, because a sampler may take them without looking at the valid.
  always @(posedge core_clk) begin
    if (core_reset_acted) begin
      if ($isunknown({npu_spill_ready, npu_req_ready, npu_reload_valid, axi_awvalid, axi_wvalid,
                      axi_bready, axi_arvalid, axi_rready})) begin
        fail($sformatf("unknown valid or ready output after reset (spill_ready %b req_ready %b reload_valid %b awvalid %b wvalid %b bready %b arvalid %b rready %b)",
                       npu_spill_ready, npu_req_ready, npu_reload_valid, axi_awvalid, axi_wvalid,
                       axi_bready, axi_arvalid, axi_rready));
      end
      if (core_rst_n === 1'b1 && $isunknown({axi_wlast, npu_reload_error})) begin
        fail($sformatf("unknown axi_wlast or npu_reload_error after reset (wlast %b with wvalid %b, reload_error %b with reload_valid %b)",
                       axi_wlast, axi_wvalid, npu_reload_error, npu_reload_valid));
      end
      if (npu_reload_valid === 1'b1 && $isunknown({npu_reload_error, npu_reload_slot, npu_reload_beat})) begin
        fail("unknown npu_reload_error, npu_reload_slot or npu_reload_beat with npu_reload_valid");
      end
      if (axi_wvalid === 1'b1 && $isunknown(axi_wlast)) begin
        fail("unknown axi_wlast with axi_wvalid");
      end
      if (axi_awvalid === 1'b1 && $isunknown({axi_awid, axi_awaddr, axi_awlen})) begin
        fail("unknown write address with axi_awvalid");
      end
      if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen})) begin
        fail("unknown read address with axi_arvalid");
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_reset_acted && core_reset_acted && $isunknown(csr_ack)) begin
      fail("csr_ack is unknown after reset");
    end
  end

  // AXI HANDSHAKE RULES
  logic          aw_waiting = 0;
  logic [1:0]    aw_id;
  logic [39:0]   aw_address;
  logic [7:0]    aw_length;
  logic          w_waiting = 0;
  logic [255:0]  w_data;
  logic          w_last;
  logic          ar_waiting = 0;
  logic [1:0]    ar_id;
  logic [39:0]   ar_address;
  logic [7:0]    ar_length;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      aw_waiting = 0;
      w_waiting = 0;
      ar_waiting = 0;
    end else begin
      if (aw_waiting && (axi_awvalid !== 1'b1 || axi_awid !== aw_id || axi_awaddr !== aw_address ||
                         axi_awlen !== aw_length)) begin
        fail("axi_awvalid fell or the write address changed before axi_awready");
      end
      if (w_waiting && (axi_wvalid !== 1'b1 || axi_wdata !== w_data || axi_wlast !== w_last)) begin
        fail("axi_wvalid fell or the write data changed before axi_wready");
      end
      if (ar_waiting && (axi_arvalid !== 1'b1 || axi_arid !== ar_id || axi_araddr !== ar_address ||
                         axi_arlen !== ar_length)) begin
        fail("axi_arvalid fell or the read address changed before axi_arready");
      end
      aw_waiting = axi_awvalid === 1'b1 && axi_awready !== 1'b1;
      aw_id = axi_awid;
      aw_address = axi_awaddr;
      aw_length = axi_awlen;
      w_waiting = axi_wvalid === 1'b1 && axi_wready !== 1'b1;
      w_data = axi_wdata;
      w_last = axi_wlast;
      ar_waiting = axi_arvalid === 1'b1 && axi_arready !== 1'b1;
      ar_id = axi_arid;
      ar_address = axi_araddr;
      ar_length = axi_arlen;
    end
  end

  // 4 KIB PAGES
  // An AXI4 burst must not cross a 4 KiB boundary. Every beat is 32 bytes.
  function automatic bit crosses_page(logic [39:0] address, logic [7:0] length);
    return int'(address[11:0]) + 32 * (int'(length) + 1) > 4096;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1 && crosses_page(axi_awaddr, axi_awlen)) begin
        fail($sformatf("write burst of %0d beats at %h crosses a 4 KiB page", int'(axi_awlen) + 1, axi_awaddr));
      end
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1 && crosses_page(axi_araddr, axi_arlen)) begin
        fail($sformatf("read burst of %0d beats at %h crosses a 4 KiB page", int'(axi_arlen) + 1, axi_araddr));
      end
    end
  end

  // FOUR-PHASE RULES
  logic ack_before = 0;
  logic req_before = 0;
  logic [31:0] rdata_before;

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      if (csr_ack === 1'b1 && ack_before !== 1'b1 && req_before !== 1'b1) begin
        fail("csr_ack rose without csr_req");
      end
      if (csr_ack !== 1'b1 && ack_before === 1'b1 && req_before === 1'b1) begin
        fail("csr_ack fell while csr_req was still high");
      end
      if (csr_ack === 1'b1 && ack_before === 1'b1 && csr_rdata !== rdata_before) begin
        fail("csr_rdata changed while csr_ack was high");
      end
    end
    ack_before = csr_ack;
    req_before = csr_req;
    rdata_before = csr_rdata;
  end

endmodule
