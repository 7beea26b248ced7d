`timescale 1ns/1ps
module acc_tb_axi_memory
  import acc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [1:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [1:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // SETTINGS
  int read_latency = 16;                 // cycles from AR acceptance to the first R beat
  int awready_percent = 100;
  int wready_percent = 100;
  int arready_percent = 100;
  int rvalid_percent = 100;
  int b_delay_max = 4;                   // extra random cycles before a B response
  bit r_interleave = 0;                  // R beats of different IDs may interleave
  bit r_reorder = 1;                     // R bursts of different IDs may leave out of order
  bit b_hold = 0;                        // no B response is given while set
  bit r_hold = 0;                        // no R beat is given while set
  int reset_lag = 0;                     // edges by which the NoC's own reset follows rst_n, at most 16
  int b_delays [$];                      // cycles from a burst's last W beat to its B response, one a burst, in place of b_delay_max

  typedef struct {
    longint unsigned low;
    longint unsigned high;
    logic [1:0] response;
    bit on_write;
  } error_range_t;

  error_range_t error_ranges [$];

  function automatic void add_error_range(longint unsigned low, longint unsigned high,
                                          logic [1:0] response, bit on_write);
    error_range_t range;
    range.low = low;
    range.high = high;
    range.response = response;
    range.on_write = on_write;
    error_ranges.push_back(range);
  endfunction

  function automatic void clear_error_ranges();
    error_ranges.delete();
  endfunction

  function automatic logic [1:0] response_at(longint unsigned address, bit on_write);
    foreach (error_ranges[i]) begin
      if (error_ranges[i].on_write == on_write && address >= error_ranges[i].low &&
          address <= error_ranges[i].high) begin
        return error_ranges[i].response;
      end
    end
    return RESP_OKAY;
  endfunction

  // STORAGE
  // keyed by the 32-byte word address
  word_t memory [longint unsigned];

  function automatic word_t read_word(longint unsigned address);
    longint unsigned key;
    key = address >> 5;
    if (memory.exists(key)) begin
      return memory[key];
    end
    return {8{32'hDEADBEEF}};
  endfunction

  function automatic void write_word(longint unsigned address, word_t word);
    memory[address >> 5] = word;
  endfunction

  // TRANSACTIONS
  typedef struct {
    logic [1:0]       id;
    longint unsigned  address;
    int               length;
    longint unsigned  ready_cycle;
  } burst_t;

  typedef struct {
    logic [1:0]       response;
    longint unsigned  ready_cycle;
  } response_t;

  burst_t    write_bursts [$];
  word_t     write_data [$];
  bit        write_last [$];
  response_t b_queue [4][$];
  burst_t    r_queue [4][$];
  int        r_beat [4];
  int        r_current;
  longint unsigned cycle;
  int        writes_done;
  int        reads_done;
  bit        trace = 0;                     // +trace_axi lists every transfer
  int        id_writes [4];                 // write bursts of each ID since reset

  // Bit s of id_errors[n] fails the n-th write of ID s since reset, whatever its address.
  logic [3:0] id_errors [$];
  int        r_beats = 0;
  int        r_stalls = 0;                  // cycles with a beat offered and rready low

  function automatic bit idle();
    bit empty;
    empty = write_bursts.size() == 0 && write_data.size() == 0 && !bvalid && !rvalid;
    for (int id = 0; id < 4; id++) begin
      empty &= b_queue[id].size() == 0 && r_queue[id].size() == 0;
    end
    return empty;
  endfunction

  function automatic void check_burst(string kind, longint unsigned address, int length);
    if (address[4:0] != 0) begin
      fail($sformatf("%s address %h not aligned to 32 bytes", kind, address));
    end
    if (length > 32) begin
      fail($sformatf("%s burst of %0d beats at %h", kind, length, address));
    end
    if ((address % 4096) + 32 * length > 4096) begin
      fail($sformatf("%s burst of %0d beats at %h crosses a 4 KiB boundary", kind, length, address));
    end
  endfunction

  initial begin
    if ($test$plusargs("trace_axi")) begin
      trace = 1;
    end
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    cycle = 0;
    r_current = -1;
    writes_done = 0;
    reads_done = 0;
    for (int id = 0; id < 4; id++) begin
      r_beat[id] = 0;
      id_writes[id] = 0;
    end
  end

  // A NoC that synchronises the reset on its own side keeps offering responses for a few edges after
  // rst_n falls, and answers nothing for as many edges after it rises.
  logic [15:0] rst_history = '1;

  always @(posedge clk) begin
    rst_history <= {rst_history[14:0], rst_n};
  end

  always @(posedge clk) begin
    logic noc_rst_n;
    noc_rst_n = (reset_lag == 0) ? rst_n : rst_history[reset_lag - 1];
    cycle <= cycle + 1;
    if (!noc_rst_n) begin
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      write_bursts.delete();
      write_data.delete();
      write_last.delete();
      for (int id = 0; id < 4; id++) begin
        b_queue[id].delete();
        r_queue[id].delete();
        r_beat[id] = 0;
        id_writes[id] = 0;
      end
      r_current = -1;
    end else begin
      bit b_free;
      bit r_free;

      // AW AND W
      if (awvalid && awready) begin
        burst_t burst;
        burst.id = awid;
        burst.address = longint'(awaddr);
        burst.length = int'(awlen) + 1;
        burst.ready_cycle = 0;
        check_burst("write", burst.address, burst.length);
        write_bursts.push_back(burst);
      end
      if (wvalid && wready) begin
        write_data.push_back(wdata);
        write_last.push_back(wlast);
      end
      while (write_bursts.size() > 0 && write_data.size() >= write_bursts[0].length) begin
        burst_t burst;
        response_t response;
        burst = write_bursts.pop_front();
        response.response = RESP_OKAY;
        for (int beat = 0; beat < burst.length; beat++) begin
          word_t word;
          bit last;
          longint unsigned address;
          word = write_data.pop_front();
          last = write_last.pop_front();
          address = burst.address + 32 * beat;
          if (last != (beat == burst.length - 1)) begin
            fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst at %h", last, beat,
                           burst.length, burst.address));
          end
          if (response_at(address, 1) != RESP_OKAY) begin
            response.response = response_at(address, 1);
          end
          write_word(address, word);
        end
        if (id_writes[burst.id] < id_errors.size() && id_errors[id_writes[burst.id]][burst.id]) begin
          response.response = (id_writes[burst.id] % 3 == 0) ? RESP_EXOKAY :
                              (id_writes[burst.id] % 3 == 1) ? RESP_SLVERR : RESP_DECERR;
        end
        id_writes[burst.id]++;
        if (b_delays.size() > 0) begin
          response.ready_cycle = cycle + longint'(b_delays.pop_front());
        end else begin
          response.ready_cycle = cycle + 1 + random_below(b_delay_max + 1);
        end
        b_queue[burst.id].push_back(response);
        writes_done++;
      end
      awready <= chance(awready_percent);
      wready <= chance(wready_percent);

      // B
      b_free = !bvalid || bready;
      if (b_free) begin
        int choices [$];
        choices.delete();
        bvalid <= 0;
        for (int id = 0; id < 4; id++) begin
          if (b_queue[id].size() > 0 && b_queue[id][0].ready_cycle <= cycle && !b_hold) begin
            choices.push_back(id);
          end
        end
        if (choices.size() > 0) begin
          int id;
          response_t response;
          id = choices[random_below(choices.size())];
          response = b_queue[id].pop_front();
          bvalid <= 1;
          bid <= 2'(id);
          bresp <= response.response;
        end
      end

      // AR
      if (arvalid && arready) begin
        burst_t burst;
        if (trace) begin
          note($sformatf("AR id %0d address %h length %0d", arid, araddr, int'(arlen) + 1));
        end
        burst.id = arid;
        burst.address = longint'(araddr);
        burst.length = int'(arlen) + 1;
        burst.ready_cycle = cycle + longint'(read_latency);
        check_burst("read", burst.address, burst.length);
        r_queue[arid].push_back(burst);
      end
      arready <= chance(arready_percent);

      // R
      if (rvalid && rready) begin
        r_beats++;
        if (trace) begin
          note($sformatf("R id %0d last %0d", rid, rlast));
        end
      end
      if (rvalid && !rready) begin
        r_stalls++;
      end
      r_free = !rvalid || rready;
      if (r_free) begin
        rvalid <= 0;
        if (r_current >= 0 && r_beat[r_current] == 0) begin
          r_current = -1;
        end
        if (r_interleave) begin
          r_current = -1;
        end
        if (r_current < 0) begin
          int choices [$];
          choices.delete();
          for (int id = 0; id < 4; id++) begin
            if (r_queue[id].size() > 0 && r_queue[id][0].ready_cycle <= cycle) begin
              choices.push_back(id);
            end
          end
          if (choices.size() > 0) begin
            if (r_reorder) begin
              r_current = choices[random_below(choices.size())];
            end else begin
              longint unsigned oldest;
              oldest = r_queue[choices[0]][0].ready_cycle;
              r_current = choices[0];
              foreach (choices[i]) begin
                if (r_queue[choices[i]][0].ready_cycle < oldest) begin
                  oldest = r_queue[choices[i]][0].ready_cycle;
                  r_current = choices[i];
                end
              end
            end
          end
        end
        if (r_current >= 0 && !r_hold && chance(rvalid_percent)) begin
          burst_t burst;
          longint unsigned address;
          burst = r_queue[r_current][0];
          address = burst.address + 32 * r_beat[r_current];
          rvalid <= 1;
          rid <= 2'(r_current);
          rdata <= read_word(address);
          rresp <= response_at(address, 0);
          rlast <= (r_beat[r_current] == burst.length - 1);
          if (r_beat[r_current] == burst.length - 1) begin
            void'(r_queue[r_current].pop_front());
            r_beat[r_current] = 0;
            reads_done++;
          end else begin
            r_beat[r_current]++;
          end
        end
      end
    end
  end

endmodule
