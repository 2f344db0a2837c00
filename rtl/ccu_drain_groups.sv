// Drained slot split by destination

module ccu_drain_groups
  import ccu_pkg::*;
#(
  parameter int WORD_W = SLOT_ENTRIES * DEST_W + 3
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic                            load,
  input  logic [WORD_W-1:0]               word,
  output logic                            free,
  input  logic [SLICES-1:0]               drain_taken,
  output logic [SLICES-1:0]               drain_valid,
  output logic [SLICES-1:0][LOCAL_W-1:0]  drain_local,
  output logic [SLICES-1:0][2:0]          drain_count
);

  localparam int COUNT_LSB    = SLOT_ENTRIES * DEST_W;
  localparam int QUEUE_DEPTH  = 3;
  localparam int QUEUE_W      = $clog2(QUEUE_DEPTH);
  localparam logic [QUEUE_W-1:0] QUEUE_LAST = QUEUE_W'(QUEUE_DEPTH - 1);
  localparam int QUEUE_FILL_W = QUEUE_W + 1;

  logic                                 held;
  logic                                 word_clk;
  logic [2:0]                           held_count;
  logic [SLOT_ENTRIES-1:0][DEST_W-1:0]  held_dest;
  logic [SLOT_ENTRIES-1:0]              waiting;
  logic [SLOT_ENTRIES-1:0]              present;
  logic [SLOT_ENTRIES-1:0]              leading;
  logic [SLOT_ENTRIES-1:0][2:0]         copies;
  logic [SLOT_ENTRIES-1:0]              live;
  logic [SLOT_ENTRIES-1:0]              issued;
  logic                                 done;

  logic [SLICES-1:0][QUEUE_DEPTH-1:0][LOCAL_W+2:0] queue;
  logic [SLICES-1:0][QUEUE_W-1:0]                  queue_read;
  logic [SLICES-1:0][QUEUE_W-1:0]                  queue_write;
  logic [SLICES-1:0][QUEUE_FILL_W-1:0]             queue_fill;
  logic [SLICES-1:0]                               issue;
  logic [SLICES-1:0][LOCAL_W-1:0]                  issue_local;
  logic [SLICES-1:0][2:0]                          issue_count;

  // held slot word
  ccu_clock_gate u_word_gate (
    .clk       (core_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    held_count <= word[COUNT_LSB+:3];
    held_dest  <= word[COUNT_LSB-1:0];
  end

  // Group the entries of one destination under its first field
  always_comb begin
    for (int j = 0; j < SLOT_ENTRIES; j++) begin
      present[j] = held && (3'(j) < held_count);
    end
    for (int j = 0; j < SLOT_ENTRIES; j++) begin
      leading[j] = present[j];
      copies[j]  = 3'd1;
      for (int i = 0; i < j; i++) begin
        if (held_dest[i] == held_dest[j]) begin
          leading[j] = 1'b0;
        end
      end
      for (int m = j + 1; m < SLOT_ENTRIES; m++) begin
        if (present[m] && (held_dest[m] == held_dest[j])) begin
          copies[j] = copies[j] + 3'd1;
        end
      end
    end
    live = waiting & leading;
  end

  // Queue the first waiting group of each slice whose queue has room. A
  // slot's word then waits only for a full queue, not for a busy table lane,
  // so one slice's lane does not hold back the drain for the others.
  always_comb begin
    issued      = '0;
    issue       = '0;
    issue_local = '0;
    issue_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < SLOT_ENTRIES; j++) begin
        if ((queue_fill[s] != QUEUE_FILL_W'(QUEUE_DEPTH)) && !issue[s] && live[j]
            && (held_dest[j][DEST_W-1:LOCAL_W] == 2'(s))) begin
          issue[s]       = 1'b1;
          issued[j]      = 1'b1;
          issue_local[s] = held_dest[j][LOCAL_W-1:0];
          issue_count[s] = copies[j];
        end
      end
    end
  end

  assign done = ((live & ~issued) == '0);
  assign free = !held || done;

  // hold the word until every group has gone
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held    <= 1'b0;
      waiting <= '0;
    end else if (load) begin
      held    <= 1'b1;
      waiting <= '1;
    end else if (done) begin
      held    <= 1'b0;
    end else begin
      waiting <= waiting & ~issued;
    end
  end

  // Slice queues; the head is the slice's drained group for the table
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_fill  <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (drain_taken[s]) begin
          queue_read[s] <= (queue_read[s] == QUEUE_LAST) ? '0 : queue_read[s] + 1'b1;
        end
        if (issue[s]) begin
          queue_write[s] <= (queue_write[s] == QUEUE_LAST) ? '0 : queue_write[s] + 1'b1;
        end
        queue_fill[s]  <= queue_fill[s] + QUEUE_FILL_W'(issue[s]) - QUEUE_FILL_W'(drain_taken[s]);
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_place
      logic                 place_write;
      logic [LOCAL_W+2:0]   place_data;
      logic                 place_clk;
      logic [LOCAL_W+2:0]   stored;

      assign place_write = issue[s] && (queue_write[s] == QUEUE_W'(q));
      assign place_data  = {issue_count[s], issue_local[s]};

      ccu_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (place_write),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (place_clk)
      );

      always_ff @(posedge place_clk) begin
        stored <= place_data;
      end

      assign queue[s][q] = stored;
    end

    assign drain_valid[s]                    = (queue_fill[s] != '0);
    assign {drain_count[s], drain_local[s]} = queue[s][queue_read[s]];
  end

endmodule
