// Scheduler input queue

module ccu_sched_queue
  import ccu_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic               ready,
  input  logic               in_valid,
  input  logic               in_kind,
  input  logic [LOCAL_W-1:0] in_local,
  input  logic [SLOT_W-1:0]  in_slot,
  input  logic               pop,
  output logic               head_valid,
  output logic               head_kind,
  output logic [LOCAL_W-1:0] head_local,
  output logic [SLOT_W-1:0]  head_slot,
  output logic               credit
);

  // The head register and the entries behind it hold one message per credit
  localparam int BEHIND  = SCHED_QUEUE_DEPTH - 1;
  localparam int INDEX_W = $clog2(BEHIND);
  localparam int ENTRY_W = 1 + LOCAL_W + SLOT_W;

  logic                          push;
  logic                          head_free;
  logic                          refill;
  logic                          from_store;
  logic                          store_push;
  logic                          store_pop;
  logic [INDEX_W-1:0]            write_index;
  logic [INDEX_W-1:0]            read_index;
  logic [INDEX_W:0]              fill;
  logic [BEHIND-1:0][ENTRY_W-1:0] stored;
  logic [ENTRY_W-1:0]            store_head;
  logic                          head_clk;

  // Take nothing while the partition is in reset or sweeping
  assign push = in_valid && ready;

  // Refill the head from the store, or straight from the bus
  assign head_free  = !head_valid || pop;
  assign from_store = (fill != '0);
  assign refill     = head_free && (from_store || push);
  assign store_pop  = head_free && from_store;
  assign store_push = push && !(head_free && !from_store);

  ccu_clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (refill),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_comb begin
    store_head = stored[BEHIND-1];
    for (int i = 0; i < BEHIND - 1; i++) begin
      if (read_index == INDEX_W'(i)) begin
        store_head = stored[i];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    if (from_store) begin
      {head_kind, head_local, head_slot} <= store_head;
    end else begin
      {head_kind, head_local, head_slot} <= {in_kind, in_local, in_slot};
    end
  end

  // Entries behind the head, one gated bank each
  for (genvar i = 0; i < BEHIND; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] held;

    ccu_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (store_push && (write_index == INDEX_W'(i))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= {in_kind, in_local, in_slot};
    end

    assign stored[i] = held;
  end

  // pointers, fill level and credit
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_valid  <= 1'b0;
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
      credit      <= 1'b0;
    end else begin
      head_valid <= !head_free || refill;
      if (store_push) begin
        write_index <= (write_index == INDEX_W'(BEHIND - 1)) ? '0 : write_index + 1'b1;
      end
      if (store_pop) begin
        read_index <= (read_index == INDEX_W'(BEHIND - 1)) ? '0 : read_index + 1'b1;
      end
      fill   <= fill + (INDEX_W+1)'(store_push) - (INDEX_W+1)'(store_pop);
      credit <= pop;
    end
  end

endmodule
