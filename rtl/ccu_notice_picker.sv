// Pending notice picker

module ccu_notice_picker
  import ccu_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic [DESTS_PER_SLICE-1:0] pending,
  input  logic                       advance,
  output logic [LOCAL_W-1:0]         pick
);

  localparam int SPAN   = 1 << LOCAL_W;
  localparam int HALF_W = LOCAL_W / 2;
  localparam int GROUPS = 1 << HALF_W;

  logic [SPAN-1:0]    candidates;
  logic [SPAN-1:0]    above;
  logic [GROUPS-1:0]  group_above;
  logic [GROUPS-1:0]  group_equal;
  logic [GROUPS-1:0]  member_above;
  logic [LOCAL_W:0]   first_above;
  logic [LOCAL_W:0]   first_any;

  // Find the lowest set bit by a tree of pairs
  function automatic logic [LOCAL_W:0] lowest_set(logic [SPAN-1:0] bits);
    logic [SPAN-1:0]              found;
    logic [SPAN-1:0][LOCAL_W-1:0] index;
    logic [LOCAL_W-1:0]           upper;
    found = bits;
    index = '0;
    for (int level = 0; level < LOCAL_W; level++) begin
      for (int node = 0; node < (SPAN >> (level + 1)); node++) begin
        upper        = index[2*node+1];
        upper[level] = 1'b1;
        index[node]  = found[2*node] ? index[2*node] : upper;
        found[node]  = found[2*node] || found[2*node+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Widen the pending set to the full local ID range
  for (genvar i = 0; i < SPAN; i++) begin : g_candidate
    if (i < DESTS_PER_SLICE) begin : g_used
      assign candidates[i] = pending[i];
    end else begin : g_unused
      assign candidates[i] = 1'b0;
    end
  end

  // Mark the IDs above the pick, by halves of the ID
  assign group_above  = ~((GROUPS'(2) << pick[LOCAL_W-1:HALF_W]) - GROUPS'(1));
  assign group_equal  = GROUPS'(1) << pick[LOCAL_W-1:HALF_W];
  assign member_above = ~((GROUPS'(2) << pick[HALF_W-1:0]) - GROUPS'(1));

  for (genvar i = 0; i < SPAN; i++) begin : g_above
    assign above[i] = candidates[i] && (group_above[i / GROUPS] || (group_equal[i / GROUPS] && member_above[i % GROUPS]));
  end

  // Move to the next pending destination above the pick, wrapping at the top
  // The pick stays while it only lacks a turn in the rate pipeline, so every
  // pending notice is reached within one round.
  assign first_above = lowest_set(above);
  assign first_any   = lowest_set(candidates);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pick <= '0;
    end else if (advance && first_above[LOCAL_W]) begin
      pick <= first_above[LOCAL_W-1:0];
    end else if (advance && first_any[LOCAL_W]) begin
      pick <= first_any[LOCAL_W-1:0];
    end
  end

endmodule
