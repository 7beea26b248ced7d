`timescale 1ns/1ps
module acc_tb_csr_master
  import acc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        we,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } command_t;

  localparam int STATE_IDLE = 0;
  localparam int STATE_WAIT_ACK = 1;
  localparam int STATE_WAIT_RELEASE = 2;

  bit drop_on_reset = 0;                 // lower csr_req when reg_rst_n falls
  int timeout_cycles = 4000;
  bit idle_noise = 1;
  command_t commands [$];
  csr_result_t  results [$];
  csr_result_t  current;
  int state = STATE_IDLE;
  int waited = 0;
  int issued = 0;
  int completed = 0;
  int reset_edges = 0;                   // clk edges under reset since the start, up to two

  function automatic void start(bit write, logic [11:0] address, logic [31:0] data);
    command_t command;
    command.write = write;
    command.address = address;
    command.data = data;
    commands.push_back(command);
    issued++;
  endfunction

  function automatic bit idle();
    return commands.size() == 0 && state == STATE_IDLE;
  endfunction

  // The idle lines carry one access's fields in place of noise, while csr_req stays low.
  function automatic void hold_lines(bit write, logic [11:0] address, logic [31:0] data);
    idle_noise = 0;
    we = write;
    addr = address;
    wdata = data;
  endfunction

  task automatic wait_result(output csr_result_t result);
    while (results.size() == 0) begin
      @(posedge clk);
    end
    result = results.pop_front();
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    csr_result_t result;
    start(write, address, data);
    wait_result(result);
    read_data = result.read_data;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access(0, address, 32'h0, data);
  endtask

  initial begin
    req = 0;
    we = 0;
    addr = 0;
    wdata = 0;
  end

  always @(posedge clk) begin
    bit ack_known;

    // csr_ack is defined only from the second edge under reset on, so an access offered at
    // power-up takes its acknowledge at the third edge at the earliest.
    ack_known = reset_edges >= 2;
    if (!rst_n && reset_edges < 2) begin
      reset_edges++;
    end

    case (state)
      STATE_IDLE: begin
        if (commands.size() > 0) begin
          command_t command;
          command = commands.pop_front();
          req <= 1;
          we <= command.write;
          addr <= command.address;
          wdata <= command.data;
          current.write = command.write;
          current.address = command.address;
          current.write_data = command.data;
          current.read_data = 0;
          current.request_time = $realtime;
          current.abandoned = 0;
          waited = 0;
          state = STATE_WAIT_ACK;
        end else if (idle_noise) begin
          we <= 1'(random32());
          addr <= 12'(random32());
          wdata <= random32();
        end
      end
      STATE_WAIT_ACK: begin
        waited++;
        if (!rst_n && drop_on_reset) begin
          req <= 0;
          current.abandoned = 1;
          state = STATE_WAIT_RELEASE;
        end else if (ack_known && ack === 1'b1) begin
          current.read_data = rdata;
          current.ack_time = $realtime;
          req <= 0;
          state = STATE_WAIT_RELEASE;
        end else if (waited > timeout_cycles) begin
          fail($sformatf("register access to %h got no csr_ack", current.address));
          req <= 0;
          current.abandoned = 1;
          state = STATE_WAIT_RELEASE;
        end
      end
      default: begin
        waited++;
        if (ack !== 1'b1) begin
          results.push_back(current);
          completed++;
          state = STATE_IDLE;
        end else if (waited > timeout_cycles) begin
          fail($sformatf("csr_ack stayed high after the access to %h", current.address));
          results.push_back(current);
          state = STATE_IDLE;
        end
      end
    endcase
  end

endmodule
