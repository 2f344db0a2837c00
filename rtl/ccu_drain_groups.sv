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

  localparam int COUNT_LSB = SLOT_ENTRIES * DEST_W;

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
  logic [SLICES-1:0]                    lane_free;
  logic [SLICES-1:0]                    issue;
  logic [SLICES-1:0][LOCAL_W-1:0]       issue_local;
  logic [SLICES-1:0][2:0]               issue_count;
  logic                                 done;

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

  // Issue the first waiting group of each slice whose lane register is free
  assign lane_free = ~drain_valid | drain_taken;

  always_comb begin
    issued      = '0;
    issue       = '0;
    issue_local = '0;
    issue_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < SLOT_ENTRIES; j++) begin
        if (lane_free[s] && !issue[s] && live[j] && (held_dest[j][DEST_W-1:LOCAL_W] == 2'(s))) begin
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

  // Hold each lane register until the table takes it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_valid <= '0;
    end else begin
      drain_valid <= issue | (drain_valid & ~drain_taken);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (issue[s]) begin
        drain_local[s] <= issue_local[s];
        drain_count[s] <= issue_count[s];
      end
    end
  end

endmodule
