// Reload request port with busy slots and the hold of new-layer requests.
module acc_request_port (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        port_block,

  input  logic        npu_req_valid,
  output logic        npu_req_ready,
  input  logic [4:0]  npu_req_slot,
  input  logic [10:0] npu_req_tile,

  input  logic        layer_end_accepted,
  input  logic        swap,
  output logic        layer_hold,
  output logic        old_request_waiting,

  input  logic        slot_free_valid,
  input  logic [4:0]  slot_free_slot,

  input  logic [3:0]  queue_release,

  output logic        head_go,
  output logic [4:0]  head_slot,
  output logic [10:0] head_tile
);

  // PIN REGISTERS
  // The pins load nothing but these flops, and a request counts as taken when ready was high with it.
  logic        pin_valid;
  logic        pin_ready;
  logic [4:0]  pin_slot;
  logic [10:0] pin_tile;
  logic        ready_q;
  logic        taken;

  assign npu_req_ready = ready_q && !port_block;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= npu_req_valid;
      pin_ready <= npu_req_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    pin_slot <= npu_req_slot;
    pin_tile <= npu_req_tile;
  end

  assign taken = pin_valid && pin_ready;

  // LAYER HOLD
  // A request seen in the pin register while the hold is set was accepted after the layer's last beat.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      layer_hold <= 1'b0;
    end else if (swap) begin
      layer_hold <= 1'b0;
    end else if (layer_end_accepted) begin
      layer_hold <= 1'b1;
    end
  end

  // SKID BUFFER
  // Two entries behind the pin register cover the request in flight while the registered ready falls.
  logic [1:0]       held;
  logic [1:0][4:0]  held_slot;
  logic [1:0][10:0] held_tile;
  logic [1:0]       held_new;
  logic             head_valid;
  logic             head_new;
  logic             push;
  logic             pop;

  always_comb begin
    if (held[0]) begin
      head_valid = 1'b1;
      head_slot  = held_slot[0];
      head_tile  = held_tile[0];
      head_new   = held_new[0];
    end else begin
      head_valid = taken;
      head_slot  = pin_slot;
      head_tile  = pin_tile;
      head_new   = layer_hold;
    end
  end

  // BUSY SLOTS
  logic [31:0] busy;

  // a slot freed in this cycle may be taken again at once
  logic head_busy;

  assign head_busy = busy[head_slot] && !(slot_free_valid && (slot_free_slot == head_slot));
  // QUEUE RESERVATIONS
  // A request leaves only with a place in its slice's request queue, counted from here until the queue
  // releases it, so the lookups in flight never overrun a queue.
  localparam int QUEUE_DEPTH = 4;

  logic [3:0]      release_q;
  logic [3:0][2:0] reserved;
  logic            head_room;

  assign head_room = reserved[head_slot[4:3]] != 3'(QUEUE_DEPTH);
  assign head_go = head_valid && head_room && !head_busy && !(head_new && layer_hold);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_q <= '0;
      reserved  <= '0;
    end else begin
      release_q <= queue_release;
      for (int s = 0; s < 4; s++) begin
        reserved[s] <= reserved[s] + 3'(head_go && (head_slot[4:3] == 2'(s))) - 3'(release_q[s]);
      end
    end
  end
  assign pop  = held[0] && head_go;
  assign push = taken && (held[0] || !head_go);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int s = 0; s < 32; s++) begin
        if (head_go && (head_slot == 5'(s))) begin
          busy[s] <= 1'b1;
        end else if (slot_free_valid && (slot_free_slot == 5'(s))) begin
          busy[s] <= 1'b0;
        end
      end
    end
  end

  // BUFFER ENTRIES
  logic [1:0] held_next;

  always_comb begin
    held_next = held;
    if (pop) begin
      held_next = {1'b0, held[1]};
    end
    if (push) begin
      if (!held_next[0]) begin
        held_next[0] = 1'b1;
      end else begin
        held_next[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  // The tags clear at the swap, so a request held across it is old for the next boundary.
  always_ff @(posedge core_clk) begin
    if (pop) begin
      held_slot[0] <= held_slot[1];
      held_tile[0] <= held_tile[1];
      held_new[0]  <= held_new[1] && !swap;
    end else if (swap) begin
      held_new[0] <= 1'b0;
    end
    if (push) begin
      if (pop ? !held[1] : !held[0]) begin
        held_slot[0] <= pin_slot;
        held_tile[0] <= pin_tile;
        held_new[0]  <= layer_hold && !swap;
      end else begin
        held_slot[1] <= pin_slot;
        held_tile[1] <= pin_tile;
        held_new[1]  <= layer_hold && !swap;
      end
    end else if (swap) begin
      held_new[1] <= 1'b0;
    end
  end

  // READY
  // Ready is registered, so it leaves room for the request taken now and for one taken in the next cycle.
  logic ready_next;

  always_comb begin
    if (held_next == 2'b00) begin
      ready_next = 1'b1;
    end else if (held_next == 2'b01) begin
      ready_next = !npu_req_ready;
    end else begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next && (swap || !(layer_hold || layer_end_accepted));
    end
  end

  // OLD REQUESTS
  // A request that has gone stands in the size table's lookup register, and the table's pending flag covers it.
  assign old_request_waiting = (taken && !layer_hold) || (held[0] && !held_new[0]) || (held[1] && !held_new[1]);

endmodule
