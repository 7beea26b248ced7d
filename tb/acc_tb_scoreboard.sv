`timescale 1ns/1ps
module acc_tb_scoreboard
  import acc_tb_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          npu_spill_valid,
  input  logic          npu_spill_ready,
  input  logic [1023:0] npu_spill_data,
  input  logic [10:0]   npu_spill_tile,
  input  logic [2:0]    npu_spill_beat,
  input  logic          npu_spill_layer_end,

  input  logic          npu_req_valid,
  input  logic          npu_req_ready,
  input  logic [4:0]    npu_req_slot,
  input  logic [10:0]   npu_req_tile,

  input  logic          npu_reload_valid,
  input  logic          npu_reload_ready,
  input  logic [1023:0] npu_reload_data,
  input  logic [4:0]    npu_reload_slot,
  input  logic [2:0]    npu_reload_beat,
  input  logic          npu_reload_error,

  input  logic [1:0]    axi_awid,
  input  logic [39:0]   axi_awaddr,
  input  logic [7:0]    axi_awlen,
  input  logic          axi_awvalid,
  input  logic          axi_awready,
  input  logic [255:0]  axi_wdata,
  input  logic          axi_wlast,
  input  logic          axi_wvalid,
  input  logic          axi_wready,
  input  logic [1:0]    axi_bid,
  input  logic [1:0]    axi_bresp,
  input  logic          axi_bvalid,
  input  logic          axi_bready,
  input  logic [1:0]    axi_arid,
  input  logic [39:0]   axi_araddr,
  input  logic [7:0]    axi_arlen,
  input  logic          axi_arvalid,
  input  logic          axi_arready,
  input  logic [1:0]    axi_rid,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  input  logic          axi_rvalid,
  input  logic          axi_rready
);

  // TILES IN DISPATCH ORDER
  localparam int PLACE_PENDING = 0;
  localparam int PLACE_WRITTEN = 1;
  localparam int PLACE_DROPPED = 2;
  localparam int PLACE_ABORTED = 3;

  typedef struct {
    int               tile;
    int               layer;
    bit               complete;
    bit               aborted;
    tile_t            data;
    tile_t            block;
    int               words;
    bit               raw;
    int               place;
    longint unsigned  address;
    int               offset;
    int               awid;
    bit               aw_seen;
    bit               b_seen;
    logic [1:0]       response;
    longint unsigned  start_cycle;
  } dispatch_t;

  dispatch_t dispatched [$];

  // SIZE TABLE
  // One table a layer, keyed by (layer + 1) * 2048 + tile; layer -1 is the reload context
  // after reset. A missing key is an entry with its valid bit clear.
  typedef struct {
    bit          valid;
    logic [38:0] stored;
    int          dispatch;               // the tile that wrote it, or -1
  } entry_t;

  entry_t           table_entries [int];
  logic [38:0]      sram_words [int];    // what each SRAM holds, keyed by context * 2048 + tile; kept over resets

  // REQUESTS
  typedef struct {
    int               slot;
    int               tile;
    int               layer;
    longint unsigned  accept_cycle;
    bit               evaluated;
    bit               lookup_error;
    bit               expect_ar;
    longint unsigned  ar_address;
    int               words;
    bit               raw;
    int               dispatch;
    bit               ar_seen;
    int               ar_latency;
    int               r_count;
    tile_t            r_words;
    bit               r_error;
    int               out_count;
    tile_t            out_data;
    logic [7:0]       out_error;
    bit               out_done;
    bit               checked;
    bit               waits_for_slot;
    longint unsigned  out_cycle;
    longint unsigned  read_done_cycle;
  } request_t;

  request_t requests [$];
  int slice_requests [4][$];             // request numbers of each slice in acceptance order
  int ar_cursor [4];
  int out_cursor [4];
  int r_waiting [4][$];
  int slot_users [SLOTS];                // requests accepted into the slot and not yet returned

  // MODEL STATE
  longint unsigned cycle = 0;
  int  layer = 0;
  bit  tile_open = 0;
  int  open_tile = 0;
  int  open_dispatch = 0;
  int  next_beat = 0;
  int  allocate_cursor = 0;
  int  retire_cursor = 0;
  int  expected_writes [$];
  int  aw_cursor = 0;
  int  w_cursor = 0;
  int  w_beat = 0;
  int  b_waiting [4][$];
  int  pointer [2];
  int  pointer_layer [2];
  int  writes_open [int];                // write bursts without a response, by layer
  int  reads_open [int];                 // read bursts without their last beat, by layer
  int  requests_base = 0;                // first request since the last reset

  logic [39:0] base [2];
  logic [25:0] limit [2];
  logic [31:0] inject_low = 0;
  logic [6:0]  inject_high = 0;
  longint unsigned expected_count [COUNTERS];

  // FIGURES AND COVERAGE
  int  ar_latency_max = 0;
  longint unsigned ar_pending_since = 0;
  bit  ar_pending = 0;
  longint unsigned reload_done_cycles [$];
  longint unsigned layer_end_cycles [$];
  realtime layer_end_times [$];          // acceptance of each layer-end beat since the start
  realtime response_times [$];           // each write response taken since the start
  int  boundary_requests = 0;            // requests accepted in the cycle of a layer-end beat
  int  after_boundary_requests = 0;      // requests accepted in the cycle after one
  longint unsigned last_layer_end_cycle = 0;
  bit  verbose = 0;                      // +verbose lists every tile checked
  int  checked_tiles = 0;
  int  boundary_moves = 0;               // blocks moved up to a 4 KiB boundary
  int  slot_waits = 0;                   // requests accepted for a busy slot
  int  checked_errors = 0;
  int  page_crossings = 0;               // lookups of entries that end past their 4 KiB page
  int  round_trips = 0;
  int  dispatch_base = 0;

  // HELPERS
  function automatic int context_of_layer(int table_layer);
    return ((table_layer % 2) + 2) % 2;
  endfunction

  function automatic int table_key(int table_layer, int tile);
    return (table_layer + 1) * TILES + tile;
  endfunction

  function automatic logic [31:0] entry_word(int offset, int words, bit raw);
    return {raw, 5'(words - 1), 26'(offset)};
  endfunction

  function automatic void count(int index);
    expected_count[index]++;
  endfunction

  function automatic void reset_model();
    tile_open = 0;
    layer = 0;
    dispatch_base = dispatched.size();
    allocate_cursor = dispatched.size();
    retire_cursor = dispatched.size();
    expected_writes.delete();
    aw_cursor = 0;
    w_cursor = 0;
    w_beat = 0;
    table_entries.delete();
    writes_open.delete();
    reads_open.delete();
    for (int c = 0; c < 2; c++) begin
      pointer[c] = 0;
      pointer_layer[c] = -1;
      base[c] = 0;
      limit[c] = 0;
    end
    inject_low = 0;
    inject_high = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      expected_count[i] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      slice_requests[s].delete();
      ar_cursor[s] = 0;
      out_cursor[s] = 0;
      r_waiting[s].delete();
      b_waiting[s].delete();
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_users[s] = 0;
    end
    requests_base = requests.size();
    ar_pending = 0;
  endfunction

  initial begin
    reset_model();
    if ($test$plusargs("verbose")) begin
      verbose = 1;
    end
  end

  // SETTINGS FROM THE SEQUENCE
  function automatic void set_base(int ctx, logic [39:0] address);
    base[ctx] = {address[39:12], 12'h000};
  endfunction

  function automatic void set_limit(int ctx, logic [25:0] units);
    limit[ctx] = units;
  endfunction

  function automatic void set_inject(logic [31:0] low, logic [6:0] high);
    inject_low = low;
    inject_high = high;
  endfunction

  function automatic void clear_count(int index);
    expected_count[index] = 0;
  endfunction

  // STATE QUERIES
  function automatic bit spill_idle();
    return !tile_open && retire_cursor == dispatched.size() && aw_cursor == expected_writes.size() &&
           w_cursor == expected_writes.size();
  endfunction

  function automatic bit reload_idle();
    for (int s = 0; s < 4; s++) begin
      if (out_cursor[s] != slice_requests[s].size() || r_waiting[s].size() != 0) begin
        return 0;
      end
    end
    for (int i = requests_base; i < requests.size(); i++) begin
      if (!requests[i].checked) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string pending_text();
    int open_requests;
    open_requests = 0;
    for (int s = 0; s < 4; s++) begin
      open_requests += slice_requests[s].size() - out_cursor[s];
    end
    return $sformatf("tile open %0d, tiles not retired %0d, writes without AW %0d, writes without data %0d, requests not returned %0d",
                     tile_open, dispatched.size() - retire_cursor, expected_writes.size() - aw_cursor,
                     expected_writes.size() - w_cursor, open_requests);
  endfunction

  function automatic int current_context_layer(int ctx);
    return (context_of_layer(layer) == ctx) ? layer : layer - 1;
  endfunction

  // a table write through TABLE_CMD 2 at this moment
  function automatic void register_table_write(int ctx, int tile, logic [31:0] data);
    entry_t entry;
    entry.valid = 1;
    entry.stored = codec::secded_encode(data) ^ {inject_high, inject_low};
    entry.dispatch = -1;
    table_entries[table_key(current_context_layer(ctx), tile)] = entry;
    sram_words[ctx * TILES + tile] = entry.stored;
  endfunction

  function automatic void register_table_clear(int ctx, int tile);
    int key;
    key = table_key(current_context_layer(ctx), tile);
    if (table_entries.exists(key)) begin
      table_entries[key].valid = 0;
    end
  endfunction

  // what TABLE_CMD 1 must return; known is clear when the SRAM word was never written
  function automatic void register_table_read(input int ctx, input int tile, output bit known,
                                              output logic [31:0] data, output logic [31:0] info,
                                              output bit valid);
    int key;
    int status;
    logic [38:0] stored;
    key = table_key(current_context_layer(ctx), tile);
    valid = table_entries.exists(key) && table_entries[key].valid;
    known = sram_words.exists(ctx * TILES + tile);
    data = 0;
    info = 0;
    if (known) begin
      stored = sram_words[ctx * TILES + tile];
      status = codec::secded_decode(stored, data);
      info = {21'h0, status == SECDED_UNCORRECTABLE, status == SECDED_CORRECTED, valid, 1'b0, stored[38:32]};
    end
  endfunction

  function automatic void force_table_entry(int ctx, int tile, bit valid, logic [38:0] stored,
                                            int dispatch);
    entry_t entry;
    entry.valid = valid;
    entry.stored = stored;
    entry.dispatch = dispatch;
    table_entries[table_key(current_context_layer(ctx), tile)] = entry;
    sram_words[ctx * TILES + tile] = stored;
  endfunction

  function automatic int last_dispatch_of(int tile);
    for (int i = dispatched.size() - 1; i >= dispatch_base; i--) begin
      if (dispatched[i].tile == tile) begin
        return i;
      end
    end
    return -1;
  endfunction

  // ALLOCATION AND TABLE UPDATES
  function automatic void retire();
    while (retire_cursor < allocate_cursor) begin
      dispatch_t item;
      int key;
      int ctx;
      item = dispatched[retire_cursor];
      if (item.place == PLACE_WRITTEN && !item.b_seen) begin
        break;
      end
      key = table_key(item.layer, item.tile);
      ctx = context_of_layer(item.layer);
      if (item.place == PLACE_WRITTEN && item.response == RESP_OKAY) begin
        entry_t entry;
        entry.valid = 1;
        entry.stored = codec::secded_encode(entry_word(item.offset, item.words, item.raw)) ^
                       {inject_high, inject_low};
        entry.dispatch = retire_cursor;
        table_entries[key] = entry;
        sram_words[ctx * TILES + item.tile] = entry.stored;
      end else begin
        if (item.place == PLACE_WRITTEN) begin
          count(COUNT_WRITE_ERRORS);
        end
        if (table_entries.exists(key)) begin
          table_entries[key].valid = 0;
        end
      end
      retire_cursor++;
    end
  endfunction

  function automatic void allocate();
    while (allocate_cursor < dispatched.size() &&
           (dispatched[allocate_cursor].complete || dispatched[allocate_cursor].aborted)) begin
      int ctx;
      int words;
      int start;
      ctx = context_of_layer(dispatched[allocate_cursor].layer);
      if (dispatched[allocate_cursor].aborted) begin
        dispatched[allocate_cursor].place = PLACE_ABORTED;
      end else begin
        if (pointer_layer[ctx] != dispatched[allocate_cursor].layer) begin
          pointer[ctx] = 0;
          pointer_layer[ctx] = dispatched[allocate_cursor].layer;
        end
        words = dispatched[allocate_cursor].words;
        start = pointer[ctx];
        if ((start % 128) + words > 128) begin
          start = (start / 128 + 1) * 128;
        end

        // a dropped block leaves the pointer where it was, before any move to a 4 KiB boundary
        if (longint'(start) + words > longint'(limit[ctx])) begin
          dispatched[allocate_cursor].place = PLACE_DROPPED;
          count(COUNT_LIMIT_DROPS);
        end else begin
          if (start != pointer[ctx]) begin
            boundary_moves++;
          end
          dispatched[allocate_cursor].place = PLACE_WRITTEN;
          dispatched[allocate_cursor].offset = start;
          dispatched[allocate_cursor].address = longint'(base[ctx]) + 32 * longint'(start);
          pointer[ctx] = start + words;
          expected_writes.push_back(allocate_cursor);
        end
      end
      allocate_cursor++;
    end
    retire();
  endfunction

  // SPILL FRAMING
  function automatic void abort_open_tile();
    dispatched[open_dispatch].aborted = 1;
    count(COUNT_ABORTED_TILES);
    tile_open = 0;
    allocate();
  endfunction

  function automatic void spill_beat(beat_t data, int tile, int beat, bit layer_end,
                                     output bit ends_layer);
    ends_layer = 0;
    if (tile_open && !(beat == next_beat && tile == open_tile)) begin
      abort_open_tile();
    end
    if (tile_open) begin
      dispatched[open_dispatch].data[1024*beat +: 1024] = data;
      next_beat++;
      if (beat == 7) begin
        tile_t block;
        int words;
        bit raw;
        tile_open = 0;
        dispatched[open_dispatch].complete = 1;
        codec::encode_tile(dispatched[open_dispatch].data, block, words, raw);
        dispatched[open_dispatch].block = block;
        dispatched[open_dispatch].words = words;
        dispatched[open_dispatch].raw = raw;
        ends_layer = layer_end;
        allocate();
      end
    end else if (beat == 0) begin
      dispatch_t item;
      item.tile = tile;
      item.layer = layer;
      item.complete = 0;
      item.aborted = 0;
      item.data = '0;
      item.data[1023:0] = data;
      item.block = '0;
      item.words = 0;
      item.raw = 0;
      item.place = PLACE_PENDING;
      item.address = 0;
      item.offset = 0;
      item.awid = -1;
      item.aw_seen = 0;
      item.b_seen = 0;
      item.response = RESP_OKAY;
      item.start_cycle = cycle;
      dispatched.push_back(item);
      open_dispatch = dispatched.size() - 1;
      open_tile = tile;
      next_beat = 1;
      tile_open = 1;
      count(COUNT_SPILL_TILES);
    end else begin
      count(COUNT_PARTIAL_BEATS);
    end
  endfunction

  // LOOKUPS
  function automatic void evaluate(int number);
    entry_t entry;
    int table_layer;
    int key;
    int ctx;
    if (requests[number].evaluated) begin
      return;
    end
    requests[number].evaluated = 1;
    table_layer = requests[number].layer - 1;
    key = table_key(table_layer, requests[number].tile);
    ctx = context_of_layer(table_layer);
    if (table_layer >= 0) begin
      for (int i = dispatch_base; i < dispatched.size(); i++) begin
        if (dispatched[i].layer == table_layer && i >= retire_cursor) begin
          fail($sformatf("request for tile %0d of layer %0d was looked up before the table updates of layer %0d were all done",
                         requests[number].tile, requests[number].layer, table_layer));
          break;
        end
      end
    end
    requests[number].lookup_error = 1;
    requests[number].expect_ar = 0;
    requests[number].dispatch = -1;
    if (table_entries.exists(key) && table_entries[key].valid) begin
      logic [31:0] data;
      int status;
      entry = table_entries[key];
      status = codec::secded_decode(entry.stored, data);
      if (status == SECDED_UNCORRECTABLE) begin
        count(COUNT_ECC_UNCORRECTABLE);
      end else begin
        if (status == SECDED_CORRECTED) begin
          count(COUNT_ECC_CORRECTED);
        end

        // A block that would run past the end of its 4 KiB page is not read, and the tile returns as an error.
        if (int'(data[6:0]) + int'(data[30:26]) + 1 > 128) begin
          page_crossings++;
          return;
        end
        requests[number].lookup_error = 0;
        requests[number].expect_ar = 1;
        requests[number].ar_address = longint'(base[ctx]) + 32 * longint'(data[25:0]);
        requests[number].words = int'(data[30:26]) + 1;
        requests[number].raw = data[31];
        if (entry.dispatch >= 0 && entry_word(dispatched[entry.dispatch].offset,
                                              dispatched[entry.dispatch].words,
                                              dispatched[entry.dispatch].raw) == data) begin
          requests[number].dispatch = entry.dispatch;
        end
      end
    end
  endfunction

  function automatic int first_waiting();
    for (int i = requests_base; i < requests.size(); i++) begin
      if (requests[i].waits_for_slot) begin
        return i;
      end
    end
    return requests.size();
  endfunction

  // COMPARISON OF A RETURNED TILE
  function automatic void try_check(int number);
    request_t item;
    bit expect_error;
    tile_t expected;
    item = requests[number];
    if (item.checked || !item.out_done || !item.evaluated) begin
      return;
    end
    if (item.expect_ar && (!item.ar_seen || item.r_count < item.words)) begin
      return;
    end
    requests[number].checked = 1;
    checked_tiles++;
    expect_error = item.lookup_error || item.r_error;
    if (verbose) begin
      note($sformatf("slot %0d tile %0d layer %0d accepted in cycle %0d, read address after %0d, read data in %0d, returned in %0d, read %0d, lookup error %0d, read error %0d, error flag %0d",
                     item.slot, item.tile, item.layer, item.accept_cycle, item.ar_latency, item.read_done_cycle,
                     item.out_cycle, item.ar_seen,
                     item.lookup_error,
                     item.r_error, item.out_error[0]));
    end
    expected = '0;
    if (!expect_error) begin
      bit malformed;
      codec::decode_block(item.r_words, item.words, item.raw, expected, malformed);
      expect_error = malformed;
    end
    if (item.out_error != {8{expect_error}}) begin
      fail($sformatf("slot %0d tile %0d (layer %0d): error flags %b where %0d was due (lookup error %0d, read error %0d)",
                     item.slot, item.tile, item.layer, item.out_error, expect_error,
                     item.lookup_error, item.r_error));
      return;
    end
    if (expect_error) begin
      checked_errors++;
      return;
    end
    if (item.out_data != expected) begin
      for (int row = 0; row < 32; row++) begin
        if (item.out_data[256*row +: 256] != expected[256*row +: 256]) begin
          fail($sformatf("slot %0d tile %0d (layer %0d): row %0d is %h where %h was due",
                         item.slot, item.tile, item.layer, row, item.out_data[256*row +: 256],
                         expected[256*row +: 256]));
          break;
        end
      end
      return;
    end
    if (item.dispatch >= 0) begin
      dispatch_t source;
      source = dispatched[item.dispatch];
      for (int word = 0; word < item.words; word++) begin
        if (item.r_words[256*word +: 256] != source.block[256*word +: 256]) begin
          fail($sformatf("tile %0d: read word %0d at %h differs from the block written", item.tile,
                         word, item.ar_address + 32 * word));
          return;
        end
      end
      if (item.out_data != source.data) begin
        fail($sformatf("tile %0d (layer %0d): reloaded data differs from the data spilled", item.tile,
                       item.layer));
        return;
      end
      round_trips++;
    end
  endfunction

  // PORT EVENTS
  function automatic void on_request(int slot, int tile);
    request_t item;
    item.slot = slot;
    item.tile = tile;
    item.layer = layer;
    item.accept_cycle = cycle;
    item.evaluated = 0;
    item.lookup_error = 0;
    item.expect_ar = 0;
    item.ar_address = 0;
    item.words = 0;
    item.raw = 0;
    item.dispatch = -1;
    item.ar_seen = 0;
    item.ar_latency = 0;
    item.r_count = 0;
    item.r_words = '0;
    item.r_error = 0;
    item.out_count = 0;
    item.out_data = '0;
    item.out_error = 0;
    item.out_done = 0;
    item.checked = 0;
    item.waits_for_slot = slot_users[slot] > 0;
    if (item.waits_for_slot) begin
      slot_waits++;
    end
    requests.push_back(item);
    slice_requests[slot / 8].push_back(requests.size() - 1);
    slot_users[slot]++;
    if (layer_end_cycles.size() > 0 && cycle == last_layer_end_cycle + 1) begin
      after_boundary_requests++;
    end
  endfunction

  function automatic void on_reload_beat(int slot, int beat, beat_t data, bit error);
    int slice;
    int number;
    slice = slot / 8;
    if (out_cursor[slice] >= slice_requests[slice].size()) begin
      fail($sformatf("reload beat for slot %0d with no request outstanding in slice %0d", slot, slice));
      return;
    end
    number = slice_requests[slice][out_cursor[slice]];
    if (beat == 0 && requests[number].slot != slot) begin
      fail($sformatf("tile for slot %0d left first, but slot %0d was requested first in slice %0d",
                     slot, requests[number].slot, slice));
    end
    if (beat == 0 && number >= first_waiting()) begin
      fail($sformatf("tile for slot %0d left while an earlier request waited for a busy slot", slot));
    end
    requests[number].out_data[1024*beat +: 1024] = data;
    requests[number].out_error[beat] = error;
    requests[number].out_count++;
    if (beat == 7) begin
      int owner;
      requests[number].out_done = 1;
      requests[number].out_cycle = cycle;
      out_cursor[slice]++;
      count(COUNT_RELOAD_TILES);
      if (error) begin
        count(COUNT_RELOAD_ERRORS);
      end
      reload_done_cycles.push_back(cycle);
      owner = requests[number].slot;
      if (slot_users[owner] > 0) begin
        slot_users[owner]--;
      end
      for (int i = number + 1; i < requests.size(); i++) begin
        if (requests[i].slot == owner && requests[i].waits_for_slot) begin
          requests[i].waits_for_slot = 0;
          break;
        end
      end
      if (!requests[number].evaluated) begin
        while (ar_cursor[slice] < slice_requests[slice].size() &&
               slice_requests[slice][ar_cursor[slice]] <= number) begin
          evaluate(slice_requests[slice][ar_cursor[slice]]);
          if (requests[slice_requests[slice][ar_cursor[slice]]].expect_ar) begin
            break;
          end
          ar_cursor[slice]++;
        end
      end
      if (requests[number].expect_ar && !requests[number].ar_seen) begin
        fail($sformatf("slot %0d tile %0d returned without the read that its valid entry calls for (error %0d)",
                       slot, requests[number].tile, error));
        requests[number].checked = 1;
        if (ar_cursor[slice] < slice_requests[slice].size() &&
            slice_requests[slice][ar_cursor[slice]] == number) begin
          ar_cursor[slice]++;
        end
      end
      try_check(number);
    end
  endfunction

  function automatic void on_read_address(int id, longint unsigned address, int length);
    int number;
    number = -1;
    while (ar_cursor[id] < slice_requests[id].size()) begin
      int candidate;
      candidate = slice_requests[id][ar_cursor[id]];
      evaluate(candidate);
      ar_cursor[id]++;
      if (requests[candidate].expect_ar) begin
        number = candidate;
        break;
      end
    end
    if (number < 0) begin
      fail($sformatf("read of %0d words at %h with ARID %0d that no request calls for", length, address, id));
      return;
    end
    if (address != requests[number].ar_address || length != requests[number].words) begin
      fail($sformatf("read for slot %0d tile %0d: %0d words at %h where %0d words at %h were due",
                     requests[number].slot, requests[number].tile, length, address,
                     requests[number].words, requests[number].ar_address));
    end
    if (number >= first_waiting()) begin
      fail($sformatf("read for slot %0d issued while an earlier request waited for a busy slot",
                     requests[number].slot));
    end
    if (reads_open.exists(requests[number].layer - 1) && reads_open[requests[number].layer - 1] > 0) begin
      fail($sformatf("read for a layer-%0d request issued before the reads of layer %0d ended",
                     requests[number].layer, requests[number].layer - 1));
    end
    requests[number].ar_seen = 1;
    if (verbose) begin
      note($sformatf("read for slot %0d accepted in cycle %0d, axi_arvalid high from cycle %0d, taken in cycle %0d",
                     requests[number].slot, requests[number].accept_cycle, ar_pending ? ar_pending_since : cycle,
                     cycle));
    end
    requests[number].ar_latency = int'((ar_pending ? ar_pending_since : cycle) -
                                       requests[number].accept_cycle);
    if (requests[number].ar_latency > ar_latency_max) begin
      ar_latency_max = requests[number].ar_latency;
    end
    r_waiting[id].push_back(number);
    if (!reads_open.exists(requests[number].layer)) begin
      reads_open[requests[number].layer] = 0;
    end
    reads_open[requests[number].layer]++;
  endfunction

  function automatic void on_read_data(int id, word_t data, logic [1:0] response);
    int number;
    if (r_waiting[id].size() == 0) begin
      fail($sformatf("read data with RID %0d and no read outstanding", id));
      return;
    end
    number = r_waiting[id][0];
    requests[number].r_words[256*requests[number].r_count +: 256] = data;
    if (response != RESP_OKAY) begin
      requests[number].r_error = 1;
    end
    requests[number].r_count++;
    if (requests[number].r_count == requests[number].words) begin
      requests[number].read_done_cycle = cycle;
      void'(r_waiting[id].pop_front());
      reads_open[requests[number].layer]--;
      try_check(number);
    end
  endfunction

  function automatic void on_write_address(int id, longint unsigned address, int length);
    int number;
    if (aw_cursor >= expected_writes.size()) begin
      fail($sformatf("write of %0d words at %h that no spilled tile calls for", length, address));
      return;
    end
    number = expected_writes[aw_cursor];
    aw_cursor++;
    if (address != dispatched[number].address || length != dispatched[number].words) begin
      fail($sformatf("write for tile %0d (layer %0d): %0d words at %h where %0d words at %h were due",
                     dispatched[number].tile, dispatched[number].layer, length, address,
                     dispatched[number].words, dispatched[number].address));
    end
    if (writes_open.exists(dispatched[number].layer - 1) && writes_open[dispatched[number].layer - 1] > 0) begin
      fail($sformatf("write for a layer-%0d tile issued before the writes of layer %0d had their responses",
                     dispatched[number].layer, dispatched[number].layer - 1));
    end
    if (reads_open.exists(dispatched[number].layer - 1) && reads_open[dispatched[number].layer - 1] > 0) begin
      fail($sformatf("write for a layer-%0d tile issued before the reads of layer %0d ended",
                     dispatched[number].layer, dispatched[number].layer - 1));
    end
    dispatched[number].aw_seen = 1;
    dispatched[number].awid = id;
    b_waiting[id].push_back(number);
    if (!writes_open.exists(dispatched[number].layer)) begin
      writes_open[dispatched[number].layer] = 0;
    end
    writes_open[dispatched[number].layer]++;
  endfunction

  function automatic void on_write_data(word_t data, bit last);
    int number;
    if (w_cursor >= expected_writes.size()) begin
      fail("write data beat that no spilled tile calls for");
      return;
    end
    number = expected_writes[w_cursor];
    if (data != dispatched[number].block[256*w_beat +: 256]) begin
      fail($sformatf("write for tile %0d (layer %0d): word %0d is %h where %h was due",
                     dispatched[number].tile, dispatched[number].layer, w_beat, data,
                     dispatched[number].block[256*w_beat +: 256]));
    end
    if (last != (w_beat == dispatched[number].words - 1)) begin
      fail($sformatf("write for tile %0d: wlast %0d on word %0d of %0d", dispatched[number].tile,
                     last, w_beat, dispatched[number].words));
    end
    w_beat++;
    if (w_beat == dispatched[number].words) begin
      w_beat = 0;
      w_cursor++;
    end
  endfunction

  function automatic void on_write_response(int id, logic [1:0] response);
    int number;
    if (b_waiting[id].size() == 0) begin
      fail($sformatf("write response with BID %0d and no write outstanding", id));
      return;
    end
    number = b_waiting[id].pop_front();
    dispatched[number].b_seen = 1;
    dispatched[number].response = response;
    writes_open[dispatched[number].layer]--;
    retire();
  endfunction

  // SAMPLING
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      reset_model();
    end else begin
      bit ends_layer;
      bit request_now;
      ends_layer = 0;
      request_now = 0;
      if (axi_arvalid && !ar_pending) begin
        ar_pending = 1;
        ar_pending_since = cycle;
      end
      if (npu_req_valid && npu_req_ready) begin
        request_now = 1;
        on_request(int'(npu_req_slot), int'(npu_req_tile));
      end
      if (npu_spill_valid && npu_spill_ready) begin
        spill_beat(npu_spill_data, int'(npu_spill_tile), int'(npu_spill_beat), npu_spill_layer_end,
                   ends_layer);
      end
      if (axi_awvalid && axi_awready) begin
        on_write_address(int'(axi_awid), longint'(axi_awaddr), int'(axi_awlen) + 1);
      end
      if (axi_wvalid && axi_wready) begin
        on_write_data(axi_wdata, axi_wlast);
      end
      if (axi_bvalid && axi_bready) begin
        response_times.push_back($realtime);
        on_write_response(int'(axi_bid), axi_bresp);
      end
      if (axi_arvalid && axi_arready) begin
        on_read_address(int'(axi_arid), longint'(axi_araddr), int'(axi_arlen) + 1);
        ar_pending = 0;
      end
      if (axi_rvalid && axi_rready) begin
        on_read_data(int'(axi_rid), axi_rdata, axi_rresp);
      end
      if (npu_reload_valid && npu_reload_ready) begin
        on_reload_beat(int'(npu_reload_slot), int'(npu_reload_beat), npu_reload_data,
                       npu_reload_error);
      end
      if (ends_layer) begin
        layer++;
        count(COUNT_LAYERS);
        layer_end_cycles.push_back(cycle);
        layer_end_times.push_back($realtime);
        last_layer_end_cycle = cycle;
        if (request_now) begin
          boundary_requests++;
        end
      end
    end
  end

endmodule
