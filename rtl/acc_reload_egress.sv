// Reload egress: announces decoded tiles and answers each pull with one staged beat.
module acc_reload_egress (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          tile_done,      // decode of the next tile in order is over
  input  logic [2:0]    tile_slot,
  input  logic          tile_error,
  input  logic [3:0]    tile_written,   // one SRAM holds all its rows of one more tile

  output logic          read_valid,
  output logic [5:0]    read_address,
  input  logic [1023:0] read_data,

  output logic          rl_tile_ready,
  input  logic          rl_pull,
  output logic          rl_valid,
  output logic [1023:0] rl_data,
  output logic [2:0]    rl_slot,
  output logic [2:0]    rl_beat,
  output logic          rl_error
);

  // TILE QUEUE
  // At most eight tiles wait, one a slot, so pointers of four bits tell full from empty.
  logic [3:0]   entry [8];
  logic [3:0]   done_pointer;
  logic [3:0]   ready_pointer;
  logic [3:0]   send_pointer;
  logic [3:0]   written [4];
  logic         announce;
  logic [2:0]   beat;
  logic         send;
  logic [3:0]   send_entry;
  logic [6:0]   read_tag;             // error, slot and beat of the beat being read
  logic [6:0]   data_tag;
  logic         data_valid;
  logic         data_clock;

  always_ff @(posedge core_clk) begin
    if (tile_done) begin
      entry[done_pointer[2:0]] <= {tile_error, tile_slot};
    end
  end

  // TILE ANNOUNCE
  // A tile is announced once its completion is known and every SRAM has all its rows.
  always_comb begin
    announce = (ready_pointer != done_pointer);
    for (int j = 0; j < 4; j++) begin
      if (written[j] == ready_pointer) begin
        announce = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_pointer <= 4'd0;
      ready_pointer <= 4'd0;
      rl_tile_ready <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        written[j] <= 4'd0;
      end
    end else begin
      if (tile_done) begin
        done_pointer <= done_pointer + 4'd1;
      end
      if (announce) begin
        ready_pointer <= ready_pointer + 4'd1;
      end
      rl_tile_ready <= announce;
      for (int j = 0; j < 4; j++) begin
        if (tile_written[j]) begin
          written[j] <= written[j] + 4'd1;
        end
      end
    end
  end

  // PULLS
  assign send = rl_pull && (send_pointer != ready_pointer);
  assign send_entry = entry[send_pointer[2:0]];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      send_pointer <= 4'd0;
      beat <= 3'd0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      rl_valid <= 1'b0;
    end else begin
      if (send) begin
        beat <= beat + 3'd1;
        if (beat == 3'd7) begin
          send_pointer <= send_pointer + 4'd1;
        end
      end
      read_valid <= send;
      data_valid <= read_valid;
      rl_valid <= data_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      read_address <= {send_entry[2:0], beat};
      read_tag <= {send_entry, beat};
    end
    if (read_valid) begin
      data_tag <= read_tag;
    end
    if (data_valid) begin
      rl_error <= data_tag[6];
      rl_slot <= data_tag[5:3];
      rl_beat <= data_tag[2:0];
    end
  end

  // BEAT REGISTER
  // The SRAMs drive the beat in the cycle after the read and only then.
  acc_clock_gate u_data_gate (
    .clk       (core_clk),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    rl_data <= read_data;
  end

endmodule
