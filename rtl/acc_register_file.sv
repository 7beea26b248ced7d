// Register file in the core clock domain, behind the register-port handshake.
module acc_register_file (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        scan_mode,

  input  logic        xfer_request,
  input  logic        xfer_write,
  input  logic [9:0]  xfer_address,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,

  input  logic        spill_ctx,
  input  logic        layer_hold,
  output logic [27:0] base0,
  output logic [27:0] base1,
  output logic [25:0] limit0,
  output logic [25:0] limit1,
  output logic [31:0] inject_data,
  output logic [6:0]  inject_check,

  output logic        op_start,
  output logic [1:0]  op_command,
  output logic        op_ctx,
  output logic [10:0] op_tile,
  output logic [31:0] op_data,
  input  logic        op_done,
  input  logic [31:0] result_entry,
  input  logic [6:0]  result_check,
  input  logic        result_hit,
  input  logic        result_corrected,
  input  logic        result_uncorrectable,

  input  logic        count_spill_tile,
  input  logic        count_partial_beat,
  input  logic        count_aborted_tile,
  input  logic        count_write_error,
  input  logic        count_limit_drop,
  input  logic        count_reload_tile,
  input  logic        count_reload_error,
  input  logic        count_ecc_corrected,
  input  logic        count_ecc_uncorrectable,
  input  logic        count_layer
);

  // REGISTER INDEXES
  // Byte address bits 11 to 2.
  localparam logic [9:0] INDEX_ID          = 10'h000;
  localparam logic [9:0] INDEX_STATUS      = 10'h001;
  localparam logic [9:0] INDEX_BASE0_LO    = 10'h004;
  localparam logic [9:0] INDEX_BASE0_HI    = 10'h005;
  localparam logic [9:0] INDEX_LIMIT0      = 10'h006;
  localparam logic [9:0] INDEX_BASE1_LO    = 10'h008;
  localparam logic [9:0] INDEX_BASE1_HI    = 10'h009;
  localparam logic [9:0] INDEX_LIMIT1      = 10'h00a;
  localparam logic [9:0] INDEX_COUNTERS    = 10'h010;
  localparam logic [9:0] INDEX_TABLE_ADDR  = 10'h020;
  localparam logic [9:0] INDEX_TABLE_DATA  = 10'h021;
  localparam logic [9:0] INDEX_TABLE_INFO  = 10'h022;
  localparam logic [9:0] INDEX_TABLE_CMD   = 10'h023;
  localparam logic [9:0] INDEX_INJECT_LO   = 10'h024;
  localparam logic [9:0] INDEX_INJECT_HI   = 10'h025;

  localparam logic [31:0] IDENTITY = 32'h0acc_0001;
  localparam int          COUNTERS = 10;

  // HANDSHAKE
  // The request is synchronised; address and data are held by the front end while it is high and are
  // captured only after the synchronised request is seen.
  logic request_sync;

  acc_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (xfer_request),
    .sync_out (request_sync)
  );

  // At power-up the front end can show a request from its start state before its own reset has cleared it.
  // A request is therefore taken only once reg_rst_n has been seen high in this domain. The synchroniser
  // qualifies a request and resets nothing, so it takes no scan bypass, and in scan mode it takes a constant,
  // so that the tester's reset timing on reg_clk never reaches a core_clk flop.
  logic front_end_rst_n;
  logic request_valid;

  acc_sync #(
    .RESET_VALUE (1'b0)
  ) u_front_end_reset (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (reg_rst_n | scan_mode),
    .sync_out (front_end_rst_n)
  );

  assign request_valid = request_sync && front_end_rst_n;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TABLE_WAIT,
    ACKNOWLEDGE,
    RELEASE
  } state_t;

  state_t      state;
  logic        access_write;
  logic [9:0]  access_index;
  logic [31:0] access_data;

  always_ff @(posedge core_clk) begin
    if ((state == IDLE) && request_valid) begin
      access_write <= xfer_write;
      access_index <= xfer_address;
      access_data  <= xfer_wdata;
    end
  end

  // TABLE COMMAND
  logic table_command;

  assign table_command = access_write && (access_index == INDEX_TABLE_CMD) && (access_data[1:0] != 2'd0) && (access_data[31:2] == 30'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state <= table_command ? TABLE_WAIT : ACKNOWLEDGE;
        end
        TABLE_WAIT: begin
          if (op_done) begin
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          state <= RELEASE;
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      xfer_ack <= 1'b0;
    end else begin
      xfer_ack <= (state == ACKNOWLEDGE) || ((state == RELEASE) && request_sync);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      op_start <= 1'b0;
    end else begin
      op_start <= (state == EXECUTE) && table_command;
    end
  end

  always_ff @(posedge core_clk) begin
    if ((state == EXECUTE) && table_command) begin
      op_command <= access_data[1:0];
    end
  end

  logic write_strobe;

  assign write_strobe = (state == EXECUTE) && access_write;

  // CONFIGURATION REGISTERS
  logic [10:0] table_tile;
  logic        table_ctx;
  logic [31:0] table_data;
  logic [9:0]  table_info;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      base0        <= '0;
      base1        <= '0;
      limit0       <= '0;
      limit1       <= '0;
      table_tile   <= '0;
      table_ctx    <= 1'b0;
      table_data   <= '0;
      table_info   <= '0;
      inject_data  <= '0;
      inject_check <= '0;
    end else begin
      if (write_strobe) begin
        case (access_index)
          INDEX_BASE0_LO:   base0[19:0]  <= access_data[31:12];
          INDEX_BASE0_HI:   base0[27:20] <= access_data[7:0];
          INDEX_LIMIT0:     limit0       <= access_data[25:0];
          INDEX_BASE1_LO:   base1[19:0]  <= access_data[31:12];
          INDEX_BASE1_HI:   base1[27:20] <= access_data[7:0];
          INDEX_LIMIT1:     limit1       <= access_data[25:0];
          INDEX_TABLE_ADDR: begin
            table_tile <= access_data[10:0];
            table_ctx  <= access_data[16];
          end
          INDEX_TABLE_DATA: table_data   <= access_data;
          INDEX_INJECT_LO:  inject_data  <= access_data;
          INDEX_INJECT_HI:  inject_check <= access_data[6:0];
          default: begin
          end
        endcase
      end
      // an uncorrectable entry comes back as stored
      if ((state == TABLE_WAIT) && op_done && (op_command == 2'd1)) begin
        table_data <= result_entry;
        table_info <= {result_uncorrectable, result_corrected, result_hit, result_check};
      end
    end
  end

  assign op_ctx  = table_ctx;
  assign op_tile = table_tile;
  assign op_data = table_data;

  // COUNTERS
  // A write clears a counter, and an event in the same cycle is not counted.
  logic [COUNTERS-1:0]       event_q;
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {count_layer, count_ecc_uncorrectable, count_ecc_corrected, count_reload_error, count_reload_tile,
                  count_limit_drop, count_write_error, count_aborted_tile, count_partial_beat, count_spill_tile};
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (write_strobe && (access_index == INDEX_COUNTERS + 10'(i))) begin
        counter[i] <= '0;
      end else if (event_q[i] && (counter[i] != 32'hffff_ffff)) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // STATUS
  // The swap pulse (count_layer) clears the layer hold at once, and the size table turns the spill context at
  // the next edge, so bit 1 stays high for that one cycle: a read sees the old context with bit 1 high or the
  // new one, never the old one with bit 1 low.
  logic swap_settling;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      swap_settling <= 1'b0;
    end else begin
      swap_settling <= count_layer;
    end
  end

  // READ DATA
  // The read data changes only while the acknowledge is low, so the front end samples a stable word.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_index)
      INDEX_ID:         read_value = IDENTITY;
      INDEX_STATUS:     read_value = {30'd0, layer_hold || swap_settling, spill_ctx};
      INDEX_BASE0_LO:   read_value = {base0[19:0], 12'd0};
      INDEX_BASE0_HI:   read_value = {24'd0, base0[27:20]};
      INDEX_LIMIT0:     read_value = {6'd0, limit0};
      INDEX_BASE1_LO:   read_value = {base1[19:0], 12'd0};
      INDEX_BASE1_HI:   read_value = {24'd0, base1[27:20]};
      INDEX_LIMIT1:     read_value = {6'd0, limit1};
      INDEX_TABLE_ADDR: read_value = {15'd0, table_ctx, 5'd0, table_tile};
      INDEX_TABLE_DATA: read_value = table_data;
      INDEX_TABLE_INFO: read_value = {21'd0, table_info[9:7], 1'b0, table_info[6:0]};
      INDEX_INJECT_LO:  read_value = inject_data;
      INDEX_INJECT_HI:  read_value = {25'd0, inject_check};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (access_index == INDEX_COUNTERS + 10'(i)) begin
            read_value = counter[i];
          end
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if ((state == EXECUTE) && !access_write) begin
      xfer_rdata <= read_value;
    end
  end

endmodule
