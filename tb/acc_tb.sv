`timescale 1ns/1ps
module acc_tb;
  import acc_tb_pkg::*;

  // CLOCKS AND RESETS
  real  core_period = 0.709;
  real  reg_period = 5.0;
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;

  // PORTS
  logic          scan_en = 0;
  logic          scan_mode = 0;
  logic [35:0]   scan_in = '0;
  logic [35:0]   scan_out;
  logic          npu_spill_valid;
  logic          npu_spill_ready;
  logic [1023:0] npu_spill_data;
  logic [10:0]   npu_spill_tile;
  logic [2:0]    npu_spill_beat;
  logic          npu_spill_layer_end;
  logic          npu_reload_valid;
  logic          npu_reload_ready;
  logic [1023:0] npu_reload_data;
  logic [4:0]    npu_reload_slot;
  logic [2:0]    npu_reload_beat;
  logic          npu_reload_error;
  logic          npu_req_valid;
  logic          npu_req_ready;
  logic [4:0]    npu_req_slot;
  logic [10:0]   npu_req_tile;
  logic [1:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [255:0]  axi_wdata;
  logic          axi_wlast;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [1:0]    axi_bid;
  logic [1:0]    axi_bresp;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_arid;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [1:0]    axi_rid;
  logic [255:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          axi_rvalid;
  logic          axi_rready;
  logic          csr_req;
  logic          csr_we;
  logic [11:0]   csr_addr;
  logic [31:0]   csr_wdata;
  logic          csr_ack;
  logic [31:0]   csr_rdata;

  acc_top dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .npu_spill_valid     (npu_spill_valid),
    .npu_spill_ready     (npu_spill_ready),
    .npu_spill_data      (npu_spill_data),
    .npu_spill_tile      (npu_spill_tile),
    .npu_spill_beat      (npu_spill_beat),
    .npu_spill_layer_end (npu_spill_layer_end),
    .npu_reload_valid    (npu_reload_valid),
    .npu_reload_ready    (npu_reload_ready),
    .npu_reload_data     (npu_reload_data),
    .npu_reload_slot     (npu_reload_slot),
    .npu_reload_beat     (npu_reload_beat),
    .npu_reload_error    (npu_reload_error),
    .npu_req_valid       (npu_req_valid),
    .npu_req_ready       (npu_req_ready),
    .npu_req_slot        (npu_req_slot),
    .npu_req_tile        (npu_req_tile),
    .axi_awid            (axi_awid),
    .axi_awaddr          (axi_awaddr),
    .axi_awlen           (axi_awlen),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wlast           (axi_wlast),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .csr_req             (csr_req),
    .csr_we              (csr_we),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_ack             (csr_ack),
    .csr_rdata           (csr_rdata)
  );

  // UNITS
  acc_tb_spill_driver u_spill (
    .clk       (core_clk),
    .valid     (npu_spill_valid),
    .ready     (npu_spill_ready),
    .data      (npu_spill_data),
    .tile      (npu_spill_tile),
    .beat      (npu_spill_beat),
    .layer_end (npu_spill_layer_end)
  );

  acc_tb_request_driver u_request (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .valid        (npu_req_valid),
    .ready        (npu_req_ready),
    .slot         (npu_req_slot),
    .tile         (npu_req_tile),
    .reload_valid (npu_reload_valid),
    .reload_ready (npu_reload_ready),
    .reload_slot  (npu_reload_slot),
    .reload_beat  (npu_reload_beat)
  );

  acc_tb_reload_monitor u_reload (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .valid  (npu_reload_valid),
    .ready  (npu_reload_ready),
    .data   (npu_reload_data),
    .slot   (npu_reload_slot),
    .beat   (npu_reload_beat),
    .error  (npu_reload_error)
  );

  acc_tb_axi_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  acc_tb_csr_master u_csr (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .req   (csr_req),
    .we    (csr_we),
    .addr  (csr_addr),
    .wdata (csr_wdata),
    .ack   (csr_ack),
    .rdata (csr_rdata)
  );

  acc_tb_scoreboard u_scoreboard (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .npu_spill_valid     (npu_spill_valid),
    .npu_spill_ready     (npu_spill_ready),
    .npu_spill_data      (npu_spill_data),
    .npu_spill_tile      (npu_spill_tile),
    .npu_spill_beat      (npu_spill_beat),
    .npu_spill_layer_end (npu_spill_layer_end),
    .npu_req_valid       (npu_req_valid),
    .npu_req_ready       (npu_req_ready),
    .npu_req_slot        (npu_req_slot),
    .npu_req_tile        (npu_req_tile),
    .npu_reload_valid    (npu_reload_valid),
    .npu_reload_ready    (npu_reload_ready),
    .npu_reload_data     (npu_reload_data),
    .npu_reload_slot     (npu_reload_slot),
    .npu_reload_beat     (npu_reload_beat),
    .npu_reload_error    (npu_reload_error),
    .axi_awid            (axi_awid),
    .axi_awaddr          (axi_awaddr),
    .axi_awlen           (axi_awlen),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wlast           (axi_wlast),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready)
  );

  acc_tb_port_checker u_checker (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .npu_spill_ready  (npu_spill_ready),
    .npu_req_ready    (npu_req_ready),
    .npu_reload_valid (npu_reload_valid),
    .npu_reload_error (npu_reload_error),
    .npu_reload_beat  (npu_reload_beat),
    .npu_reload_slot  (npu_reload_slot),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bready       (axi_bready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rready       (axi_rready),
    .csr_req          (csr_req),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string vector_path = "tests/cases";
  int    seed = 1;
  real   timeout_us = 200.0;

  // TEST VECTORS
  localparam int SETS = 6;
  localparam int SET_RANDOM = 0;
  localparam int SET_SMOOTH = 1;
  localparam int SET_ZERO = 2;
  localparam int SET_LONGEST = 3;
  localparam int SET_MIXED = 4;
  localparam int SET_RUNS = 5;
  string set_names [SETS] = '{"random", "smooth", "zero", "longest", "mixed", "runs"};
  // One flat queue holds all sets, because Verilator 5.046 pushed into the wrong element of an
  // array of queues inside nested loops.
  tile_t vector_tiles [$];
  int    set_first [SETS];
  int    set_size [SETS];

  task automatic load_vectors();
    word_t lines [$];
    word_t block_lines [$];
    int count;
    for (int set = 0; set < SETS; set++) begin
      set_first[set] = 0;
      set_size[set] = 0;
    end
    for (int set = 0; set < SETS; set++) begin
      string tile_path;
      string block_path;
      int tiles;
      tile_path = {vector_path, "/tiles_", set_names[set], ".memh"};
      block_path = {vector_path, "/blocks_", set_names[set], ".memh"};
      count = codec::read_words(tile_path, lines);
      if (count < 0) begin
        fail($sformatf("cannot read %s", tile_path));
        continue;
      end
      if (codec::read_words(block_path, block_lines) < 0) begin
        fail($sformatf("cannot read %s", block_path));
        continue;
      end
      tiles = count / 32;
      set_first[set] = vector_tiles.size();
      set_size[set] = 0;
      if (count == 0 || count % 32 != 0 || block_lines.size() != 33 * tiles) begin
        fail($sformatf("set %s: %0d tile lines and %0d block lines do not match", set_names[set],
                       count, block_lines.size()));
        continue;
      end
      for (int t = 0; t < tiles; t++) begin
        tile_t tile;
        tile_t block;
        tile_t coded;
        tile_t decoded;
        int words;
        int file_words;
        bit raw;
        bit file_raw;
        bit malformed;
        for (int row = 0; row < 32; row++) begin
          tile[256*row +: 256] = lines[32*t + row];
          block[256*row +: 256] = block_lines[33*t + 1 + row];
        end
        file_words = int'(block_lines[33*t][4:0]) + 1;
        file_raw = block_lines[33*t][5];
        vector_tiles.push_back(tile);
        set_size[set]++;

        // the bench's coder against the model's blocks
        codec::encode_tile(tile, coded, words, raw);
        if (words != file_words || raw != file_raw || coded != block) begin
          fail($sformatf("set %s tile %0d: the bench codes %0d words (raw %0d), the vector file has %0d (raw %0d)%s",
                         set_names[set], t, words, raw, file_words, file_raw,
                         (words == file_words && raw == file_raw) ? ", with other contents" : ""));
        end
        codec::decode_block(block, file_words, file_raw, decoded, malformed);
        if (malformed || decoded != tile) begin
          fail($sformatf("set %s tile %0d: the vector block does not decode to the tile", set_names[set], t));
        end
        if (set == SET_SMOOTH && file_words != 8) begin
          fail($sformatf("set smooth tile %0d has %0d words, not 8", t, file_words));
        end
      end
    end

    count = codec::read_words({vector_path, "/secded.memh"}, lines);
    if (count <= 0) begin
      fail($sformatf("cannot read %s/secded.memh", vector_path));
    end else begin
      foreach (lines[i]) begin
        if (codec::secded_check_bits(lines[i][31:0]) != lines[i][38:32]) begin
          fail($sformatf("secded.memh line %0d: check bits %h, the bench computes %h", i,
                         lines[i][38:32], codec::secded_check_bits(lines[i][31:0])));
        end
      end
    end
  endtask

  function automatic tile_t vector_tile(int set, int index);
    if (set_size[set] == 0) begin
      return codec::tile_smooth();
    end
    return vector_tiles[set_first[set] + index % set_size[set]];
  endfunction

  function automatic int vector_count(int set);
    return set_size[set];
  endfunction

  // WAITING
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // a random point inside a core_clk cycle, clear of the edges
  task automatic inside_cycle();
    @(posedge core_clk);
    #(0.001 * random_range(40, int'(core_period * 1000.0) - 40));
  endtask

  function automatic bit codec_idle();
    return u_spill.idle() && u_request.idle() && u_scoreboard.spill_idle() &&
           u_scoreboard.reload_idle() && u_memory.idle();
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge core_clk);
      waited++;
      quiet = codec_idle() ? quiet + 1 : 0;
      if (waited > limit) begin
        fail($sformatf("%s: no progress after %0d cycles (%s, spill beats left %0d, requests left %0d)",
                       what, limit, u_scoreboard.pending_text(), u_spill.pending(), u_request.pending()));
        return;
      end
    end
  endtask

  // REGISTERS
  logic [31:0] shadow_base_low [2];
  logic [7:0]  shadow_base_high [2];
  logic [25:0] shadow_limit [2];
  logic [16:0] shadow_table_address = 0;
  logic [31:0] shadow_table_data = 0;
  logic [31:0] shadow_table_info = 0;
  bit          shadow_table_known = 1;
  logic [31:0] shadow_inject_low = 0;
  logic [6:0]  shadow_inject_high = 0;

  function automatic void shadow_reset();
    for (int c = 0; c < 2; c++) begin
      shadow_base_low[c] = 0;
      shadow_base_high[c] = 0;
      shadow_limit[c] = 0;
    end
    shadow_table_address = 0;
    shadow_table_data = 0;
    shadow_table_info = 0;
    shadow_table_known = 1;
    shadow_inject_low = 0;
    shadow_inject_high = 0;
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    for (int c = 0; c < 2; c++) begin
      if (word == REG_BASE0_LO + 12'(16 * c)) begin
        shadow_base_low[c] = {data[31:12], 12'h000};
      end
      if (word == REG_BASE0_HI + 12'(16 * c)) begin
        shadow_base_high[c] = data[7:0];
      end
      if (word == REG_LIMIT0 + 12'(16 * c)) begin
        shadow_limit[c] = data[25:0];
      end
      u_scoreboard.set_base(c, {shadow_base_high[c], shadow_base_low[c]});
      u_scoreboard.set_limit(c, shadow_limit[c]);
    end
    if (word >= REG_SPILL_TILES && word < REG_SPILL_TILES + 12'(4 * COUNTERS)) begin
      u_scoreboard.clear_count(int'(word - REG_SPILL_TILES) / 4);
    end
    if (word == REG_TABLE_ADDR) begin
      shadow_table_address = {data[16], 5'h00, data[10:0]};
    end
    if (word == REG_TABLE_DATA) begin
      shadow_table_data = data;
      shadow_table_known = 1;
    end
    if (word == REG_INJECT_LO) begin
      shadow_inject_low = data;
      u_scoreboard.set_inject(shadow_inject_low, shadow_inject_high);
    end
    if (word == REG_INJECT_HI) begin
      shadow_inject_high = data[6:0];
      u_scoreboard.set_inject(shadow_inject_low, shadow_inject_high);
    end
    if (word == REG_TABLE_CMD) begin
      int ctx;
      int tile;
      ctx = int'(shadow_table_address[16]);
      tile = int'(shadow_table_address[10:0]);
      if (data == 1) begin
        bit known;
        bit valid;
        u_scoreboard.register_table_read(ctx, tile, known, shadow_table_data, shadow_table_info, valid);
        shadow_table_known = known;
        if (!known) begin
          shadow_table_info = {23'h0, valid, 8'h00};
        end
      end else if (data == 2) begin
        u_scoreboard.register_table_write(ctx, tile, shadow_table_data);
      end else if (data == 3) begin
        u_scoreboard.register_table_clear(ctx, tile);
      end
    end
  endfunction

  // The value a read must return now, with a mask of the bits that are known.
  function automatic void expected_register(input logic [11:0] address, output logic [31:0] value,
                                            output logic [31:0] known);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    value = 0;
    known = 32'hFFFF_FFFF;
    case (word)
      REG_ID: value = ID_VALUE;
      REG_STATUS: value = {30'h0, 1'b0, 1'(u_scoreboard.layer % 2)};
      REG_BASE0_LO: value = shadow_base_low[0];
      REG_BASE0_HI: value = {24'h0, shadow_base_high[0]};
      REG_LIMIT0: value = {6'h0, shadow_limit[0]};
      REG_BASE1_LO: value = shadow_base_low[1];
      REG_BASE1_HI: value = {24'h0, shadow_base_high[1]};
      REG_LIMIT1: value = {6'h0, shadow_limit[1]};
      REG_TABLE_ADDR: value = {15'h0, shadow_table_address};
      REG_TABLE_DATA: begin
        value = shadow_table_data;
        if (!shadow_table_known || shadow_table_info[10]) begin
          known = 0;
        end
      end
      REG_TABLE_INFO: begin
        value = shadow_table_info;
        if (!shadow_table_known) begin
          known = 32'h0000_0100;
        end
      end
      REG_TABLE_CMD: known = 0;
      REG_INJECT_LO: value = shadow_inject_low;
      REG_INJECT_HI: value = {25'h0, shadow_inject_high};
      default: begin
        if (word >= REG_SPILL_TILES && word < REG_SPILL_TILES + 12'(4 * COUNTERS)) begin
          longint unsigned counted;
          counted = u_scoreboard.expected_count[int'(word - REG_SPILL_TILES) / 4];
          value = (counted > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(counted);
        end
      end
    endcase
  endfunction

  // One process performs every register access of the sequence, so that the shadow and the
  // checks are compiled once rather than at every call.
  localparam int JOB_WRITE = 0;
  localparam int JOB_READ = 1;
  localparam int JOB_CHECK = 2;

  typedef struct {
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    string       what;
  } csr_job_t;

  csr_job_t    csr_jobs [$];
  int          csr_jobs_pushed = 0;
  int          csr_jobs_done = 0;
  logic [31:0] csr_job_data = 0;

  initial begin
    forever begin
      csr_job_t job;
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] known;
      while (csr_jobs.size() == 0) begin
        @(posedge reg_clk);
      end
      job = csr_jobs.pop_front();
      if (job.kind == JOB_WRITE) begin
        u_csr.write_register(job.address, job.data);
        shadow_write(job.address, job.data);
      end else begin
        u_csr.read_register(job.address, data);
        csr_job_data = data;
        if (job.kind == JOB_CHECK) begin
          expected_register(job.address, value, known);
          if (((data ^ value) & known) != 0) begin
            fail($sformatf("%s: register %h reads %h where %h was due (mask %h)", job.what,
                           job.address, data, value, known));
          end
        end
      end
      csr_jobs_done++;
    end
  end

  task automatic csr_job(input int kind, input logic [11:0] address, input logic [31:0] data,
                         input string what, output logic [31:0] result);
    csr_job_t job;
    int ticket;
    job.kind = kind;
    job.address = address;
    job.data = data;
    job.what = what;
    ticket = csr_jobs_pushed;
    csr_jobs_pushed++;
    csr_jobs.push_back(job);
    while (csr_jobs_done <= ticket) begin
      @(posedge reg_clk);
    end
    result = csr_job_data;
  endtask

  task automatic csr_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    csr_job(JOB_WRITE, address, data, "", ignored);
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    csr_job(JOB_READ, address, 0, "", data);
  endtask

  task automatic csr_check(logic [11:0] address, string what);
    logic [31:0] ignored;
    csr_job(JOB_CHECK, address, 0, what, ignored);
  endtask

  task automatic check_counters(string what, bit clear);
    for (int i = 0; i < COUNTERS; i++) begin
      logic [31:0] data;
      logic [11:0] address;
      address = REG_SPILL_TILES + 12'(4 * i);
      csr_read(address, data);
      if (longint'(data) != u_scoreboard.expected_count[i]) begin
        fail($sformatf("%s: %s is %0d where %0d was due", what, counter_name(i), data,
                       u_scoreboard.expected_count[i]));
      end
      if (clear) begin
        csr_write(address, random32());
      end
    end
  endtask

  function automatic logic [39:0] base_of(int ctx);
    return (ctx == 0) ? 40'hA5_1234_5000 : 40'h3C_89AB_C000;
  endfunction

  task automatic configure(int limit0, int limit1);
    for (int c = 0; c < 2; c++) begin
      logic [39:0] address;
      address = base_of(c);
      csr_write(REG_BASE0_LO + 12'(16 * c), {address[31:12], 12'h000});
      csr_write(REG_BASE0_HI + 12'(16 * c), {24'h0, address[39:32]});
    end
    csr_write(REG_LIMIT0, 32'(limit0));
    csr_write(REG_LIMIT1, 32'(limit1));
  endtask

  // reset releases at power-up
  realtime core_release_time = 0.0;
  realtime reg_release_time = 0.0;

  // Releases both resets after their minimum low times, from the start of the run.
  task automatic power_up();
    realtime start;
    start = $realtime;
    core_rst_n = 0;
    reg_rst_n = 0;
    fork
      begin
        #(16.0 * core_period + 0.001 * random_range(1, 100));
        core_rst_n = 1;
        core_release_time = $realtime;
      end
      begin
        #(8.0 * reg_period + 0.001 * random_range(1, 1000));
        reg_rst_n = 1;
        reg_release_time = $realtime;
      end
    join
    shadow_reset();
    cycles(8);
  endtask

  task automatic start_run(int limit0, int limit1);
    power_up();
    configure(limit0, limit1);
  endtask

  // Offsets that the allocation rule gives a run of block lengths in one context; -1 for a drop.
  function automatic void plan_offsets(input int words [$], input int limit, output int offsets [$]);
    int pointer;
    pointer = 0;
    offsets.delete();
    foreach (words[i]) begin
      int start;
      start = pointer;
      if ((start % 128) + words[i] > 128) begin
        start = (start / 128 + 1) * 128;
      end
      if (start + words[i] > limit) begin
        offsets.push_back(-1);
      end else begin
        offsets.push_back(start);
        pointer = start + words[i];
      end
    end
  endfunction

  function automatic longint unsigned block_address(int ctx, int offset);
    return longint'(base_of(ctx)) + 32 * longint'(offset);
  endfunction

  // SPILL AND REQUEST HELPERS
  function automatic void spill(int tile_index, tile_t data, bit layer_end);
    u_spill.push_tile(data, tile_index, layer_end);
  endfunction

  function automatic void request(int slice, int tile_index);
    u_request.push_to_slice(slice, tile_index);
  endfunction

  // FINAL CHECKS
  task automatic finish_run();
    if (!u_scoreboard.spill_idle() || !u_scoreboard.reload_idle()) begin
      fail($sformatf("run ended with work outstanding (%s)", u_scoreboard.pending_text()));
    end
    note($sformatf("%0d tiles spilled, %0d reloads checked (%0d with error, %0d full round trips), %0d cycles",
                   u_scoreboard.dispatched.size(), u_scoreboard.checked_tiles,
                   u_scoreboard.checked_errors, u_scoreboard.round_trips, u_scoreboard.cycle));
  endtask

  // last write response at the port
  realtime last_b_time = 0.0;

  always @(posedge core_clk) begin
    if (axi_bvalid && axi_bready) begin
      last_b_time = $realtime;
    end
  end

  // TESTS
  `include "acc_tb_tests.svh"

  // MAIN
  initial begin
    int value;
    real real_value;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    if ($value$plusargs("vectors=%s", vector_path)) begin
    end
    if ($value$plusargs("period_ns=%f", real_value)) begin
      core_period = real_value;
    end
    if ($value$plusargs("reg_period_ns=%f", real_value)) begin
      reg_period = real_value;
    end
    if ($value$plusargs("timeout_us=%f", real_value)) begin
      timeout_us = real_value;
    end
    random_seed(seed);
    shadow_reset();
    $timeformat(-9, 3, " ns", 12);
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns", test_name, seed,
                   core_period, reg_period));

    fork
      forever begin
        #(core_period - 0.001 * $floor(core_period * 500.0));
        core_clk = 1;
        #(0.001 * $floor(core_period * 500.0));
        core_clk = 0;
      end
      begin
        #(0.001 * random_range(100, int'(reg_period * 1000.0) - 100));
        forever begin
          reg_clk = 1;
          #(reg_period / 2.0);
          reg_clk = 0;
          #(reg_period / 2.0);
        end
      end
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, timeout_us));
        finish_bench();
      end
    join_none

    load_vectors();

    // A run may take several tests separated by commas, since the sign-off bench allows twelve runs. Every
    // test after the first must start with a power-up of its own.
    begin
      string names [$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (names[i]) begin
        case (names[i])
          "workload": test_workload();
          "latency": test_latency();
          "layers": test_layers();
          "resets": test_resets();
          "errors": test_errors();
          "respill": test_respill();
          "oneslice": test_oneslice();
          "backpressure": test_backpressure();
          "framing": test_framing();
          "registers": test_registers();
          "entries": test_entries();
          "lateread": test_lateread();
          "xcheck": test_xcheck();
          "powerup": test_powerup();
          "resetports": test_resetports();
          "reloadrate": test_reloadrate();
          "statusswap": test_statusswap();
          "statuslayers": test_statuslayers();
          "pagecross": test_pagecross();
          default: fail($sformatf("unknown test %s", names[i]));
        endcase
        finish_run();
      end
    end
    finish_bench();
  end

endmodule
