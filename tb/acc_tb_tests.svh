localparam int LIMIT_LARGE = 1 << 24;

task automatic wait_spill_accepted(int beats);
  while (u_spill.accepted < beats) begin
    @(posedge core_clk);
  end
endtask

task automatic wait_spill_done();
  wait_spill_accepted(u_spill.pushed);
endtask

// WORKLOAD
// Sustained 4:1 spill on all slices, then spill and reload together at 128 cycles of read latency.
task automatic test_workload();
  int first_layer;
  int second_layer;
  int window;
  int start;
  real spill_cycles;
  real reload_cycles;
  first_layer = 64;
  second_layer = 160;
  window = 96;
  start = 32;
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  u_memory.read_latency = 128;
  u_memory.r_reorder = 0;
  u_memory.b_delay_max = 2;

  for (int i = 0; i < first_layer; i++) begin
    spill(i, (i % 4 == 0) ? vector_tile(SET_SMOOTH, i / 4) : codec::tile_smooth(), i == first_layer - 1);
  end
  for (int i = 0; i < second_layer; i++) begin
    spill(first_layer + i, codec::tile_smooth(), 0);
  end
  wait_spill_accepted(8 * first_layer);
  for (int i = 0; i < second_layer; i++) begin
    request(i % 4, (i * 5) % first_layer);
  end
  wait_idle(20000, "workload");

  if (u_scoreboard.dispatched.size() < first_layer + start + window + 1 ||
      u_scoreboard.reload_done_cycles.size() < start + window + 1) begin
    fail("workload: too few tiles to measure");
    return;
  end
  spill_cycles = real'(u_scoreboard.dispatched[first_layer + start + window].start_cycle -
                       u_scoreboard.dispatched[first_layer + start].start_cycle) / real'(window / 4);
  reload_cycles = real'(u_scoreboard.reload_done_cycles[start + window] -
                        u_scoreboard.reload_done_cycles[start]) / real'(window / 4);
  note($sformatf("%0d read beats, %0d cycles with axi_rready low under a read beat", u_memory.r_beats,
                 u_memory.r_stalls));
  $display("FIGURE spill_tile_cycles %0.2f", spill_cycles);
  $display("FIGURE reload_tile_cycles %0.2f", reload_cycles);
  $display("FIGURE lanes %0d", LANES);
  if (spill_cycles * LANES / 32.0 > 32.0 || reload_cycles * LANES / 32.0 > 32.0) begin
    fail($sformatf("workload: %0.2f spill and %0.2f reload cycles a tile at %0d lanes, above one tile in 32 cycles at 32 lanes",
                   spill_cycles, reload_cycles, LANES));
  end
  check_counters("workload", 0);
endtask

// LATENCY
// One request at a time on an idle codec; the most cycles from acceptance to axi_arvalid.
task automatic test_latency();
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  u_memory.read_latency = 20;
  for (int i = 0; i < 16; i++) begin
    spill(i, codec::tile_with_words(random_range(1, 32)), i == 15);
  end
  wait_idle(5000, "latency spill");
  for (int k = 0; k < 32; k++) begin
    request(k % 4, (k % 8 == 7) ? 1000 + k : k % 16);
    wait_idle(2000, "latency request");
    cycles(random_below(8));
  end
  $display("FIGURE reload_ar_cycles %0d", u_scoreboard.ar_latency_max);
  if (u_scoreboard.ar_latency_max > 7) begin
    fail($sformatf("axi_arvalid rose %0d cycles after an accepted request, more than 7",
                   u_scoreboard.ar_latency_max));
  end
  check_counters("latency", 0);
endtask

// LAYERS
// Layer changes under traffic, with requests back to back around every layer-end beat.
task automatic test_layers();
  int tiles_per_layer;
  int layers;
  int thresholds [6] = '{9, 7, 5, 3, 1, 0};
  tiles_per_layer = 24;
  layers = 6;
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  u_memory.read_latency = 24;
  u_memory.b_delay_max = 8;
  u_reload.ready_percent = 85;

  for (int layer = 0; layer < layers; layer++) begin
    int indices [$];
    for (int i = 0; i < tiles_per_layer; i++) begin
      if ((layer == 2 && i >= 16 && i < 20) || (layer == 4 && i < 4)) begin
        continue;
      end
      indices.push_back(i);
    end
    indices.shuffle();
    foreach (indices[i]) begin
      spill(indices[i], chance(50) ? codec::tile_smooth() : codec::tile_mixed(20, 6), i == indices.size() - 1);
    end

    // background requests, stopped early enough for the slots to drain before the burst
    while (u_spill.pending() > thresholds[layer]) begin
      @(posedge core_clk);
      if (u_spill.pending() > 120 && u_request.pending() < 2 && u_request.busy_slots() < 14) begin
        request(random_below(4), random_below(tiles_per_layer + 4));
      end
    end
    for (int k = 0; k < 16; k++) begin
      request(k % 4, random_below(tiles_per_layer + 4));
    end
  end
  wait_spill_done();
  for (int k = 0; k < 24; k++) begin
    request(random_below(4), random_below(tiles_per_layer + 4));
  end
  wait_idle(30000, "layers");

  note($sformatf("%0d requests met a layer-end beat, %0d came in the cycle after",
                 u_scoreboard.boundary_requests, u_scoreboard.after_boundary_requests));
  if (u_scoreboard.boundary_requests == 0) begin
    fail("layers: no request was accepted in the cycle of a layer-end beat");
  end
  check_counters("layers", 0);
endtask

// RESETS
// Spills for one layer, with or without its layer end, and requests for the layer before.
task automatic start_traffic(int layer_tiles, bit layer_end, bit with_requests);
  for (int i = 0; i < layer_tiles; i++) begin
    spill(i, chance(50) ? codec::tile_smooth() : codec::tile_with_words(random_range(1, 32)),
          layer_end && i == layer_tiles - 1);
  end
  if (with_requests) begin
    for (int k = 0; k < layer_tiles; k++) begin
      request(random_below(4), random_below(layer_tiles));
    end
  end
endtask

