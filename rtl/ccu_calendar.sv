// Calendar wheel

module ccu_calendar
  import ccu_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [3:0]                      slot_cycles,
  output logic                            ready,
  output logic [SLOT_W-1:0]               slot_count,
  output logic [SLOT_W-1:0]               drain_pointer,
  input  logic [SLICES-1:0]               fresh_valid,
  input  logic [SLICES-1:0]               fresh_entry,
  input  logic [SLICES-1:0]               fresh_kind,
  input  logic [SLICES-1:0][LOCAL_W-1:0]  fresh_local,
  input  logic [SLICES-1:0][SLOT_W-1:0]   fresh_slot,
  output logic [SLICES-1:0]               room,
  output logic                            entry_written,
  output logic                            entry_kind,
  output logic [DEST_W-1:0]               entry_dest,
  output logic [SLICES-1:0]               drain_valid,
  input  logic [SLICES-1:0]               drain_taken,
  output logic [SLICES-1:0][LOCAL_W-1:0]  drain_local,
  output logic [SLICES-1:0][2:0]          drain_count
);

  localparam int BANKS     = 4;
  localparam int ROWS      = WHEEL_SLOTS / BANKS;
  localparam int ROW_W     = $clog2(ROWS);
  localparam int COUNT_LSB = SLOT_ENTRIES * DEST_W;
  localparam int WORD_W    = COUNT_LSB + 3;
  localparam int SRAM_W    = 64;

  logic [ROW_W-1:0]                 sweep_row;
  logic [2:0]                       slot_phase;
  logic [3:0]                       slot_length;
  logic                             slot_end;
  logic [SLOT_W-1:0]                next_slot_count;
  logic [SLOT_W-1:0]                next_drain_pointer;
  logic [SLOT_W-1:0]                drain_after;
  logic [SLOT_W-1:0]                lag;
  logic [1:0]                       drain_bank;
  logic [ROW_W-1:0]                 drain_row;
  logic                             drain_plan;
  logic                             drain_starved;
  logic                             drain_blocked;
  logic                             advance;
  logic                             fetch_arrive;
  logic [1:0]                       fetch_bank;
  logic [WORD_W-1:0]                fetch_word;
  logic                             holding_valid;
  logic                             holding_next;
  logic                             holding_clk;
  logic [WORD_W-1:0]                holding_word;
  logic                             groups_free;
  logic                             groups_load;
  logic [1:0]                       turn;

  logic [SLICES-1:0]                request_valid;
  logic [SLICES-1:0][WHEEL_W-1:0]   request_slot;
  logic [SLICES-1:0]                granted;
  logic [SLICES-1:0]                stored;
  logic [SLICES-1:0][2:0]           lane_fill;
  logic [SLICES-1:0]                flight_valid;
  logic [SLICES-1:0]                flight_kind;
  logic [SLICES-1:0][LOCAL_W-1:0]   flight_local;
  logic [SLICES-1:0][WHEEL_W-1:0]   flight_slot;
  logic [SLICES-1:0]                fresh_asks;
  logic [SLICES-1:0][3:0]           claimed;
  logic [SLICES-1:0]                near_free;
  logic [1:0]                       near_bank;
  logic [SLICES:0][SLOT_W-1:0]      ahead;

  logic [BANKS-1:0]                 bank_read;
  logic [BANKS-1:0][1:0]            reader;
  logic [BANKS-1:0]                 bank_flight;
  logic [BANKS-1:0][1:0]            writer;
  logic [BANKS-1:0][ROW_W-1:0]      write_row;
  logic [BANKS-1:0][2:0]            fill;
  logic [BANKS-1:0]                 insert;
  logic [BANKS-1:0][DEST_W-1:0]     bank_dest;
  logic [BANKS-1:0]                 bank_kind;
  logic [BANKS-1:0]                 clear_pending;
  logic [BANKS-1:0][ROW_W-1:0]      clear_row;
  logic [BANKS-1:0]                 clear;
  logic [BANKS-1:0]                 cleared;
  logic [BANKS-1:0]                 last_write;
  logic [BANKS-1:0][ROW_W-1:0]      last_row;
  logic [BANKS-1:0][2:0]            last_fill;

  logic [BANKS-1:0]                 read_enable;
  logic [BANKS-1:0][ROW_W-1:0]      read_addr;
  logic [BANKS-1:0][SRAM_W-1:0]     read_data;
  logic [BANKS-1:0]                 write_enable;
  logic [BANKS-1:0][ROW_W-1:0]      write_addr;
  logic [BANKS-1:0][SRAM_W-1:0]     write_data;
  logic [BANKS-1:0][SRAM_W-1:0]     write_mask;

  // Clear every word once after reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_row <= '0;
      ready     <= 1'b0;
    end else if (!ready) begin
      sweep_row <= sweep_row + 1'b1;
      ready     <= (sweep_row == ROW_W'(ROWS - 1));
    end
  end

  // Advance the slot count, with a new length from the next slot
  assign slot_end        = ready && (slot_phase == 3'(slot_length - 4'd1));
  assign next_slot_count = slot_count + SLOT_W'(slot_end);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_count  <= '0;
      slot_phase  <= '0;
      slot_length <= SLOT_CYCLES_RESET;
    end else if (ready) begin
      slot_count <= next_slot_count;
      if (slot_end) begin
        slot_phase  <= '0;
        slot_length <= slot_cycles;
      end else begin
        slot_phase <= slot_phase + 1'b1;
      end
    end
  end

  // Plan each drain read a cycle ahead, so that new entries can be placed
  // behind it from registers. A planned read still waits for a lane that
  // reads its bank, for room in the fetch register, and for the clear of the
  // bank's previous drained slot when an entry takes the write port.
  assign drain_bank         = drain_pointer[1:0];
  assign drain_row          = drain_pointer[WHEEL_W-1:2];
  assign next_drain_pointer = advance ? drain_after : drain_pointer;
  assign drain_after        = drain_pointer + 1'b1;
  assign lag                = next_slot_count - drain_pointer;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_pointer <= '0;
      drain_plan    <= 1'b0;
      drain_starved <= 1'b0;
    end else begin
      drain_pointer <= next_drain_pointer;
      drain_plan    <= ready && (advance ? ($signed(lag) > 0) : ($signed(lag) >= 0));
      drain_starved <= drain_plan && !advance;
    end
  end

  assign drain_blocked = (clear_pending[drain_bank] && bank_flight[drain_bank])
                         || (bank_read[drain_bank] && !drain_starved)
                         || holding_next;
  assign advance       = drain_plan && !drain_blocked;

  // Fetched words go to the grouping stage, or wait in the holding register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fetch_arrive  <= 1'b0;
      holding_valid <= 1'b0;
    end else begin
      fetch_arrive  <= advance;
      holding_valid <= holding_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      fetch_bank <= drain_bank;
    end
  end

  assign fetch_word   = read_data[fetch_bank][WORD_W-1:0];
  assign holding_next = (holding_valid && !groups_free) || (fetch_arrive && (holding_valid || !groups_free));
  assign groups_load  = groups_free && (holding_valid || fetch_arrive);

  ccu_clock_gate u_holding_gate (
    .clk       (core_clk),
    .enable    (fetch_arrive && (holding_valid || !groups_free)),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_word <= fetch_word;
  end

  ccu_drain_groups #(
    .WORD_W (WORD_W)
  ) u_groups (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .load        (groups_load),
    .word        (holding_valid ? holding_word : fetch_word),
    .free        (groups_free),
    .drain_taken (drain_taken),
    .drain_valid (drain_valid),
    .drain_local (drain_local),
    .drain_count (drain_count)
  );

  // Give the nearest slot to a due entry of lanes 1 to 3 when no other lane
  // may read its bank and no lane ahead of it in this cycle's order reads a
  // new message. Lane 0 always places a due entry there.
  assign near_bank = 2'(drain_pointer[1:0] + 2'(drain_plan) + 2'd1);

  // Count the slots after the one that the drain may read, once for every lane
  always_comb begin
    for (int j = 0; j <= SLICES; j++) begin
      ahead[j] = drain_pointer + SLOT_W'(drain_plan) + SLOT_W'(j + 1);
    end
  end

  // Hold lane numbers and places in unsigned variables, because a size cast
  // of an int stays signed, and a signed index of 2 or 3 falls outside the
  // array.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      logic [1:0] own_place;
      own_place    = 2'(k) - turn;
      near_free[k] = 1'b1;
      for (int i = 1; i < SLICES; i++) begin
        logic [1:0] other;
        logic [1:0] other_place;
        other       = 2'(k + i);
        other_place = other - turn;
        if (claimed[other][near_bank]) begin
          near_free[k] = 1'b0;
        end
        if ((other != 2'd0) && fresh_asks[other] && (other_place < own_place)) begin
          near_free[k] = 1'b0;
        end
      end
    end
  end

  // insert lanes, one per slice
  for (genvar k = 0; k < SLICES; k++) begin : g_lane
    ccu_insert_lane #(
      .LANE (k)
    ) u_lane (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .fresh_valid   (fresh_valid[k]),
      .fresh_entry   (fresh_entry[k]),
      .fresh_kind    (fresh_kind[k]),
      .fresh_local   (fresh_local[k]),
      .fresh_slot    (fresh_slot[k]),
      .drain_pointer (drain_pointer),
      .drain_plan    (drain_plan),
      .nearest       (ahead[0]),
      .spread        (ahead[k]),
      .moved         (ahead[k + 1]),
      .near_free     (near_free[k]),
      .granted       (granted[k]),
      .stored        (stored[k]),
      .room          (room[k]),
      .fresh_asks    (fresh_asks[k]),
      .claimed       (claimed[k]),
      .request_valid (request_valid[k]),
      .request_slot  (request_slot[k]),
      .flight_valid  (flight_valid[k]),
      .flight_kind   (flight_kind[k]),
      .flight_local  (flight_local[k]),
      .flight_slot   (flight_slot[k])
    );
  end

  // Rotate the lane priority every cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 1'b1;
    end
  end

  // One read a bank a cycle. A drain that has waited keeps its bank.
  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = 1'b0;
      reader[b]    = '0;
      for (int i = 0; i < SLICES; i++) begin
        if (!bank_read[b] && request_valid[2'(turn + 2'(i))]
            && (request_slot[2'(turn + 2'(i))][1:0] == 2'(b))
            && !(drain_plan && drain_starved && (drain_bank == 2'(b)))) begin
          bank_read[b] = 1'b1;
          reader[b]    = 2'(turn + 2'(i));
        end
      end
      if (bank_read[b]) begin
        granted[reader[b]] = 1'b1;
      end
    end
  end

  // Write the entry whose word was read last cycle. Its count is 0 while the
  // clear of that row is still waiting, else it comes from the write to the
  // same row in the cycle of the read, else from the word.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      logic [1:0]       bank;
      logic [ROW_W-1:0] flight_row;
      bank       = flight_slot[k][1:0];
      flight_row = flight_slot[k][WHEEL_W-1:2];
      if (clear_pending[bank] && (clear_row[bank] == flight_row)) begin
        lane_fill[k] = 3'd0;
      end else if (last_write[bank] && (last_row[bank] == flight_row)) begin
        lane_fill[k] = last_fill[bank];
      end else begin
        lane_fill[k] = read_data[bank][COUNT_LSB+:3];
      end
      stored[k] = (lane_fill[k] != 3'(SLOT_ENTRIES));
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_flight[b] = 1'b0;
      writer[b]      = '0;
      for (int k = 0; k < SLICES; k++) begin
        if (flight_valid[k] && (flight_slot[k][1:0] == 2'(b))) begin
          bank_flight[b] = 1'b1;
          writer[b]      = 2'(k);
        end
      end
      write_row[b] = flight_slot[writer[b]][WHEEL_W-1:2];
      fill[b]      = lane_fill[writer[b]];
      insert[b]    = bank_flight[b] && stored[writer[b]];
      cleared[b]   = clear_pending[b] && (clear_row[b] == write_row[b]);
      clear[b]     = clear_pending[b] && !bank_flight[b];
      bank_dest[b] = {writer[b], flight_local[writer[b]]};
      bank_kind[b] = flight_kind[writer[b]];
    end
  end

  // A drained slot is emptied by clearing its count when the write port is
  // free. An entry written to that row first makes the clear unneeded.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_pending <= '0;
      last_write    <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        clear_pending[b] <= (advance && (drain_bank == 2'(b)))
                            || (clear_pending[b] && !clear[b] && !(insert[b] && cleared[b]));
      end
      last_write <= insert | clear;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (advance && (drain_bank == 2'(b))) begin
        clear_row[b] <= drain_row;
      end
      if (insert[b]) begin
        last_row[b]  <= write_row[b];
        last_fill[b] <= fill[b] + 3'd1;
      end else if (clear[b]) begin
        last_row[b]  <= clear_row[b];
        last_fill[b] <= 3'd0;
      end
    end
  end

  // SRAM ports
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_enable[b]  = bank_read[b] || (advance && (drain_bank == 2'(b)));
      read_addr[b]    = bank_read[b] ? request_slot[reader[b]][WHEEL_W-1:2] : drain_row;
      write_enable[b] = !ready || insert[b] || clear[b];
      if (!ready) begin
        write_addr[b] = sweep_row;
        write_data[b] = '0;
        write_mask[b] = '1;
      end else if (insert[b]) begin
        write_addr[b] = write_row[b];
        write_data[b] = SRAM_W'({fill[b] + 3'd1, {SLOT_ENTRIES{bank_dest[b]}}});
        write_mask[b] = (SRAM_W'({DEST_W{1'b1}}) << (DEST_W * fill[b])) | (SRAM_W'(3'b111) << COUNT_LSB);
      end else begin
        write_addr[b] = clear_row[b];
        write_data[b] = '0;
        write_mask[b] = SRAM_W'(3'b111) << COUNT_LSB;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ccu_sram_2p u_sram (
      .clk          (core_clk),
      .read_enable  (read_enable[b]),
      .read_addr    (read_addr[b]),
      .read_data    (read_data[b]),
      .write_enable (write_enable[b]),
      .write_addr   (write_addr[b]),
      .write_data   (write_data[b]),
      .write_mask   (write_mask[b])
    );
  end

  // Report one written entry a cycle, from the lowest bank
  always_comb begin
    entry_written = 1'b0;
    entry_kind    = 1'b0;
    entry_dest    = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (insert[b]) begin
        entry_written = 1'b1;
        entry_kind    = bank_kind[b];
        entry_dest    = bank_dest[b];
      end
    end
  end

endmodule
