// AXI4 read data port, routed by ID to the slices' reload inputs against credits.
module acc_read_router (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  port_block,
  input  logic                  scan_en,

  input  logic [1:0]            axi_rid,
  input  logic [255:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,

  output logic [3:0]            cr_data_valid,
  output logic [3:0][255:0]     cr_data,
  output logic [3:0]            cr_data_error,
  input  logic [3:0]            cr_data_credit,

  output logic [3:0]            read_done
);

  localparam int WORD_CREDITS = 16;

  // PIN REGISTERS
  logic         pin_valid;
  logic         pin_ready;
  logic [1:0]   pin_id;
  logic [255:0] pin_data;
  logic [1:0]   pin_response;
  logic         pin_last;
  logic         ready_q;
  logic         taken;

  assign axi_rready = ready_q && !port_block;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= axi_rvalid;
      pin_ready <= axi_rready;
    end
  end

  always_ff @(posedge core_clk) begin
    pin_id       <= axi_rid;
    pin_data     <= axi_rdata;
    pin_response <= axi_rresp;
    pin_last     <= axi_rlast;
  end

  assign taken = pin_valid && pin_ready;

  // WORD CREDITS
  // Ready is registered and the next word's ID is unknown, so every slice must have room for the word in
  // the pin register and for the next one. A full slice therefore stops the read data of all four.
  logic [3:0]      credit_return;
  logic [3:0][4:0] credit;
  logic [3:0]      room;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= cr_data_credit;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_credit
    logic       routed;
    logic [4:0] credit_next;

    assign routed = taken && (pin_id == 2'(s));
    assign credit_next = credit[s] - 5'(routed) + 5'(credit_return[s]);
    assign room[s] = credit_next >= (5'd1 + 5'(axi_rready));
    assign read_done[s] = routed && pin_last;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        credit[s] <= 5'(WORD_CREDITS);
      end else begin
        credit[s] <= credit_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= &room;
    end
  end

  // REPEATER STAGE
  // One stage between the pin register in the north-east corner and the slices' north edges, placed
  // between them. Its data is shared by the four slices.
  logic         stage_clock;
  logic [3:0]   stage_valid;
  logic         stage_error;
  logic [255:0] stage_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        stage_valid[s] <= taken && (pin_id == 2'(s));
      end
    end
  end

  acc_clock_gate u_stage_gate (
    .clk       (core_clk),
    .enable    (taken),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data  <= pin_data;
    stage_error <= pin_response != 2'b00;
  end

  // SLICE OUTPUTS
  assign cr_data_valid = stage_valid;
  assign cr_data_error = {4{stage_error}};

  for (genvar s = 0; s < 4; s++) begin : g_output
    assign cr_data[s] = stage_data;
  end

endmodule
