// Register-port front end in the reg_clk domain with a four-phase crossing to the core.
module acc_csr_frontend (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_mode,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        xfer_request,
  output logic        xfer_write,
  output logic [9:0]  xfer_address,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  // RESET
  logic rst_n;

  acc_reset_sync u_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n)
  );

  // ACKNOWLEDGE FROM THE CORE
  // The synchroniser leaves reset reading high, so after a reset of this domain alone no new access starts
  // before the core has dropped the acknowledge of the old one.
  logic ack_sync;

  acc_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (rst_n),
    .async_in (xfer_ack),
    .sync_out (ack_sync)
  );

  // HANDSHAKE
  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT_ACK,
    DONE
  } state_t;

  state_t state;
  logic   ack_q;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      xfer_request <= 1'b0;
      ack_q        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (csr_req && !ack_sync) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          xfer_request <= 1'b1;
          state        <= WAIT_ACK;
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            xfer_request <= 1'b0;
            ack_q        <= 1'b1;
            state        <= DONE;
          end
        end
        default: begin
          if (!csr_req) begin
            ack_q <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ACCESS FIELDS
  // They settle one reg_clk cycle before the request rises and hold until the core acknowledges.
  always_ff @(posedge reg_clk) begin
    if (state == IDLE) begin
      xfer_write   <= csr_we;
      xfer_address <= csr_addr[11:2];
      xfer_wdata   <= csr_wdata;
    end
  end

  // READ DATA
  // The core holds its read word while its acknowledge is high.
  always_ff @(posedge reg_clk) begin
    if ((state == WAIT_ACK) && ack_sync) begin
      csr_rdata <= xfer_rdata;
    end
  end

  // The acknowledge falls with the synchronised reset, one edge before its flop clears.
  assign csr_ack = ack_q && rst_n;

endmodule
