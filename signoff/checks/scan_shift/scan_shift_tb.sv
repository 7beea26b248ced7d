// Shifts a pattern through every scan chain of a netlist and checks what leaves each chain.
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 8,
  parameter int PATTERN = 256,
  parameter int MAX_CYCLES = 65536
);

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int longest;
  int cycles;
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  scan_shift_dut dut (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT CLOCK
  // 100 MHz, rising at 5 ns and every 10 ns after it
  always #5 clock = ~clock;

  // PATTERN
  // A pseudo-random bit for each chain and cycle, different in every chain, so that swapped or shorted chains
  // show as well as broken ones.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] state;
    state = 32'h9e37_79b9 * (chain + 1) ^ 32'h85eb_ca6b * (cycle + 1);
    state = state ^ (state >> 16);
    state = state * 32'h7feb_352d;
    state = state ^ (state >> 15);
    return state[7];
  endfunction

  // A delay that reproduces scan_in at scan_out over the whole run, with either polarity, or -1.
  function automatic int shift_delay(int chain, output logic inverted);
    for (int delay = 1; delay + PATTERN <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        logic agrees;
        agrees = 1'b1;
        for (int cycle = delay; cycle < cycles && agrees; cycle++) begin
          agrees = seen[chain][cycle] == (sent[chain][cycle - delay] ^ polarity[0]);
        end
        if (agrees) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // RUN
  // Each cycle samples scan_out after the last rising edge and then drives the next scan_in bits, both at the
  // falling edge. After k rising edges the last flop of a chain of length L holds the bit sent in cycle k - L.
  initial begin
    string lengths_file;
    int file;
    int failures;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL no +lengths=FILE given");
      $finish;
    end
    file = $fopen(lengths_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", lengths_file);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops;

      // Read into a scalar first. With CHAINS not a power of two the simulator writes an indexed $fscanf target
      // only after the whole condition, so testing length[chain] there reads its random start value.
      if ($fscanf(file, "%d", flops) != 1 || flops < 1) begin
        $display("SCAN FAIL %s has no length for chain %0d", lengths_file, chain);
        $finish;
      end
      length[chain] = flops;
      longest = flops > longest ? flops : longest;
    end
    $fclose(file);
    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %0d shift cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
      #10;
    end

    // VERDICT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - length[chain]]) begin
          wrong++;
          first = first < 0 ? cycle : first;
        end
      end
      if (wrong == 0) begin
        $display("SCAN chain %0d: %0d flops, %0d bits out as sent", chain, length[chain], cycles - length[chain]);
      end else begin
        logic inverted;
        int delay;
        failures++;
        delay = shift_delay(chain, inverted);
        if (delay == length[chain]) begin
          $display("SCAN FAIL chain %0d: %0d flops as mapped, but scan_out is the inverse of scan_in", chain, length[chain]);
        end else if (delay > 0) begin
          $display("SCAN FAIL chain %0d: the map gives %0d flops, but scan_in reaches scan_out after %0d cycles%s",
                   chain, length[chain], delay, inverted ? ", inverted" : "");
        end else begin
          $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, first in shift cycle %0d, and no shift length reproduces scan_in: the chain is broken",
                   chain, wrong, cycles - length[chain], first);
        end
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles at 100 MHz", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
