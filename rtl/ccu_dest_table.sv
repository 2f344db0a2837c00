// Destination table

module ccu_dest_table
  import ccu_pkg::*;
(
  input  logic                                          core_clk,
  input  logic                                          core_rst_n,
  input  logic [SLICES-1:0]                             message_valid,
  input  logic [SLICES-1:0]                             message_kind,
  input  logic [SLICES-1:0][LOCAL_W-1:0]                message_local,
  output logic [SLICES-1:0]                             message_entry,
  input  logic [SLICES-1:0]                             drain_valid,
  input  logic [SLICES-1:0][LOCAL_W-1:0]                drain_local,
  input  logic [SLICES-1:0][2:0]                        drain_count,
  output logic [SLICES-1:0]                             drain_taken,
  input  logic [SLICES-1:0]                             window_valid,
  input  logic [SLICES-1:0][LOCAL_W-1:0]                window_local,
  input  logic [SLICES-1:0]                             window_open,
  input  logic [VCS-1:0]                                granted,
  input  logic [VCS-1:0][DEST_W-VC_W-1:0]               candidate,
  output logic [VCS-1:0][(1 << (DEST_W - VC_W))-1:0]    eligible_open,
  output logic [SLICES-1:0]                             due_valid,
  output logic [SLICES-1:0][LOCAL_W-1:0]                due_local,
  output logic                                          rule_error
);

  localparam int DESTS    = DESTS_PER_SLICE;
  localparam int GROUPS   = (1 << LOCAL_W) / VCS;
  localparam int VC_DESTS = 1 << (DEST_W - VC_W);

  localparam logic [1:0] STATE_WAITING  = 2'b00;
  localparam logic [1:0] STATE_DEFERRED = 2'b01;
  localparam logic [1:0] STATE_OUT      = 2'b10;
  localparam logic [1:0] STATE_ELIGIBLE = 2'b11;

  typedef struct packed {
    logic [1:0] state;
    logic [1:0] stale;
  } entry_t;

  typedef struct packed {
    entry_t entry;
    logic   due;
    logic   fault;
  } drained_t;

  typedef struct packed {
    entry_t entry;
    logic   write;
    logic   fault;
  } applied_t;

  localparam entry_t ENTRY_OUT = '{state: STATE_OUT, stale: 2'd0};

  entry_t [SLICES-1:0][DESTS-1:0]   entries;
  logic   [SLICES-1:0][DESTS-1:0]   open_bit;
  entry_t [SLICES-1:0][(1 << LOCAL_W)-1:0] readable;

  logic   [SLICES-1:0]              both;
  logic   [SLICES-1:0]              lane_valid;
  logic   [SLICES-1:0][LOCAL_W-1:0] lane_local;
  entry_t [SLICES-1:0]              lane_next;
  logic   [SLICES-1:0]              lane_due;
  logic   [SLICES-1:0]              lane_fault;

  logic   [SLICES-1:0][DESTS-1:0]   lane_select;
  logic   [SLICES-1:0][DESTS-1:0]   pick_select;
  logic   [SLICES-1:0][DESTS-1:0]   window_select;

  // A drain accepts the destination once more entries drain than are stale
  function automatic drained_t apply_drain(entry_t present_entry, logic [2:0] count);
    drained_t result;
    result.entry = present_entry;
    result.due   = 1'b0;
    result.fault = 1'b0;
    if ((present_entry.state == STATE_WAITING) || (present_entry.state == STATE_DEFERRED)) begin
      if (count > {1'b0, present_entry.stale}) begin
        result.entry.state = (present_entry.state == STATE_WAITING) ? STATE_ELIGIBLE : STATE_OUT;
        result.entry.stale = 2'd0;
        result.due         = (present_entry.state == STATE_DEFERRED);
      end else begin
        result.entry.stale = present_entry.stale - count[1:0];
      end
    end else begin
      result.fault = 1'b1;
    end
    return result;
  endfunction

  // Apply an insert or a reschedule
  function automatic applied_t apply_message(entry_t present_entry, logic kind);
    applied_t result;
    result.entry = present_entry;
    result.write = 1'b0;
    result.fault = 1'b0;
    if (kind == KIND_INSERT) begin
      if (present_entry.state == STATE_OUT) begin
        result.entry.state = STATE_WAITING;
        result.write       = 1'b1;
      end else begin
        result.fault = 1'b1;
      end
    end else if (present_entry.state == STATE_WAITING) begin
      if (present_entry.stale != 2'd3) begin
        result.entry.stale = present_entry.stale + 2'd1;
        result.write       = 1'b1;
      end else begin
        result.entry.state = STATE_DEFERRED;
      end
    end else if (present_entry.state == STATE_ELIGIBLE) begin
      result.entry.state = STATE_WAITING;
      result.write       = 1'b1;
    end
    return result;
  endfunction

  function automatic logic exists(logic [LOCAL_W-1:0] local_id);
    return int'(local_id) < DESTS;
  endfunction

  // Local IDs without an entry read as out
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < (1 << LOCAL_W); l++) begin
        readable[s][l] = (l < DESTS) ? entries[s][l % DESTS] : ENTRY_OUT;
      end
    end
  end

  // One lane a slice: a message if there is one, else a drained group, or
  // both when they are for one destination. A pick of that destination in the
  // cycle falls after the drain and before the message.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [VC_W-1:0] vc;
      entry_t          present_entry;
      drained_t        drained;
      applied_t        undrained_message;
      applied_t        drained_message;
      applied_t        picked_message;
      applied_t        result;
      logic            same_pick;

      both[s]           = message_valid[s] && drain_valid[s] && (message_local[s] == drain_local[s]);
      lane_valid[s]     = message_valid[s] || drain_valid[s];
      lane_local[s]     = message_valid[s] ? message_local[s] : drain_local[s];
      vc                = lane_local[s][VC_W-1:0];
      present_entry     = readable[s][lane_local[s]];
      same_pick         = granted[vc] && (candidate[vc] == {2'(s), lane_local[s][LOCAL_W-1:VC_W]});
      drained           = apply_drain(present_entry, drain_count[s]);
      undrained_message = apply_message(present_entry, message_kind[s]);
      drained_message   = apply_message(drained.entry, message_kind[s]);
      picked_message    = apply_message(ENTRY_OUT, message_kind[s]);

      if (same_pick) begin
        result = picked_message;
      end else if (both[s]) begin
        result = drained_message;
      end else begin
        result = undrained_message;
      end

      if (message_valid[s]) begin
        lane_next[s]     = result.entry;
        message_entry[s] = exists(lane_local[s]) && result.write;
        lane_fault[s]    = !exists(lane_local[s]) || result.fault || (both[s] && drained.fault);
        lane_due[s]      = both[s] && drained.due;
      end else begin
        lane_next[s]     = same_pick ? ENTRY_OUT : drained.entry;
        message_entry[s] = 1'b0;
        lane_fault[s]    = drain_valid[s] && drained.fault;
        lane_due[s]      = drain_valid[s] && drained.due;
      end
    end
  end

  assign drain_taken = drain_valid & (~message_valid | both);
  assign rule_error  = (lane_fault != '0);

  // entry selects
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < DESTS; l++) begin
        lane_select[s][l]   = lane_valid[s] && (lane_local[s] == LOCAL_W'(l));
        window_select[s][l] = window_valid[s] && (window_local[s] == LOCAL_W'(l));
        pick_select[s][l]   = granted[l % VCS]
                              && (candidate[l % VCS] == (DEST_W-VC_W)'(s * GROUPS + l / VCS));
      end
    end
  end

  // A lane writes the combined result of its own cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entries  <= {(SLICES * DESTS){ENTRY_OUT}};
      open_bit <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int l = 0; l < DESTS; l++) begin
          if (lane_select[s][l]) begin
            entries[s][l] <= lane_next[s];
          end else if (pick_select[s][l]) begin
            entries[s][l] <= ENTRY_OUT;
          end
          if (window_select[s][l]) begin
            open_bit[s][l] <= window_open[s];
          end
        end
      end
    end
  end

  // candidates of the VC pickers
  always_comb begin
    eligible_open = '0;
    for (int v = 0; v < VCS; v++) begin
      for (int j = 0; j < VC_DESTS; j++) begin
        if ((j % GROUPS) * VCS + v < DESTS) begin
          eligible_open[v][j] = (entries[j / GROUPS][(j % GROUPS) * VCS + v].state == STATE_ELIGIBLE)
                                && open_bit[j / GROUPS][(j % GROUPS) * VCS + v];
        end
      end
    end
  end

  // due notices
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      due_valid <= '0;
    end else begin
      due_valid <= lane_due;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (lane_due[s]) begin
        due_local[s] <= lane_local[s];
      end
    end
  end

endmodule
