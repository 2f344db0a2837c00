// Register ring master for the testbench

package ccu_ring_pkg;

  import ccu_pkg::*;

  localparam int RING_SLOTS   = 16;
  localparam int RING_TIMEOUT = 600;

  typedef struct {
    bit          busy;
    bit          sent;
    bit          done;
    bit          error;
    bit          dropped;
    int          node;
    int          address;
    bit          write;
    logic [31:0] read_data;
    longint      sent_cycle;
    longint      answer_cycle;
    longint      order;
  } ring_slot_t;

  typedef struct {
    bit          error;
    bit          dropped;
    bit          timed_out;
    logic [31:0] data;
    longint      sent;
    longint      answered;
  } ring_result_t;

  typedef struct {
    int node;
    int address;
    bit write;
  } ring_key_t;

  function automatic logic [47:0] make_frame(int kind, bit error, int node, int address, logic [31:0] data);
    return {2'(kind), error, 3'(node), 10'(address), data};
  endfunction

  // One access at a time per node from software's side; the bench may
  // overlap accesses to different nodes, and the busy test sends two to one.
  class ring_master;

    int          errors;
    event        tick;
    ring_slot_t  slots[RING_SLOTS];
    logic [47:0] queue[$];
    int          queue_slot[$];
    logic [47:0] through[$];
    ring_key_t   abandoned[$];
    longint      order;

    function new();
      errors = 0;
      order  = 0;
      for (int i = 0; i < RING_SLOTS; i++) begin
        slots[i].busy = 0;
        slots[i].sent = 0;
        slots[i].done = 0;
      end
    endfunction

    function void fail(string text);
      errors++;
      $display("[%0t] ERROR ring: %s", $time, text);
    endfunction

    // Next frame for ring_in, if any
    function bit next_frame(longint cycle, output logic [47:0] frame);
      int slot;
      if (queue.size() == 0) return 0;
      frame = queue.pop_front();
      slot  = queue_slot.pop_front();
      if (slot >= 0) begin
        slots[slot].sent       = 1;
        slots[slot].sent_cycle = cycle;
      end
      return 1;
    endfunction

    // Frame seen on ring_out
    function void receive(logic [47:0] frame, longint cycle);
      int kind;
      int node;
      int address;
      int best;
      kind    = int'(frame[47:46]);
      node    = int'(frame[44:42]);
      address = int'(frame[41:32]);
      if (through.size() > 0 && through[0] == frame) begin
        void'(through.pop_front());
        return;
      end
      if (kind < 2) begin
        fail($sformatf("request frame 0x%012x for node %0d left the ring unanswered", frame, node));
        return;
      end
      best = -1;
      for (int i = 0; i < RING_SLOTS; i++) begin
        if (slots[i].busy && slots[i].sent && !slots[i].done && slots[i].node == node &&
            slots[i].address == address && slots[i].write == (kind == 3)) begin
          if (best < 0 || slots[i].order < slots[best].order) best = i;
        end
      end
      if (best >= 0) begin
        slots[best].done         = 1;
        slots[best].error        = frame[45];
        slots[best].read_data    = frame[31:0];
        slots[best].answer_cycle = cycle;
        return;
      end
      foreach (abandoned[i]) begin
        if (abandoned[i].node == node && abandoned[i].address == address && abandoned[i].write == (kind == 3)) begin
          fail($sformatf("response 0x%012x arrived for an access that a ring reset had cut off", frame));
          return;
        end
      end
      fail($sformatf("response 0x%012x matches no outstanding access", frame));
    endfunction

    // A ring reset drops every frame in flight
    function void cut_off();
      for (int i = 0; i < RING_SLOTS; i++) begin
        if (slots[i].busy && slots[i].sent && !slots[i].done) begin
          slots[i].done    = 1;
          slots[i].dropped = 1;
          abandoned.push_back('{node: slots[i].node, address: slots[i].address, write: slots[i].write});
        end
      end
      through.delete();
    endfunction

    function void pass_through(logic [47:0] frame);
      through.push_back(frame);
      queue.push_back(frame);
      queue_slot.push_back(-1);
    endfunction

    task automatic access(input int node, input bit is_write, input int address, input logic [31:0] data,
                          output ring_result_t result);
      int slot;
      int waited;
      slot = -1;
      while (slot < 0) begin
        for (int i = 0; i < RING_SLOTS; i++) begin
          if (!slots[i].busy && slot < 0) slot = i;
        end
        if (slot < 0) @(tick);
      end
      slots[slot].busy    = 1;
      slots[slot].sent    = 0;
      slots[slot].done    = 0;
      slots[slot].error   = 0;
      slots[slot].dropped = 0;
      slots[slot].node    = node;
      slots[slot].address = address;
      slots[slot].write   = is_write;
      slots[slot].order   = order++;
      queue.push_back(make_frame(is_write ? 1 : 0, 0, node, address, is_write ? data : 32'h0));
      queue_slot.push_back(slot);
      waited = 0;
      while (!slots[slot].done && waited < RING_TIMEOUT) begin
        @(tick);
        waited++;
      end
      result.timed_out = !slots[slot].done;
      result.error     = slots[slot].error;
      result.dropped   = slots[slot].dropped;
      result.data      = slots[slot].read_data;
      result.sent      = slots[slot].sent_cycle;
      result.answered  = slots[slot].answer_cycle;
      if (result.timed_out) begin
        fail($sformatf("ring %s of node %0d address 0x%03x got no response", is_write ? "write" : "read", node, address));
        abandoned.push_back('{node: node, address: address, write: is_write});
      end
      slots[slot].busy = 0;
    endtask

    task automatic read(input int node, input int address, output logic [31:0] value);
      ring_result_t result;
      access(node, 0, address, 32'h0, result);
      if (result.error || result.dropped)
        fail($sformatf("read of node %0d address 0x%03x returned %s", node, address,
                       result.dropped ? "nothing" : "an error response"));
      value = result.data;
    endtask

    task automatic write(input int node, input int address, input logic [31:0] value);
      ring_result_t result;
      access(node, 1, address, value, result);
      if (result.error || result.dropped)
        fail($sformatf("write of 0x%08x to node %0d address 0x%03x returned %s", value, node, address,
                       result.dropped ? "nothing" : "an error response"));
    endtask

    task automatic check(input int node, input int address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      read(node, address, value);
      if (value !== expected)
        fail($sformatf("%s (node %0d address 0x%03x) reads 0x%08x, expected 0x%08x", what, node, address, value, expected));
    endtask

    task automatic expect_error(input int node, input bit is_write, input int address, input logic [31:0] value,
                                input string what);
      ring_result_t result;
      access(node, is_write, address, value, result);
      if (!result.error || result.dropped)
        fail($sformatf("%s (node %0d address 0x%03x) did not return an error response", what, node, address));
    endtask

  endclass

endpackage