task automatic test_resets();
  csr_result_t result;
  realtime core_low;
  realtime reg_low;
  logic [31:0] data;
  core_low = 16.0 * core_period + 0.001;
  reg_low = 8.0 * reg_period + 0.001;

  // from the state the simulator starts in, with transfers offered during reset
  spill(3, codec::tile_smooth(), 0);
  request(1, 3);
  u_csr.start(0, REG_ID, 0);
  power_up();
  u_csr.wait_result(result);
  if (result.abandoned || result.ack_time < reg_release_time || result.ack_time < core_release_time) begin
    fail($sformatf("resets: the ID read offered at power-up completed at %0.3f ns, before the resets ended",
                   result.ack_time));
  end else if (result.read_data != ID_VALUE) begin
    fail($sformatf("resets: ID read %h across the first reset", result.read_data));
  end
  wait_idle(3000, "resets after power-up");
  check_counters("resets after power-up", 1);

  // core_rst_n alone in traffic: mid-tile, mid-write-burst, mid-read-burst
  for (int round = 0; round < 6; round++) begin
    configure(LIMIT_LARGE, LIMIT_LARGE);
    u_memory.read_latency = random_range(8, 40);
    start_traffic(12, 1, 0);
    wait_spill_done();
    wait_idle(4000, "resets traffic");
    start_traffic(12, 0, 1);
    case (round % 3)
      0: while (!(npu_spill_valid && npu_spill_beat != 0 && npu_spill_beat != 7)) @(posedge core_clk);
      1: while (!(axi_wvalid && !axi_wlast)) @(posedge core_clk);
      default: while (!(axi_rvalid && !axi_rlast)) @(posedge core_clk);
    endcase

    // the rest of the open tile arrives after the reset, then a whole tile and a request
    u_spill.keep_open_tile();
    u_request.flush();
    spill(5, codec::tile_smooth(), 0);
    request(round % 4, 2);
    inside_cycle();
    core_rst_n = 0;
    #(core_low);
    core_rst_n = 1;
    shadow_reset();
    wait_idle(4000, "resets after core reset");
    if (u_checker.ready_delay > 8 || u_checker.ready_delay < 0) begin
      fail($sformatf("npu_spill_ready rose %0d edges after core_rst_n rose", u_checker.ready_delay));
    end
    check_counters("resets after core reset in traffic", 1);
  end

  // reg_rst_n alone at each cycle of an access, while the codec works on
  configure(LIMIT_LARGE, LIMIT_LARGE);
  start_traffic(24, 0, 0);
  for (int offset = 0; offset < 28; offset++) begin
    logic [31:0] value;
    bit write;
    write = offset % 2 == 1;
    value = {random32()} & 32'h0001_07FF;
    u_csr.drop_on_reset = offset % 4 >= 2;
    if (write) begin
      u_csr.start(1, REG_TABLE_ADDR, value);
    end else begin
      u_csr.start(0, REG_BASE0_LO, 0);
    end
    reg_cycles(offset / 2);
    #(0.001 * random_range(100, 4900));
    reg_rst_n = 0;
    #(reg_low);
    reg_rst_n = 1;
    u_csr.wait_result(result);
    if (!write && !result.abandoned && result.read_data != shadow_base_low[0]) begin
      fail($sformatf("resets: BASE0_LO read %h across a register-port reset, %h was due",
                     result.read_data, shadow_base_low[0]));
    end
    if (write) begin
      csr_read(REG_TABLE_ADDR, data);
      if (data != value && (!result.abandoned || data != {15'h0, shadow_table_address})) begin
        fail($sformatf("resets: TABLE_ADDR reads %h after a write of %h across a register-port reset",
                       data, value));
      end
      shadow_write(REG_TABLE_ADDR, data);
    end
  end
  u_csr.drop_on_reset = 0;
  wait_idle(8000, "resets during register-port resets");
  check_counters("resets after register-port resets", 1);

  // core_rst_n alone at each cycle of a register access, some resets longer than the minimum
  for (int offset = -12; offset < 48; offset += 2) begin
    realtime fall;
    realtime rise;
    realtime low_time;
    logic [31:0] value;
    bit write;
    write = (offset / 2) % 2 == 0;
    value = {random32()} & 32'hFFFF_F000;
    low_time = (offset % 6 == 0) ? 60.0 * core_period : core_low;
    csr_write(REG_BASE0_LO, 32'h1234_5000);
    if (offset >= 0) begin
      if (write) begin
        u_csr.start(1, REG_BASE1_LO, value);
      end else begin
        u_csr.start(0, REG_BASE0_LO, 0);
      end
      cycles(offset);
    end
    inside_cycle();
    core_rst_n = 0;
    fall = $realtime;
    if (offset < 0) begin
      cycles(-offset);
      if (write) begin
        u_csr.start(1, REG_BASE1_LO, value);
      end else begin
        u_csr.start(0, REG_BASE0_LO, 0);
      end
    end
    #(fall + low_time - $realtime);
    core_rst_n = 1;
    rise = $realtime;
    shadow_reset();
    u_csr.wait_result(result);
    if (result.request_time > fall + 3.0 * core_period && result.ack_time < rise) begin
      fail($sformatf("resets: a register access made %0.1f ns into a core reset completed before its end",
                     result.request_time - fall));
    end
    if (write) begin
      csr_read(REG_BASE1_LO, data);
      if (result.ack_time < fall && data != 0) begin
        fail($sformatf("resets: BASE1_LO reads %h after a write that completed before the core reset", data));
      end else if (result.request_time > fall + 3.0 * core_period && data != value) begin
        fail($sformatf("resets: BASE1_LO reads %h after a write of %h held over a core reset", data, value));
      end else if (data != 0 && data != value) begin
        fail($sformatf("resets: BASE1_LO reads %h, neither 0 nor the %h written", data, value));
      end
      shadow_write(REG_BASE1_LO, data);
    end else begin
      if (result.ack_time < fall && result.read_data != 32'h1234_5000) begin
        fail($sformatf("resets: BASE0_LO read %h before the core reset", result.read_data));
      end else if (result.request_time > fall + 3.0 * core_period && result.read_data != 0) begin
        fail($sformatf("resets: BASE0_LO read %h across a core reset, the reset value 0 was due",
                       result.read_data));
      end else if (result.read_data != 0 && result.read_data != 32'h1234_5000) begin
        fail($sformatf("resets: BASE0_LO read %h across a core reset", result.read_data));
      end
    end
  end

  // both resets together in traffic, with an access held over them
  for (int round = 0; round < 2; round++) begin
    realtime fall;
    configure(LIMIT_LARGE, LIMIT_LARGE);
    start_traffic(12, 1, 0);
    wait_spill_done();
    wait_idle(4000, "resets traffic");
    start_traffic(12, 0, 1);
    cycles(random_range(20, 200));
    u_csr.start(0, REG_LIMIT0, 0);
    reg_cycles(random_below(3));
    u_spill.keep_open_tile();
    u_request.flush();
    inside_cycle();
    core_rst_n = 0;
    reg_rst_n = 0;
    fall = $realtime;
    fork
      begin
        #(core_low);
        if (round == 1) begin
          #(reg_low);
        end
        core_rst_n = 1;
      end
      begin
        #(reg_low);
        reg_rst_n = 1;
      end
    join
    shadow_reset();
    u_csr.wait_result(result);
    if (result.ack_time > fall && result.read_data != 0) begin
      fail($sformatf("resets: LIMIT0 read %h over both resets, the reset value 0 was due",
                     result.read_data));
    end else if (result.ack_time < fall && result.read_data != LIMIT_LARGE) begin
      fail($sformatf("resets: LIMIT0 read %h before both resets", result.read_data));
    end
    wait_idle(4000, "resets after both resets");
    check_counters("resets after both resets", 1);
  end

  // the codec still works
  configure(LIMIT_LARGE, LIMIT_LARGE);
  start_traffic(16, 1, 0);
  wait_spill_done();
  start_traffic(16, 0, 1);
  wait_idle(6000, "resets final traffic");
  check_counters("resets final", 0);
  note($sformatf("npu_spill_ready rose at most %0d edges after a release of core_rst_n",
                 u_checker.ready_delay_max));
endtask

// ERRORS
task automatic test_errors();
  int words [$];
  int offsets [$];
  int kinds [12] = '{8, 12, 32, 8, 20, 8, 3, 8, 8, 8, 8, 31};
  tile_t tiles [12];
  int limit_words [9] = '{32, 32, 32, 16, 24, 8, 8, 12, 1};
  logic [31:0] entry;
  logic [31:0] data;
  longint unsigned scratch;
  start_run(1 << 20, 1 << 20);
  u_memory.read_latency = 24;

  // unwritten tiles in the first layer
  request(0, 5);
  request(1, 6);
  wait_idle(2000, "errors unwritten");

  // write and read errors by address
  for (int i = 0; i < 12; i++) begin
    tiles[i] = (kinds[i] == 8) ? codec::tile_smooth() : (kinds[i] == 32) ? codec::tile_random() : codec::tile_with_words(kinds[i]);
    words.push_back(kinds[i]);
  end
  plan_offsets(words, 1 << 20, offsets);
  u_memory.add_error_range(block_address(0, offsets[3]), block_address(0, offsets[3]) + 32 * 8 - 1,
                           RESP_SLVERR, 1);
  u_memory.add_error_range(block_address(0, offsets[4] + 1), block_address(0, offsets[4] + 1) + 31,
                           RESP_DECERR, 1);
  u_memory.add_error_range(block_address(0, offsets[1] + 2), block_address(0, offsets[1] + 2) + 31,
                           RESP_SLVERR, 0);
  u_memory.add_error_range(block_address(0, offsets[2]), block_address(0, offsets[2]) + 31,
                           RESP_DECERR, 0);
  for (int i = 0; i < 7; i++) begin
    spill(i, tiles[i], 0);
  end
  wait_idle(3000, "errors spill");

  // check-bit injection on codec updates
  csr_write(REG_INJECT_LO, 32'h0000_0100);
  spill(7, tiles[7], 0);
  wait_idle(3000, "errors inject");
  csr_write(REG_INJECT_LO, 32'h0400_0010);
  spill(8, tiles[8], 0);
  wait_idle(3000, "errors inject");
  csr_write(REG_INJECT_LO, 0);
  csr_write(REG_INJECT_HI, 32'h0000_0008);
  spill(9, tiles[9], 0);
  wait_idle(3000, "errors inject");
  csr_write(REG_INJECT_HI, 32'h0000_0040);
  spill(10, tiles[10], 0);
  wait_idle(3000, "errors inject");
  csr_write(REG_INJECT_HI, 0);
  csr_write(REG_LIMIT1, 140);
  spill(11, tiles[11], 1);
  wait_idle(3000, "errors layer end");

  // LIMIT drops in the next layer: a drop that would have moved to a 4 KiB line, a block that
  // ends exactly at LIMIT, and a tile cut short while every block is over LIMIT
  for (int i = 0; i < 9; i++) begin
    spill(20 + i, (limit_words[i] == 32) ? codec::tile_random() : codec::tile_with_words(limit_words[i]), 0);
  end
  for (int b = 0; b < 4; b++) begin
    u_spill.push_beat(codec::tile_beat(codec::tile_smooth(), b), 29, b, 0);
  end
  spill(30, codec::tile_smooth(), 0);
  for (int i = 0; i < 12; i++) begin
    request(i % 4, i);
  end
  request(0, 5);
  request(2, 6);
  request(3, 30);
  wait_idle(5000, "errors reloads");
  check_counters("errors first part", 1);

  // malformed blocks behind entries written through TABLE_CMD into the reload context
  scratch = block_address(0, 60000);
  begin
    tile_t block;
    tile_t tile;
    int length;
    bit raw;
    int position;

    // records longer than the block
    block = '0;
    for (int k = 0; k < 2; k++) begin
      block[8*34*k +: 16] = 16'h1FFE;
    end
    write_block(scratch, block, 2);
    table_write(0, 100, {1'b0, 5'd1, 26'd60000});

    // a run past row 32
    block = '0;
    block[15:0] = 16'h0002;
    block[23:16] = 8'h01;
    block[39:24] = 16'h003F;
    write_block(scratch + 32 * 4, block, 2);
    table_write(0, 101, {1'b0, 5'd1, 26'd60004});

    // bytes after the 32nd row are ignored
    tile = codec::tile_with_words(5);
    codec::encode_tile(tile, block, length, raw);
    for (int k = 5 * 32 - 8; k < 6 * 32; k++) begin
      if (k >= 5 * 32 || block[8*k +: 8] == 0) begin
        block[8*k +: 8] = 8'(random32());
      end
    end
    write_block(scratch + 32 * 8, block, 6);
    table_write(0, 102, {1'b0, 5'd5, 26'd60008});

    // literal records with four zero codes decode as rows of zero deltas
    block = '0;
    position = 0;
    for (int row = 0; row < 32; row++) begin
      if (row % 3 == 0) begin
        block[8*position +: 16] = 16'h0002;
        block[8*(position + 2) +: 8] = 8'(random32() | 1);
        position += 3;
      end else begin
        block[8*position +: 16] = 16'h0000;
        position += 2;
      end
    end
    write_block(scratch + 32 * 16, block, 3);
    table_write(0, 103, {1'b0, 5'd2, 26'd60016});

    // a header that starts in the last byte of the block
    block = '0;
    block[15:0] = 16'h0002;
    block[23:16] = 8'h80;
    for (int k = 0; k < 14; k++) begin
      block[8*(3 + 2*k) +: 16] = 16'h0001;
    end
    block[8*31 +: 8] = 8'h01;
    write_block(scratch + 32 * 20, block, 1);
    table_write(0, 104, {1'b0, 5'd0, 26'd60020});

    // a read error on the last beat only
    tile = codec::tile_with_words(4);
    codec::encode_tile(tile, block, length, raw);
    write_block(scratch + 32 * 24, block, 4);
    u_memory.add_error_range(scratch + 32 * 27, scratch + 32 * 27 + 31, RESP_SLVERR, 0);
    table_write(0, 105, {1'b0, 5'd3, 26'd60024});

    // a raw block
    block = codec::tile_random();
    write_block(scratch + 32 * 32, block, 32);
    table_write(0, 106, {1'b1, 5'd31, 26'd60032});

    // the record that completes row 32 runs past the end of a one-word block
    block = '0;
    block[15:0] = 16'h003D;
    block[31:16] = 16'h1FFE;
    for (int k = 4; k < 64; k++) begin
      block[8*k +: 8] = 8'(random32());
    end
    write_block(scratch + 32 * 72, block, 2);
    table_write(0, 108, {1'b0, 5'd0, 26'd60072});

    // a valid bit cleared through TABLE_CMD 3
    table_write(0, 107, {1'b0, 5'd0, 26'd60020});
    csr_write(REG_TABLE_CMD, 3);
  end
  for (int i = 100; i <= 108; i++) begin
    request(i % 4, i);
  end
  wait_idle(4000, "errors malformed blocks");

  // injection through TABLE_CMD writes
  csr_write(REG_TABLE_ADDR, 32'h0000_0000);
  csr_write(REG_TABLE_CMD, 1);
  csr_read(REG_TABLE_DATA, entry);
  csr_check(REG_TABLE_INFO, "errors table read");
  csr_write(REG_INJECT_LO, 32'h0020_0000);
  table_write(0, 110, entry);
  csr_write(REG_INJECT_LO, 32'h0000_0003);
  table_write(0, 111, entry);
  csr_write(REG_INJECT_LO, 0);
  csr_write(REG_INJECT_HI, 32'h0000_007F);
  table_write(0, 112, entry);
  csr_write(REG_INJECT_HI, 32'h0000_0001);
  table_write(0, 113, entry);

  // syndrome 39 with odd parity is the first uncorrectable one, data bit 31 (position 38) the last
  // correctable one
  csr_write(REG_INJECT_HI, 32'h0000_0067);
  table_write(0, 114, entry);
  csr_write(REG_INJECT_HI, 0);
  csr_write(REG_INJECT_LO, 32'h8000_0000);
  table_write(0, 115, entry);
  csr_write(REG_INJECT_LO, 0);
  for (int i = 110; i <= 115; i++) begin
    request(i % 4, i);
  end
  wait_idle(4000, "errors injected entries");
  for (int i = 110; i <= 115; i++) begin
    csr_write(REG_TABLE_ADDR, i);
    csr_write(REG_TABLE_CMD, 1);
    csr_check(REG_TABLE_DATA, "errors injected entry data");
    csr_check(REG_TABLE_INFO, "errors injected entry info");
  end
  check_counters("errors", 1);
endtask

task automatic write_block(longint unsigned address, tile_t block, int words);
  for (int k = 0; k < words; k++) begin
    u_memory.write_word(address + 32 * k, block[256*k +: 256]);
  end
endtask

task automatic table_write(int ctx, int tile, logic [31:0] entry);
  csr_write(REG_TABLE_ADDR, {15'h0, 1'(ctx), 5'h00, 11'(tile)});
  csr_write(REG_TABLE_DATA, entry);
  csr_write(REG_TABLE_CMD, 2);
endtask

// RESPILL
task automatic test_respill();
  int indices [$];
  int kinds [$];                         // 0 raw, 1 smooth
  int errors [$];                        // write response to inject, or 0
  int words [$];
  int offsets [$];
  int planned;
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  u_memory.read_latency = 20;
  u_memory.b_delay_max = 40;

  indices = '{5, 5, 9, 9, 12, 12, 13, 13, 14, 14, 14, 15};
  kinds = '{0, 1, 1, 0, 0, 1, 1, 0, 1, 0, 1, 1};
  errors = '{0, 0, 0, 0, 0, 2, 2, 0, 0, 0, 0, 0};
  for (int k = 0; k < 6; k++) begin
    indices.push_back(20);
    kinds.push_back(k % 2);
    errors.push_back((k == 5) ? 3 : 0);
  end
  for (int k = 0; k < 6; k++) begin
    indices.push_back(21);
    kinds.push_back((k + 1) % 2);
    errors.push_back((k < 5) ? 2 : 0);
  end
  foreach (kinds[i]) begin
    words.push_back(kinds[i] == 0 ? 32 : 8);
  end
  words.push_back(8);
  plan_offsets(words, LIMIT_LARGE, offsets);
  foreach (errors[i]) begin
    if (errors[i] != 0) begin
      u_memory.add_error_range(block_address(0, offsets[i]), block_address(0, offsets[i]) + 31,
                               2'(errors[i]), 1);
    end
  end

  planned = indices.size();
  foreach (indices[i]) begin
    spill(indices[i], (kinds[i] == 0) ? codec::tile_random() : codec::tile_smooth(), 0);
    if (i == 11) begin
      // a later copy of tile 15 cut short: no copy of 15 may survive
      for (int b = 0; b < 4; b++) begin
        u_spill.push_beat(codec::tile_beat(codec::tile_smooth(), b), 15, b, 0);
      end
    end
    if (i == 16 || i == 18) begin
      // tiles cut short among failing writes retire without a write error
      for (int b = 0; b < 3; b++) begin
        u_spill.push_beat(codec::tile_beat(codec::tile_smooth(), b), 22, b, 0);
      end
    end
  end
  spill(30, codec::tile_smooth(), 1);
  wait_spill_done();
  foreach (indices[i]) begin
    request(i % 4, indices[i]);
  end
  request(1, 30);
  request(2, 15);
  request(3, 22);
  for (int i = 0; i < 8; i++) begin
    spill(40 + i % 2, chance(50) ? codec::tile_random() : codec::tile_smooth(), i == 7);
  end
  wait_spill_done();
  request(0, 40);
  request(1, 41);
  wait_idle(8000, "respill");
  check_counters("respill", 0);
endtask

// ONE SLICE
task automatic test_oneslice();
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  u_memory.read_latency = 128;
  for (int i = 0; i < 32; i++) begin
    spill(i, (i % 3 == 0) ? codec::tile_random() : (i % 3 == 1) ? codec::tile_smooth() :
             codec::tile_with_words(random_range(1, 31)), i == 31);
  end
  wait_spill_accepted(8 * 32);
  for (int k = 0; k < 64; k++) begin
    request(2, random_below(32));
  end
  for (int i = 0; i < 16; i++) begin
    spill(100 + i, codec::tile_smooth(), 0);
  end
  wait_idle(30000, "oneslice slice 2");
  for (int k = 0; k < 24; k++) begin
    request(0, 3 * random_below(11));
  end
  wait_idle(20000, "oneslice slice 0");

  // all eight slots of slice 1 decoded and waiting while the NPU holds ready low
  u_reload.ready_percent = 0;
  for (int k = 0; k < 8; k++) begin
    request(1, random_below(32));
  end
  while (u_request.pending() > 0) begin
    @(posedge core_clk);
  end
  cycles(8 * 40 + 300);
  u_reload.ready_percent = 100;
  wait_idle(4000, "oneslice eight tiles held");

  // long runs of ready low and high, so the egress of a backlog meets the end of a decode
  u_memory.read_latency = 24;
  u_reload.low_run_max = 90;
  u_reload.high_run_max = 30;
  for (int k = 0; k < 48; k++) begin
    request(3, random_below(32));
  end
  wait_idle(20000, "oneslice ready in runs");
  u_reload.low_run_max = 0;

  // Ten beats of two slice 0 tiles take every reload FIFO place while ready is low, so all eight slots
  // of slice 1 are decoded and announced before the first pull reaches that slice.
  u_reload.ready_percent = 0;
  request(0, random_below(32));
  request(0, random_below(32));
  while (u_request.pending() > 0) begin
    @(posedge core_clk);
  end
  cycles(2 * 40 + 200);
  for (int k = 0; k < 8; k++) begin
    request(1, random_below(32));
  end
  while (u_request.pending() > 0) begin
    @(posedge core_clk);
  end
  cycles(8 * 40 + 300);
  u_reload.ready_percent = 100;
  wait_idle(4000, "oneslice eight tiles behind a full reload FIFO");
  check_counters("oneslice", 0);
endtask

// BACKPRESSURE
int kinds_4k [12] = '{31, 30, 17, 29, 31, 25, 9, 31, 30, 27, 31, 26};

task automatic test_backpressure();
  int count;
  int slot;
  count = 0;
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  u_memory.read_latency = 40;
  u_memory.awready_percent = 60;
  u_memory.wready_percent = 70;
  u_memory.arready_percent = 50;
  u_memory.rvalid_percent = 70;
  u_memory.b_delay_max = 20;
  u_memory.r_interleave = 1;
  u_reload.ready_percent = 40;
  u_spill.gap_percent = 20;
  u_request.gap_percent = 20;

  for (int set = 0; set < SETS; set++) begin
    for (int i = 0; i < vector_count(set); i++) begin
      spill(count, vector_tile(set, i), 0);
      count++;
    end
  end
  foreach (kinds_4k[i]) begin
    spill(count, codec::tile_with_words(kinds_4k[i]), 0);
    count++;
  end
  spill(count, codec::tile_smooth(), 1);
  count++;
  wait_spill_accepted(8 * count);

  for (int i = 0; i < count; i++) begin
    request(random_below(4), i);
    if (i % 16 == 5) begin
      // two requests for one slot: the second waits for the first tile
      slot = random_below(SLOTS);
      u_request.push(slot, random_below(count));
      u_request.push(slot, random_below(count));
    end
  end
  for (int i = 0; i < 24; i++) begin
    spill(500 + i, chance(30) ? codec::tile_random() : codec::tile_mixed(30, 8), 0);
  end
  wait_idle(60000, "backpressure");
  if (u_scoreboard.boundary_moves == 0) begin
    fail("backpressure: no block was moved to the next 4 KiB boundary");
  end
  if (u_scoreboard.slot_waits == 0) begin
    fail("backpressure: no request was accepted for a busy slot");
  end
  note($sformatf("%0d blocks moved to a 4 KiB boundary, %0d requests accepted for a busy slot",
                 u_scoreboard.boundary_moves, u_scoreboard.slot_waits));

  // Wide records in every fourth tile, at a position in the dispatch order that moves every 32 tiles, with
  // the write side reading at full rate. Two records that each complete two words while the top reads the
  // slice fill a block-buffer queue, and the coder then waits in the cycle after the last row of a tile.
  u_memory.awready_percent = 100;
  u_memory.wready_percent = 100;
  u_memory.arready_percent = 100;
  u_memory.rvalid_percent = 100;
  u_memory.r_interleave = 0;
  u_reload.ready_percent = 100;
  u_spill.gap_percent = 0;
  u_request.gap_percent = 0;
  if (codec::encoded_words(tile_wide_rows(2, 8)) != 30 || codec::encoded_words(tile_wide_rows(1, 6)) != 31) begin
    fail("backpressure: a wide-row tile does not code to its planned length");
  end
  for (int i = 0; i < 384; i++) begin
    bit wide;
    wide = (i % 4) == (i / 32) % 4;
    spill(600 + i, !wide ? tile_t'(0) : (i % 8 < 4) ? tile_wide_rows(2, 8) : tile_wide_rows(1, 6), i == 383);
  end
  wait_spill_done();
  for (int i = 0; i < 384; i += 4) begin
    request(random_below(4), 600 + i + (i / 32) % 4);
  end
  wait_idle(20000, "backpressure wide rows");

  // Wide-row tiles one at a time, so that no tile follows them into the coder. The top reads each block
  // while it is coded, and the coder's wait after row 29 then falls in the cycle in which the tile's last
  // record has no record behind it. Whether two or three two-word cycles fill a queue depends on the phase
  // of the reads against the coded words, which the two kinds of tile set opposite, so each slice codes
  // one of each.
  for (int i = 0; i < 8; i++) begin
    spill(1000 + i, (i < 4) ? tile_wide_rows(2, 8) : tile_wide_rows(1, 6), i == 7);
    wait_idle(2000, "backpressure wide rows alone");
  end
  for (int i = 0; i < 8; i++) begin
    request(random_below(4), 1000 + i);
  end
  wait_idle(4000, "backpressure wide rows alone, reloads");
  check_counters("backpressure", 0);
endtask

// Zero rows up to lead, a literal row of the given length, 34-byte literal rows, and two repeated rows at
// the end. With lead 2 and 8 bytes, or lead 1 and 6 bytes, rows 13 and 29 start at byte 30 of a word and
// each completes two words.
function automatic tile_t tile_wide_rows(int lead, int lead_bytes);
  tile_t tile;
  word_t previous;
  int narrow [4];
  int wide [4] = '{8, 8, 8, 8};
  int remaining;
  remaining = lead_bytes - 2;
  for (int group = 0; group < 4; group++) begin
    narrow[group] = (remaining > 6) ? 6 : remaining;
    remaining -= narrow[group];
  end
  previous = '0;
  for (int row = 0; row < 32; row++) begin
    if (row == lead) begin
      previous = literal_row(previous, narrow);
    end else if (row > lead && row < 30) begin
      previous = literal_row(previous, wide);
    end
    tile[256*row +: 256] = previous;
  end
  return tile;
endfunction

// The row after previous whose groups need exactly the given numbers of planes.
function automatic word_t literal_row(word_t previous, int planes [4]);
  word_t current;
  for (int group = 0; group < 4; group++) begin
    int marked;
    marked = random_below(8);
    for (int i = 0; i < 8; i++) begin
      logic [7:0] code;
      int lane;
      lane = 8*group + i;
      code = (planes[group] == 0) ? 8'd0 : 8'(random_below(1 << planes[group]));
      if (i == marked && planes[group] > 0) begin
        code[planes[group] - 1] = 1;
      end
      current[8*lane +: 8] = previous[8*lane +: 8] + codec::unzigzag(code);
    end
  end
  return current;
endfunction

// FRAMING
task automatic test_framing();
  tile_t tile;
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  u_memory.read_latency = 16;
  u_spill.gap_percent = 20;

  // beats without a beat 0
  tile = codec::tile_smooth();
  for (int b = 3; b < 8; b++) begin
    u_spill.push_beat(codec::tile_beat(tile, b), 40, b, 0);
  end
  spill(1, codec::tile_smooth(), 0);

  // tile index change
  tile = codec::tile_smooth();
  for (int b = 0; b < 4; b++) begin
    u_spill.push_beat(codec::tile_beat(tile, b), 2, b, b == 2);
  end
  u_spill.push_beat(codec::tile_beat(tile, 4), 3, 4, 0);

  // beat 0 in the middle of a tile
  tile = codec::tile_random();
  for (int b = 0; b < 6; b++) begin
    u_spill.push_beat(codec::tile_beat(tile, b), 4, b, 0);
  end
  spill(5, codec::tile_smooth(), 0);

  // a repeated beat, then the rest of that tile
  tile = codec::tile_smooth();
  for (int b = 0; b < 3; b++) begin
    u_spill.push_beat(codec::tile_beat(tile, b), 6, b, 0);
  end
  for (int b = 2; b < 8; b++) begin
    u_spill.push_beat(codec::tile_beat(tile, b), 6, b, 0);
  end

  // a skipped beat
  tile = codec::tile_smooth();
  u_spill.push_beat(codec::tile_beat(tile, 0), 7, 0, 1);
  u_spill.push_beat(codec::tile_beat(tile, 1), 7, 1, 0);
  u_spill.push_beat(codec::tile_beat(tile, 3), 7, 3, 0);

  // a complete tile, then a later copy cut short: no copy survives
  spill(8, codec::tile_smooth(), 0);
  tile = codec::tile_smooth();
  for (int b = 0; b < 3; b++) begin
    u_spill.push_beat(codec::tile_beat(tile, b), 8, b, 0);
  end
  spill(9, codec::tile_with_words(13), 0);

  // beat 7 with another index
  tile = codec::tile_smooth();
  for (int b = 0; b < 7; b++) begin
    u_spill.push_beat(codec::tile_beat(tile, b), 10, b, 0);
  end
  u_spill.push_beat(codec::tile_beat(tile, 7), 11, 7, 0);

  // later tiles are not affected, and layer_end counts on beat 7 only
  for (int i = 12; i < 22; i++) begin
    tile = (i % 2 == 0) ? codec::tile_smooth() : codec::tile_with_words(random_range(1, 32));
    for (int b = 0; b < 8; b++) begin
      u_spill.push_beat(codec::tile_beat(tile, b), i, b, (b == 7) ? (i == 21) : chance(50));
    end
  end
  wait_spill_done();
  for (int i = 0; i < 23; i++) begin
    request(i % 4, i);
  end
  request(1, 40);
  wait_idle(8000, "framing");
  check_counters("framing", 0);
endtask

// REGISTERS
task automatic test_registers();
  logic [11:0] read_write [12] = '{REG_BASE0_LO, REG_BASE0_HI, REG_LIMIT0, REG_BASE1_LO,
                                   REG_BASE1_HI, REG_LIMIT1, REG_TABLE_ADDR, REG_TABLE_DATA,
                                   REG_INJECT_LO, REG_INJECT_HI, REG_LIMIT0, REG_TABLE_ADDR};
  logic [11:0] unmapped [10] = '{12'h008, 12'h00C, 12'h01C, 12'h030, 12'h068, 12'h07C, 12'h098,
                                 12'h100, 12'h800, 12'hFFC};
  word_t secded_lines [$];
  logic [31:0] data;
  csr_result_t result;
  power_up();

  // identity and reset values
  csr_check(REG_ID, "registers ID");
  csr_check(12'h003, "registers ID with low address bits");
  csr_check(REG_STATUS, "registers STATUS after reset");
  for (int i = 0; i < 12; i++) begin
    csr_check(read_write[i], "registers reset value");
  end
  for (int i = 0; i < COUNTERS; i++) begin
    csr_check(REG_SPILL_TILES + 12'(4 * i), "registers counter after reset");
  end

  // writable bits
  for (int i = 0; i < 12; i++) begin
    csr_write(read_write[i], 32'hFFFF_FFFF);
    csr_check(read_write[i], "registers all ones");
    csr_write(read_write[i] | 12'(i % 4), random32());
    csr_check(read_write[i], "registers random value");
  end
  csr_write(REG_INJECT_LO, 0);
  csr_write(REG_INJECT_HI, 0);

  // read-only and unmapped addresses
  csr_write(REG_ID, 32'h1234_5678);
  csr_write(REG_STATUS, 32'hFFFF_FFFF);
  csr_write(REG_TABLE_INFO, 32'hFFFF_FFFF);
  csr_check(REG_ID, "registers ID after a write");
  csr_check(REG_STATUS, "registers STATUS after a write");
  for (int i = 0; i < 10; i++) begin
    csr_write(unmapped[i], 32'hFFFF_FFFF);
    csr_check(unmapped[i], "registers unmapped address");
  end
  for (int i = 0; i < 12; i++) begin
    csr_check(read_write[i], "registers after writes elsewhere");
  end

  // counters count, hold on read and clear on write
  configure(LIMIT_LARGE, 20);
  for (int i = 0; i < 6; i++) begin
    spill(i, codec::tile_smooth(), i == 5);
  end
  u_spill.push_beat('0, 7, 4, 0);
  wait_idle(3000, "registers spill");
  for (int i = 0; i < 5; i++) begin
    spill(i, codec::tile_smooth(), 0);
  end
  for (int i = 0; i < 8; i++) begin
    request(i % 4, i);
  end
  wait_idle(4000, "registers reload");
  check_counters("registers counters", 0);
  check_counters("registers counters read twice", 1);
  check_counters("registers counters after clearing", 0);

  // table access and the check bits of the code
  if (codec::read_words({vector_path, "/secded.memh"}, secded_lines) > 0) begin
    for (int i = 0; i < 16; i++) begin
      int tile;
      tile = 300 + i;
      table_write(i % 2, tile, secded_lines[i][31:0]);
      csr_write(REG_TABLE_CMD, 1);
      csr_check(REG_TABLE_DATA, "registers table data");
      csr_check(REG_TABLE_INFO, "registers table info");
      csr_read(REG_TABLE_INFO, data);
      if (data[6:0] != secded_lines[i][38:32]) begin
        fail($sformatf("registers: check bits %h for data %h, secded.memh has %h", data[6:0],
                       secded_lines[i][31:0], secded_lines[i][38:32]));
      end
    end
  end
  for (int i = 0; i < 8; i++) begin
    logic [31:0] mask_low;
    logic [6:0] mask_high;
    mask_low = (i < 4) ? (32'h1 << random_below(32)) : ((32'h1 << random_below(16)) | (32'h1 << (16 + random_below(16))));
    mask_high = (i % 4 == 3) ? 7'(random32()) : 7'h0;
    csr_write(REG_INJECT_LO, mask_low);
    csr_write(REG_INJECT_HI, {25'h0, mask_high});
    table_write(1, 320 + i, random32());
    csr_write(REG_INJECT_LO, 0);
    csr_write(REG_INJECT_HI, 0);
    csr_write(REG_TABLE_CMD, 1);
    csr_check(REG_TABLE_DATA, "registers injected data");
    csr_check(REG_TABLE_INFO, "registers injected info");
    csr_write(REG_TABLE_CMD, 3);
    csr_write(REG_TABLE_CMD, 1);
    csr_check(REG_TABLE_INFO, "registers cleared entry");
  end

  // STATUS while a layer change waits for write responses
  csr_write(REG_LIMIT0, LIMIT_LARGE);
  csr_write(REG_LIMIT1, LIMIT_LARGE);
  u_memory.b_hold = 1;
  spill(50, codec::tile_smooth(), 1);
  wait_spill_done();
  cycles(40);
  csr_read(REG_STATUS, data);
  if (data != 32'h0000_0002 + 32'(u_scoreboard.layer % 2 == 0)) begin
    fail($sformatf("registers: STATUS reads %h while a layer change waits", data));
  end
  u_memory.b_hold = 0;
  wait_idle(3000, "registers layer change");
  csr_check(REG_STATUS, "registers STATUS after the layer change");

  // a TABLE_CMD write racing a codec update of the same entry
  for (int round = 0; round < 24; round++) begin
    race_round(round);
  end
  check_counters("registers after races", 0);
endtask

// One codec table update of tile 60 against one TABLE_CMD access of the same entry, the access
// starting at a sweep of offsets around the write response.
task automatic race_round(int round);
  csr_result_t result;
  logic [31:0] written;
  logic [31:0] previous_entry;
  logic [31:0] codec_entry;
  logic [31:0] data;
  logic [31:0] info;
  int ctx;
  int dispatch;
  bit read_access;
  bit failing;
  bit previous_valid;
  ctx = u_scoreboard.layer % 2;
  written = {1'b0, 5'd3, 26'(70000 + round)};
  read_access = round % 3 == 2;
  failing = round % 4 == 1;
  csr_write(REG_TABLE_ADDR, {15'h0, 1'(ctx), 5'h00, 11'd60});
  csr_write(REG_TABLE_CMD, 1);
  csr_read(REG_TABLE_DATA, previous_entry);
  csr_read(REG_TABLE_INFO, info);
  previous_valid = info[8];
  csr_write(REG_TABLE_DATA, written);
  u_memory.clear_error_ranges();
  if (failing) begin
    u_memory.add_error_range(0, 64'hFF_FFFF_FFFF, RESP_SLVERR, 1);
  end
  u_memory.b_hold = 1;
  spill(60, codec::tile_smooth(), 0);
  wait_spill_done();
  while (u_memory.b_queue[0].size() + u_memory.b_queue[1].size() + u_memory.b_queue[2].size() +
         u_memory.b_queue[3].size() == 0) begin
    @(posedge core_clk);
  end
  cycles(4);
  if (round % 2 == 0) begin
    u_csr.start(1, REG_TABLE_CMD, read_access ? 1 : 2);
    cycles(round);
    u_memory.b_hold = 0;
  end else begin
    u_memory.b_hold = 0;
    cycles(round);
    u_csr.start(1, REG_TABLE_CMD, read_access ? 1 : 2);
  end
  u_csr.wait_result(result);
  wait_idle(3000, "registers race");
  u_memory.clear_error_ranges();
  dispatch = u_scoreboard.last_dispatch_of(60);
  codec_entry = {1'b0, 5'd7, 26'(u_scoreboard.dispatched[dispatch].offset)};

  if (read_access) begin
    // the read returns the entry before or after the update, whole
    csr_read(REG_TABLE_DATA, data);
    csr_read(REG_TABLE_INFO, info);
    if (!(data == previous_entry && info[8] == previous_valid) && !(failing && data == previous_entry && !info[8]) &&
        !(!failing && data == codec_entry && info[8])) begin
      fail($sformatf("registers: TABLE_CMD read racing a codec update returns %h (valid %0d); before %h (valid %0d), update %h",
                     data, info[8], previous_entry, previous_valid, failing ? previous_entry : codec_entry));
    end else if (result.request_time > last_b_time + 200.0 * core_period &&
                 !(failing ? !info[8] : data == codec_entry)) begin
      fail("registers: a TABLE_CMD read long after a codec update returns the entry before it");
    end
    shadow_table_data = data;
    shadow_table_info = info;
    shadow_table_known = 1;
  end else begin
    check_race_outcome(ctx, written, codec_entry, dispatch, failing, result);
  end
endtask

// The codec update and the register write are each whole, and the later one stands.
task automatic check_race_outcome(int ctx, logic [31:0] written, logic [31:0] codec_entry,
                                  int dispatch, bit failing, csr_result_t result);
  logic [31:0] data;
  logic [31:0] info;
  bit register_last;
  bit codec_last;
  csr_write(REG_TABLE_CMD, 1);
  csr_read(REG_TABLE_DATA, data);
  csr_read(REG_TABLE_INFO, info);
  register_last = info[8] && data == written;
  codec_last = failing ? (!info[8] && data == written) : (info[8] && data == codec_entry);
  if (!register_last && !codec_last) begin
    fail($sformatf("registers: entry %h (valid %0d) after a TABLE_CMD write of %h raced a codec update of %h",
                   data, info[8], written, failing ? written : codec_entry));
  end else if (codec_last && result.request_time > last_b_time + 200.0 * core_period) begin
    fail("registers: a codec update overwrote a TABLE_CMD write made long after it");
  end else if (register_last && result.ack_time < last_b_time) begin
    fail("registers: a TABLE_CMD write acknowledged before the write response was not overwritten by the codec update");
  end
  u_scoreboard.force_table_entry(ctx, 60, info[8], {info[6:0], data},
                                 (info[8] && data == codec_entry) ? dispatch : -1);
  shadow_table_data = data;
  shadow_table_info = info;
  shadow_table_known = 1;
endtask

// The 34-byte record of row 3 starts at byte 30 of a word (31 when late), so the header of row 4
// lies two words on, and its group 2 code (1) has bit 1 clear.
function automatic tile_t tile_far_header(bit late);
  tile_t tile;
  logic [7:0] top;
  top = late ? 8'hFF : 8'h00;
  tile[256*0 +: 256] = {32{8'h80}};
  tile[256*1 +: 256] = {32{8'h80}};
  tile[256*2 +: 256] = {{8{late ? 8'h7F : 8'h80}}, {24{8'h00}}};
  tile[256*3 +: 256] = {{8{top}}, {24{8'h80}}};
  for (int row = 4; row < 32; row++) begin
    tile[256*row +: 256] = {{8{top}}, {8{8'h7F}}, {8{8'h80}}, {8{8'h7F}}};
  end
  return tile;
endfunction

// ENTRIES
// Two layers of tiles over every row of both valid vectors, with write errors scripted per AXI ID
// so that each ID's response queue differs from every other ID's at each of its 24 positions.
task automatic test_entries();
  int tiles [2][$];
  int rows_with_data [2][64];
  int rows_covered [2];
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  u_memory.read_latency = 24;
  u_memory.b_delay_max = 12;
  if (codec::encoded_words(tile_far_header(0)) != 4 || codec::encoded_words(tile_far_header(1)) != 4) begin
    fail("entries: a far-header tile does not code to 4 words");
  end
  u_memory.id_errors.delete();
  for (int n = 0; n < 48; n++) begin
    u_memory.id_errors.push_back((n < 24) ? 4'b1010 : 4'b0110);
  end

  // two tiles a row, consecutive in dispatch order, so each row gets one slice of each parity
  for (int layer = 0; layer < 2; layer++) begin
    for (int row = 0; row < 64; row++) begin
      int first;
      int second;
      first = random_below(32);
      second = (first + 1 + random_below(31)) % 32;
      tiles[layer].push_back(32 * row + first);
      tiles[layer].push_back(32 * row + second);
    end
    for (int i = 0; i < tiles[layer].size(); i++) begin
      spill(tiles[layer][i], (i % 4 == 0) ? tile_far_header(i % 8 == 4) : chance(50) ? codec::tile_smooth() :
            codec::tile_with_words(random_range(1, 32)), i == tiles[layer].size() - 1);
    end
    wait_spill_done();
    wait_idle(6000, "entries spill");
    for (int i = 0; i < tiles[layer].size(); i++) begin
      request(i % 4, tiles[layer][i]);
    end
    wait_idle(8000, "entries reload");
  end

  // the stimulus must have reached a valid entry in every row of both contexts
  for (int c = 0; c < 2; c++) begin
    for (int row = 0; row < 64; row++) begin
      rows_with_data[c][row] = 0;
    end
  end
  foreach (u_scoreboard.requests[i]) begin
    if (u_scoreboard.requests[i].checked && u_scoreboard.requests[i].out_error == 0 &&
        u_scoreboard.requests[i].layer >= 1 && u_scoreboard.requests[i].layer <= 2) begin
      rows_with_data[u_scoreboard.requests[i].layer - 1][u_scoreboard.requests[i].tile / 32]++;
    end
  end
  for (int c = 0; c < 2; c++) begin
    rows_covered[c] = 0;
    for (int row = 0; row < 64; row++) begin
      rows_covered[c] += (rows_with_data[c][row] > 0) ? 1 : 0;
    end
  end
  note($sformatf("rows reloaded with data: %0d in context 0, %0d in context 1", rows_covered[0], rows_covered[1]));
  if (rows_covered[0] < 64 || rows_covered[1] < 64) begin
    fail("entries: some rows of the valid vectors were never reloaded with data");
  end
  check_counters("entries", 0);
endtask

// LATE READ AT A LAYER END
// A request of the old layer that waits for its busy slot leaves for the table only after the layer's last
// update, when nothing else of the old layer is left. Read addresses are held off meanwhile, so the swap must
// wait for that request's read. The new layer's first block goes to offset 0 of the context that the read
// comes from, where the waiting request's tile lies.
function automatic int retired_tiles(int layer_number);
  int count;
  count = 0;
  for (int i = u_scoreboard.dispatch_base; i < u_scoreboard.retire_cursor; i++) begin
    if (u_scoreboard.dispatched[i].layer == layer_number) begin
      count++;
    end
  end
  return count;
endfunction

task automatic test_lateread();
  localparam int SLOT = 2;
  int first_request;
  int late_request;
  int writes_before;
  longint unsigned released_cycle;
  logic [31:0] status;
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  u_memory.read_latency = 12;

  // layer 0 fills context 0, tile 0 at offset 0
  for (int i = 0; i < 4; i++) begin
    spill(i, codec::tile_with_words(4 + 5 * i), i == 3);
  end
  wait_idle(4000, "lateread layer 0");

  // The first reload keeps its slot busy, because its beats are not taken. The second request for the slot
  // belongs to layer 1 and waits.
  u_reload.ready_percent = 0;
  first_request = u_scoreboard.requests.size();
  u_request.push(SLOT, 1);
  while (u_scoreboard.requests.size() <= first_request) begin
    @(posedge core_clk);
  end
  while (!u_scoreboard.requests[first_request].ar_seen ||
         u_scoreboard.requests[first_request].r_count < u_scoreboard.requests[first_request].words) begin
    @(posedge core_clk);
  end
  u_memory.arready_percent = 0;
  late_request = first_request + 1;
  u_request.push(SLOT, 0);
  while (u_scoreboard.requests.size() <= late_request) begin
    @(posedge core_clk);
  end

  // layer 1 ends, and a tile of layer 2 waits at the spill port
  spill(10, codec::tile_with_words(6), 0);
  spill(11, codec::tile_with_words(9), 1);
  spill(20, codec::tile_smooth(), 0);
  while (retired_tiles(1) < 2) begin
    @(posedge core_clk);
  end
  cycles(40);
  if (!u_scoreboard.requests[late_request].waits_for_slot || u_scoreboard.requests[late_request].ar_seen) begin
    fail("lateread: the second request for the slot did not wait for it");
  end

  // The slot frees, the waiting request goes to the table and its read address is held off.
  writes_before = u_scoreboard.aw_cursor;
  released_cycle = u_scoreboard.cycle;
  u_reload.ready_percent = 100;
  for (int k = 0; k < 300; k++) begin
    @(posedge core_clk);
    if (u_scoreboard.aw_cursor != writes_before) begin
      fail($sformatf("lateread: a layer-2 write address went out %0d cycles after the slot freed, before the read of the waiting layer-1 request",
                     int'(u_scoreboard.cycle - released_cycle)));
      break;
    end
  end
  csr_read(REG_STATUS, status);
  if (status[1:0] !== 2'b11) begin
    fail($sformatf("lateread: STATUS reads %h with the waiting request's read held off, where a pending layer change in context 1 was due",
                   status));
  end

  u_memory.arready_percent = 100;
  wait_idle(4000, "lateread");
  if (!u_scoreboard.requests[late_request].ar_seen || !u_scoreboard.requests[late_request].checked) begin
    fail("lateread: the waiting request was not read and checked");
  end
  check_counters("lateread", 0);
endtask

// FOUR-STATE CHECK
// A short run for the four-state simulator: every control output known after reset.
task automatic test_xcheck();
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  u_memory.read_latency = 8;
  for (int i = 0; i < 8; i++) begin
    spill(i, (i % 2 == 0) ? codec::tile_smooth() : codec::tile_with_words(random_range(1, 32)), i == 7);
  end
  wait_spill_accepted(64);
  for (int i = 0; i < 10; i++) begin
    request(i % 4, i);
  end
  wait_idle(4000, "xcheck");
  check_counters("xcheck", 0);
  if (!u_checker.core_reset_acted || !u_checker.reg_reset_acted) begin
    fail("xcheck: a reset did not reach the window in which the outputs are judged");
  end
endtask

// POWER-UP
// Both resets are low from the start of the run and rise in a random order after random lengths, and no access
// is offered. The idle register lines carry a write of all ones to one register, so that a request raised by
// the front end's start state before its reset has taken hold changes a register that must read zero.
task automatic test_powerup();
  logic [11:0] read_write [10] = '{REG_BASE0_LO, REG_BASE0_HI, REG_LIMIT0, REG_BASE1_LO, REG_BASE1_HI,
                                   REG_LIMIT1, REG_TABLE_ADDR, REG_TABLE_DATA, REG_INJECT_LO, REG_INJECT_HI};
  logic [11:0] marked;
  realtime core_low;
  realtime reg_low;
  marked = read_write[random_below(10)];

  // ahead of the first reg_clk edge
  #0.05;
  u_csr.hold_lines(1, marked, 32'hFFFF_FFFF);

  // Half the runs release core_rst_n within 0.1 ns of its minimum, while the front end may still be in its
  // start state. The others spread the release over 60 ns, past that of reg_rst_n.
  core_low = 16.0 * core_period + (chance(50) ? 0.001 * random_range(1, 100) : 0.001 * random_range(1, 60000));
  reg_low = 8.0 * reg_period + 0.001 * random_range(1, 10000);
  note($sformatf("powerup: core_rst_n low %0.3f ns, reg_rst_n low %0.3f ns, %h on the idle lines", core_low,
                 reg_low, marked));
  fork
    begin
      #(core_low - 0.05);
      core_rst_n = 1;
      core_release_time = $realtime;
    end
    begin
      #(reg_low - 0.05);
      reg_rst_n = 1;
      reg_release_time = $realtime;
    end
  join
  shadow_reset();
  cycles(8);

  u_csr.idle_noise = 1;
  csr_check(REG_ID, "powerup ID");
  for (int i = 0; i < 10; i++) begin
    csr_check(read_write[i], "powerup reset value");
  end
  check_counters("powerup", 0);
endtask

// RESET EDGES AT THE PORTS
// Every port is offered a transfer in every cycle around the rise and the fall of core_rst_n. A spill beat or
// request that the pins take must be served in full. The table SRAM keeps its contents over a reset, so a
// write response that the pins did not take must leave its entry as it was.
int      port_edge = 0;
int      port_fall_edge = 0;
int      port_rise_edge = 0;
bit      port_reset_low = 0;
int      pin_b_first = 0;
int      pin_r_first = 0;
int      pin_b_taken = 0;
int      pin_b_edges [$];
int      pin_r_edges [$];
int      pin_spill_edges [$];
int      pin_request_edges [$];
int      pin_aw_edges [$];
int      pin_w_edges [$];

// edges counted from the last fall of core_rst_n, which is edge 1
function automatic string reset_edges(int edges [$]);
  string text;
  text = "";
  foreach (edges[i]) begin
    text = {text, $sformatf(" %0d", edges[i] - port_fall_edge + 1)};
  end
  return (text == "") ? " none" : text;
endfunction

always @(posedge core_clk) begin
  port_edge++;
  if (core_rst_n === 1'b0 && !port_reset_low) begin
    port_reset_low = 1;
    port_fall_edge = port_edge;
  end else if (core_rst_n === 1'b1 && port_reset_low) begin
    port_reset_low = 0;
    port_rise_edge = port_edge;
  end
  if (axi_bvalid === 1'b1 && pin_b_first == 0) begin
    pin_b_first = port_edge;
  end
  if (axi_rvalid === 1'b1 && pin_r_first == 0) begin
    pin_r_first = port_edge;
  end
  if (npu_spill_valid === 1'b1 && npu_spill_ready === 1'b1) begin
    pin_spill_edges.push_back(port_edge);
  end
  if (npu_req_valid === 1'b1 && npu_req_ready === 1'b1) begin
    pin_request_edges.push_back(port_edge);
  end
  if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
    pin_aw_edges.push_back(port_edge);
  end
  if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
    pin_w_edges.push_back(port_edge);
  end
  if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
    pin_b_taken++;
    pin_b_edges.push_back(port_edge);
  end
  if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
    pin_r_edges.push_back(port_edge);
  end
end

task automatic test_resetports();
  realtime core_low;
  core_low = 16.0 * core_period + 0.001;
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  u_memory.read_latency = 8;

  // Release. Beats and requests wait at the pins from inside the reset through its rise, with every
  // ready of the bench high. The registers are zero after the reset, so the tiles are dropped by LIMIT
  // and the requests find no entry, and the counters and the error beats show that each was served.
  for (int round = 0; round < 6; round++) begin
    realtime fall;
    inside_cycle();
    core_rst_n = 0;
    fall = $realtime;
    cycles(3);
    spill(40 + round, codec::tile_with_words(random_range(2, 32)), 0);
    spill(50 + round, codec::tile_smooth(), 0);
    request(round % 4, 40 + round);
    request((round + 1) % 4, 50 + round);
    #(fall + core_low + 0.001 * random_range(0, 2 * int'(core_period * 1000.0)) - $realtime);
    pin_spill_edges.delete();
    pin_request_edges.delete();
    core_rst_n = 1;
    shadow_reset();
    wait_idle(3000, "resetports after a release");
    if (pin_spill_edges.size() == 0 || pin_request_edges.size() == 0) begin
      fail("resetports: no spill beat or no request was taken after a rise");
    end else begin
      note($sformatf("resetports: after a rise (edge 1 samples it high), first spill beat taken at edge %0d and first request at edge %0d",
                     pin_spill_edges[0] - port_rise_edge + 1, pin_request_edges[0] - port_rise_edge + 1));
    end
    check_counters("resetports after a release", 1);
  end

  // Fall. A write response and the beats of a read are first offered at edge k of the reset (edge 1 is
  // the first that samples core_rst_n low), and the NoC keeps offering them for ten edges, as one that
  // synchronises the reset on its own side would.
  u_memory.reset_lag = 10;
  u_memory.b_delay_max = 0;
  for (int k = -3; k <= 6; k++) begin
    int          tile_index;
    int          read_index;
    int          request_number;
    int          writes_before;
    int          b_before;
    logic [31:0] marker;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] info;
    realtime     fall;
    string       outcome;
    tile_index = 300 + k;
    read_index = 400 + k;
    written = u_scoreboard.entry_word(0, 5, 0);
    marker = random32();
    if (marker == written) begin
      marker = ~marker;
    end
    configure(LIMIT_LARGE, LIMIT_LARGE);

    // the spill context's entry is marked, and the reload context gets a raw entry to read
    csr_write(REG_TABLE_ADDR, 32'(tile_index));
    csr_write(REG_TABLE_DATA, marker);
    csr_write(REG_TABLE_CMD, 2);
    csr_write(REG_TABLE_ADDR, 32'h0001_0000 | 32'(read_index));
    csr_write(REG_TABLE_DATA, 32'h8000_0000 | (32'd31 << 26));
    csr_write(REG_TABLE_CMD, 2);

    // a 5-word block written with its response held, and a read with its beats held
    u_memory.b_hold = 1;
    u_memory.r_hold = 1;
    writes_before = u_memory.writes_done;
    request_number = u_scoreboard.requests.size();
    spill(tile_index, codec::tile_with_words(5), 0);
    request((k + 3) % 4, read_index);
    while (u_memory.writes_done == writes_before || u_scoreboard.requests.size() <= request_number ||
           !u_scoreboard.requests[request_number].ar_seen) begin
      @(posedge core_clk);
    end
    // blocks of other tiles are written through the fall, their responses held with the first
    for (int t = 0; t < 4; t++) begin
      spill(700 + 8 * (k + 3) + t, codec::tile_with_words(random_range(16, 32)), 0);
      cycles(12);
    end

    // spill beats and requests wait at the pins through the fall as well
    for (int t = 0; t < 4; t++) begin
      spill(600 + t, codec::tile_smooth(), 0);
      request(t, 600 + t);
    end
    cycles(4);

    b_before = pin_b_taken;
    pin_b_first = 0;
    pin_r_first = 0;
    pin_b_edges.delete();
    pin_r_edges.delete();
    pin_spill_edges.delete();
    pin_request_edges.delete();
    pin_aw_edges.delete();
    pin_w_edges.delete();
    // the responses are let go first for k up to 2, and the reset falls first beyond that
    @(posedge core_clk);
    if (k <= 2) begin
      #0.1;
      u_memory.b_hold = 0;
      u_memory.r_hold = 0;
      cycles(2 - k);
      #0.3;
      core_rst_n = 0;
      fall = $realtime;
    end else begin
      #0.1;
      core_rst_n = 0;
      fall = $realtime;
      cycles(k - 2);
      #0.3;
      u_memory.b_hold = 0;
      u_memory.r_hold = 0;
    end
    #(fall + core_low - $realtime);
    core_rst_n = 1;
    shadow_reset();
    cycles(12);

    csr_write(REG_TABLE_ADDR, 32'(tile_index));
    csr_write(REG_TABLE_CMD, 1);
    csr_read(REG_TABLE_DATA, data);
    csr_read(REG_TABLE_INFO, info);
    outcome = "neither";
    if (data == marker) begin
      outcome = "kept";
    end else if (data == written) begin
      outcome = "updated";
    end
    note($sformatf("resetports: B and R offered from edge %0d and %0d of the reset, B taken at edges%s, R taken at edges%s, entry %s",
                   pin_b_first - port_fall_edge + 1, pin_r_first - port_fall_edge + 1,
                   reset_edges(pin_b_edges), reset_edges(pin_r_edges), outcome));
    note($sformatf("resetports: spill beats taken at edges%s, requests at%s, AW at%s, W at%s",
                   reset_edges(pin_spill_edges), reset_edges(pin_request_edges), reset_edges(pin_aw_edges),
                   reset_edges(pin_w_edges)));
    if (pin_b_first - port_fall_edge + 1 != k || pin_r_first - port_fall_edge + 1 != k) begin
      fail($sformatf("resetports: the response and the read beats were first offered at edges %0d and %0d of the reset, not %0d",
                     pin_b_first - port_fall_edge + 1, pin_r_first - port_fall_edge + 1, k));
    end
    if (info[8] || info[10]) begin
      fail($sformatf("resetports: entry %0d after the reset has TABLE_INFO %h, where a clean entry without its valid bit was due",
                     tile_index, info));
    end
    if (pin_b_taken == b_before && data != marker) begin
      fail($sformatf("resetports: entry %0d reads %h after a reset, where the marker %h stood and the pins took no write response",
                     tile_index, data, marker));
    end else if (data != marker && data != written) begin
      fail($sformatf("resetports: entry %0d reads %h after a reset, neither the marker %h nor the block's entry %h",
                     tile_index, data, marker, written));
    end
    wait_idle(3000, "resetports after a fall");
    check_counters("resetports after a fall", 1);
  end
  u_memory.reset_lag = 0;
  u_memory.b_delay_max = 4;

  // the codec still works
  configure(LIMIT_LARGE, LIMIT_LARGE);
  start_traffic(8, 1, 0);
  wait_spill_done();
  start_traffic(8, 0, 1);
  wait_idle(6000, "resetports final traffic");
  check_counters("resetports final", 0);
endtask

// The NoC model and the stream drivers as a run starts them, for a test that follows another in the same run.
task automatic default_settings();
  u_memory.read_latency = 16;
  u_memory.awready_percent = 100;
  u_memory.wready_percent = 100;
  u_memory.arready_percent = 100;
  u_memory.rvalid_percent = 100;
  u_memory.b_delay_max = 4;
  u_memory.b_delays.delete();
  u_memory.r_interleave = 0;
  u_memory.r_reorder = 1;
  u_memory.b_hold = 0;
  u_memory.r_hold = 0;
  u_memory.reset_lag = 0;
  u_memory.id_errors.delete();
  u_memory.clear_error_ranges();
  u_reload.ready_percent = 100;
  u_reload.low_run_max = 0;
  u_spill.gap_percent = 0;
  u_request.gap_percent = 0;
  u_request.hold = 0;
endtask

// RELOAD RATE
// One layer of 4:1 tiles, then 512 requests that go to the slices in turn, each slice's slots in turn, with
// the NoC's read data back a fixed number of cycles after each read address. The rate is taken between the
// eighth and the seventh eighth of the returned tiles. Latencies and orders come from plusargs, so that a
// longer sweep can run outside the sign-off runs: whole bursts in random ID order (whole), beats of random IDs
// interleaved (beats), or whole bursts in the order of their read addresses (ordered).

// Four slices at one tile in 32 cycles give 8.0, and the 0.05 allows for the edges of the window.
localparam real RATE_LIMIT = 8.05;

function automatic void split_list(input string text, output string items [$]);
  int start;
  items.delete();
  start = 0;
  for (int i = 0; i <= text.len(); i++) begin
    if (i == text.len() || text[i] == ",") begin
      if (i > start) begin
        items.push_back(text.substr(start, i - 1));
      end
      start = i + 1;
    end
  end
endfunction

task automatic test_reloadrate();
  localparam int LAYER_TILES = 128;
  localparam int REQUESTS = 512;
  string latency_text;
  string order_text;
  string latencies [$];
  string orders [$];
  latency_text = "1";
  order_text = "whole";
  if ($value$plusargs("rate_latencies=%s", latency_text)) begin
  end
  if ($value$plusargs("rate_orders=%s", order_text)) begin
  end
  split_list(latency_text, latencies);
  split_list(order_text, orders);
  default_settings();
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  for (int i = 0; i < LAYER_TILES; i++) begin
    spill(i, codec::tile_smooth(), i == LAYER_TILES - 1);
  end
  wait_idle(8 * LAYER_TILES + 4000, "reloadrate spill");

  foreach (orders[k]) begin
    foreach (latencies[j]) begin
      int latency;
      int first;
      int from;
      int to;
      real rate;
      latency = latencies[j].atoi();
      case (orders[k])
        "whole": begin
          u_memory.r_interleave = 0;
          u_memory.r_reorder = 1;
        end
        "beats": begin
          u_memory.r_interleave = 1;
          u_memory.r_reorder = 1;
        end
        "ordered": begin
          u_memory.r_interleave = 0;
          u_memory.r_reorder = 0;
        end
        default: begin
          fail($sformatf("reloadrate: unknown read order %s", orders[k]));
          return;
        end
      endcase
      u_memory.read_latency = latency;
      first = u_scoreboard.reload_done_cycles.size();
      for (int i = 0; i < REQUESTS; i++) begin
        u_request.push(8 * (i % 4) + (i / 4) % 8, i % LAYER_TILES);
      end
      wait_idle(40 * REQUESTS + 4000, "reloadrate");
      if (u_scoreboard.reload_done_cycles.size() != first + REQUESTS) begin
        fail($sformatf("reloadrate: %0d tiles returned for %0d requests", u_scoreboard.reload_done_cycles.size() - first,
                       REQUESTS));
        return;
      end
      from = first + REQUESTS / 8;
      to = first + REQUESTS - REQUESTS / 8;
      rate = real'(u_scoreboard.reload_done_cycles[to] - u_scoreboard.reload_done_cycles[from]) / real'(to - from);
      note($sformatf("reloadrate: read latency %0d, %s: %0.2f cycles a tile", latency,
                     (orders[k] == "whole") ? "whole bursts in random order" :
                     (orders[k] == "beats") ? "beats of random IDs interleaved" : "bursts in address order", rate));
      if (rate > RATE_LIMIT) begin
        fail($sformatf("reloadrate: %0.2f cycles a tile at a read latency of %0d (%s), above %0.1f", rate, latency,
                       orders[k], RATE_LIMIT));
      end
    end
  end
  check_counters("reloadrate", 0);
endtask

// STATUS AT THE SWAP
// With one tile a layer, e layer-end beats accepted and s swaps done, STATUS reads {e > s, s % 2}, and the swap
// of layer e needs the e-th write response. A read may return the value of any instant between the rise of
// csr_req and that of csr_ack. Counts start at the given history positions.
function automatic bit status_possible(logic [31:0] value, realtime from_time, realtime to_time, int first_end,
                                       int first_response);
  realtime points [$];
  if (value[31:2] != 0) begin
    return 0;
  end
  points.push_back(from_time);
  for (int i = first_end; i < u_scoreboard.layer_end_times.size(); i++) begin
    if (u_scoreboard.layer_end_times[i] >= from_time && u_scoreboard.layer_end_times[i] <= to_time) begin
      points.push_back(u_scoreboard.layer_end_times[i]);
    end
  end
  for (int i = first_response; i < u_scoreboard.response_times.size(); i++) begin
    if (u_scoreboard.response_times[i] >= from_time && u_scoreboard.response_times[i] <= to_time) begin
      points.push_back(u_scoreboard.response_times[i]);
    end
  end
  foreach (points[p]) begin
    int ends;
    int responses;
    ends = 0;
    responses = 0;
    for (int i = first_end; i < u_scoreboard.layer_end_times.size(); i++) begin
      if (u_scoreboard.layer_end_times[i] < points[p] || (p > 0 && u_scoreboard.layer_end_times[i] == points[p])) begin
        ends++;
      end
    end
    for (int i = first_response; i < u_scoreboard.response_times.size(); i++) begin
      if (u_scoreboard.response_times[i] < points[p] || (p > 0 && u_scoreboard.response_times[i] == points[p])) begin
        responses++;
      end
    end
    if (value[1] && ends >= 1 && int'(value[0]) == (ends - 1) % 2) begin
      return 1;
    end
    if (!value[1] && responses >= ends && int'(value[0]) == ends % 2) begin
      return 1;
    end
  end
  return 0;
endfunction

// Each layer is one 1-word tile. Its write response is held until a STATUS read has started, and is then let go
// at a point that moves by one core_clk cycle from layer to layer, from before the rise of csr_req to its
// acknowledge, so that one read of each pass samples STATUS in the cycle of the swap.
task automatic test_statusswap();
  localparam int EARLY = 12;
  csr_result_t result;
  int first_end;
  int first_response;
  int access_cycles;
  int passes;
  int pending_reads;
  int swapped_reads;
  int writes_start;
  int layers;
  passes = 1;
  if ($value$plusargs("status_passes=%d", passes)) begin
  end
  default_settings();
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  u_memory.b_delay_max = 0;
  first_end = u_scoreboard.layer_end_times.size();
  first_response = u_scoreboard.response_times.size();
  pending_reads = 0;
  swapped_reads = 0;

  // length of a quiet read
  u_csr.start(0, REG_STATUS, 0);
  u_csr.wait_result(result);
  access_cycles = int'((result.ack_time - result.request_time) / core_period) + 1;
  note($sformatf("statusswap: a STATUS read takes %0d cycles of core_clk from csr_req to csr_ack", access_cycles));

  u_memory.b_hold = 1;
  writes_start = u_memory.writes_done;
  spill(random_below(TILES), tile_t'(0), 1);
  layers = 1;
  for (int pass = 0; pass < passes; pass++) begin
    for (int offset = -EARLY; offset <= access_cycles; offset++) begin
      realtime reg_edge;
      realtime start_time;
      realtime let_go_time;
      real position;
      int ends;
      while (u_memory.writes_done - writes_start < layers) begin
        @(posedge core_clk);
      end
      ends = u_scoreboard.layer_end_times.size() - first_end;

      // csr_req rises at the third reg_clk edge from here, which must fall in the middle of a core_clk cycle,
      // so that the read and the response see the same cycle boundaries at every offset
      do begin
        @(posedge reg_clk);
        reg_edge = $realtime;
        position = (reg_edge + 3.0 * reg_period - u_checker.core_edge_time) / core_period;
        position -= $floor(position);
      end while (position < 0.2 || position > 0.7);
      start_time = reg_edge + 2.0 * reg_period + 0.1;
      let_go_time = reg_edge + 3.0 * reg_period + offset * core_period + 0.05;
      fork
        begin
          #(start_time - $realtime);
          u_csr.start(0, REG_STATUS, 0);
        end
        begin
          #(let_go_time - $realtime);
          u_memory.b_hold = 0;
        end
      join

      // the next layer's tile waits at the port while the read goes on
      while (u_scoreboard.response_times.size() - first_response < ends) begin
        @(posedge core_clk);
      end
      u_memory.b_hold = 1;
      if (pass < passes - 1 || offset < access_cycles) begin
        spill(random_below(TILES), tile_t'(0), 1);
        layers++;
      end
      u_csr.wait_result(result);
      if (!status_possible(result.read_data, result.request_time, result.ack_time, first_end, first_response)) begin
        fail($sformatf("statusswap: STATUS reads %h with the write response let go %0d cycles after csr_req rose, which it never held during the read (%0d layer ends, %0d write responses)",
                       result.read_data, offset, u_scoreboard.layer_end_times.size() - first_end,
                       u_scoreboard.response_times.size() - first_response));
      end
      if (result.read_data[0] == 1'(ends)) begin
        swapped_reads++;
      end else begin
        pending_reads++;
      end
    end
  end
  u_memory.b_hold = 0;
  wait_idle(2000, "statusswap");
  note($sformatf("statusswap: %0d reads before the swap, %0d after it", pending_reads, swapped_reads));
  if (pending_reads == 0 || swapped_reads == 0) begin
    fail("statusswap: the reads did not span the swap");
  end
  csr_check(REG_STATUS, "statusswap STATUS at the end");
  check_counters("statusswap", 0);
endtask

// Layers of one 1-word tile each, whose write responses come 20 to 79 cycles after their last W beat, with STATUS
// read back to back until the codec is quiet. Every read must return a value that STATUS held during it.
task automatic test_statuslayers();
  localparam int LAYERS = 160;
  csr_result_t result;
  int first_end;
  int first_response;
  int reads;
  bit quiet;
  default_settings();
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  first_end = u_scoreboard.layer_end_times.size();
  first_response = u_scoreboard.response_times.size();
  u_memory.b_delays.delete();
  for (int layer = 0; layer < LAYERS; layer++) begin
    u_memory.b_delays.push_back(20 + layer % 60);
    spill(layer, tile_t'(0), 1);
  end
  reads = 0;
  quiet = 0;
  fork
    begin
      while (!quiet) begin
        u_csr.start(0, REG_STATUS, 0);
        u_csr.wait_result(result);
        reads++;
        if (!status_possible(result.read_data, result.request_time, result.ack_time, first_end, first_response)) begin
          fail($sformatf("statuslayers: STATUS reads %h, which it never held during the read (%0d layer ends, %0d write responses)",
                         result.read_data, u_scoreboard.layer_end_times.size() - first_end,
                         u_scoreboard.response_times.size() - first_response));
        end
      end
    end
    begin
      wait_spill_done();
      wait_idle(200 * LAYERS, "statuslayers");
      quiet = 1;
    end
  join
  note($sformatf("statuslayers: %0d STATUS reads over %0d layer changes", reads, LAYERS));
  csr_check(REG_STATUS, "statuslayers STATUS at the end");
  check_counters("statuslayers", 0);
endtask

// PAGE-CROSSING ENTRIES
// Entries written through the register port into the reload context. Those whose block would run 1 to 31 units
// past the end of its 4 KiB page are not read and return as error tiles. Those that end exactly at a page end, or
// inside it, are read. Two entries carry a check-bit error whose correction decides which kind they are.
task automatic test_pagecross();
  localparam logic [39:0] BASE = 40'h20_0000_0000;
  int tiles [$];
  bit crossing [$];
  int reads_before;
  int errors_before;
  int crossings_before;
  int reads_due;
  int errors_due;
  default_settings();
  start_run(LIMIT_LARGE, LIMIT_LARGE);
  u_memory.read_latency = 16;
  csr_write(REG_BASE1_LO, {BASE[31:12], 12'h000});
  csr_write(REG_BASE1_HI, {24'h0, BASE[39:32]});

  // context 1 is the reload context after reset; the first entry is offset 1399, 16 words, 7 units past its page
  table_write(1, 50, 32'h3C00_0577);
  tiles.push_back(50);
  crossing.push_back(1);
  for (int past = 1; past <= 31; past++) begin
    int words;
    int offset;
    bit raw;
    words = (past % 8 == 0) ? 32 : random_range(past + 1, 32);
    raw = past % 8 == 0 || (words == 32 && chance(50));
    offset = 128 * random_range(0, (1 << 19) - 1) + 128 + past - words;
    table_write(1, 100 + past, {raw, 5'(words - 1), 26'(offset)});
    tiles.push_back(100 + past);
    crossing.push_back(1);
  end

  // blocks that end at a page end or inside a page, whose tiles must come back whole
  for (int k = 0; k < 10; k++) begin
    tile_t tile;
    tile_t block;
    int words;
    int offset;
    bit raw;
    words = (k == 0) ? 32 : (k == 1) ? 1 : random_range(1, 31);
    tile = (words == 32) ? codec::tile_random() : codec::tile_with_words(words);
    codec::encode_tile(tile, block, words, raw);
    offset = 128 * random_range(0, (1 << 19) - 1) + 128 - words - ((k < 6) ? 0 : random_range(1, 128 - words));
    write_block(longint'(BASE) + 32 * longint'(offset), block, words);
    table_write(1, 200 + k, {raw, 5'(words - 1), 26'(offset)});
    tiles.push_back(200 + k);
    crossing.push_back(0);
  end

  // Single-bit errors. Tile 300 is stored at offset 117 of its page and corrected to 116, where its 12 words end
  // at the page end. Tile 301 is stored at 112 and corrected to 120, past the end.
  begin
    tile_t tile;
    tile_t block;
    int words;
    int offset;
    bit raw;
    tile = codec::tile_with_words(12);
    codec::encode_tile(tile, block, words, raw);
    offset = 128 * 77 + 128 - words;
    if (words != 12) begin
      fail($sformatf("pagecross: a 12-word tile codes to %0d words", words));
    end
    write_block(longint'(BASE) + 32 * longint'(offset), block, words);
    csr_write(REG_INJECT_LO, 32'h0000_0001);
    table_write(1, 300, {raw, 5'(words - 1), 26'(offset)});
    tiles.push_back(300);
    crossing.push_back(0);
    csr_write(REG_INJECT_LO, 32'h0000_0008);
    table_write(1, 301, {1'b0, 5'd11, 26'(128 * 91 + 120)});
    tiles.push_back(301);
    crossing.push_back(1);
    csr_write(REG_INJECT_LO, 0);
  end

  reads_before = u_memory.reads_done;
  errors_before = u_scoreboard.checked_errors;
  crossings_before = u_scoreboard.page_crossings;
  reads_due = 0;
  errors_due = 0;
  foreach (tiles[i]) begin
    request(random_below(4), tiles[i]);
    reads_due += crossing[i] ? 0 : 1;
    errors_due += crossing[i] ? 1 : 0;
  end
  wait_idle(20000, "pagecross");
  if (u_memory.reads_done - reads_before != reads_due || u_scoreboard.checked_errors - errors_before != errors_due ||
      u_scoreboard.page_crossings - crossings_before != errors_due) begin
    fail($sformatf("pagecross: %0d reads, %0d error tiles and %0d lookups past a page end, where %0d, %0d and %0d were due",
                   u_memory.reads_done - reads_before, u_scoreboard.checked_errors - errors_before,
                   u_scoreboard.page_crossings - crossings_before, reads_due, errors_due, errors_due));
  end
  note($sformatf("pagecross: %0d entries past a page end returned as errors, %0d read", errors_due, reads_due));
  check_counters("pagecross", 0);
endtask
