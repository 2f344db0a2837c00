// Virtual channel picker

module ccu_vc_pick
  import ccu_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic [(1 << (DEST_W - VC_W))-1:0]     eligible_open,
  input  logic                                  granted,
  output logic [DEST_W-VC_W-1:0]                candidate,
  output logic                                  candidate_live
);

  localparam int INDEX_W  = DEST_W - VC_W;
  localparam int MEMBER_W = 3;
  localparam int MEMBERS  = 1 << MEMBER_W;
  localparam int GROUP_W  = INDEX_W - MEMBER_W;
  localparam int GROUPS   = 1 << GROUP_W;

  logic                candidate_valid;
  logic [GROUPS-1:0]   group_any;
  logic [GROUP_W-1:0]  home;
  logic [MEMBER_W-1:0] spot;
  logic [MEMBERS-1:0]  home_bits;
  logic [MEMBERS-1:0]  home_after;
  logic [GROUPS-1:0]   later_groups;
  logic [GROUP_W-1:0]  next_group;
  logic [MEMBERS-1:0]  group_bits;
  logic                found;
  logic [INDEX_W-1:0]  next_index;
  logic                hold;

  function automatic logic [MEMBER_W-1:0] first_member(logic [MEMBERS-1:0] bits);
    logic [MEMBER_W-1:0] index;
    index = '0;
    for (int i = MEMBERS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = MEMBER_W'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [GROUP_W-1:0] first_group(logic [GROUPS-1:0] bits);
    logic [GROUP_W-1:0] index;
    index = '0;
    for (int i = GROUPS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = GROUP_W'(i);
      end
    end
    return index;
  endfunction

  // Search groups of eight, starting after the present candidate
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = (eligible_open[g*MEMBERS+:MEMBERS] != '0);
    end
  end

  assign home           = candidate[INDEX_W-1:MEMBER_W];
  assign spot           = candidate[MEMBER_W-1:0];
  assign home_bits      = eligible_open[home*MEMBERS+:MEMBERS];
  assign candidate_live = candidate_valid && home_bits[spot];
  assign home_after     = home_bits & (MEMBERS'('1) << spot) & ~(MEMBERS'(1) << spot);
  assign later_groups   = group_any & (GROUPS'('1) << home) & ~(GROUPS'(1) << home);
  assign next_group     = (later_groups != '0) ? first_group(later_groups) : first_group(group_any);

  // After a wrap back to its own group, the candidate itself is the last choice
  always_comb begin
    group_bits = eligible_open[next_group*MEMBERS+:MEMBERS];
    if (candidate_valid && (next_group == home)) begin
      group_bits[spot] = 1'b0;
    end
    if (home_after != '0) begin
      found      = 1'b1;
      next_index = {home, first_member(home_after)};
    end else begin
      found      = (group_bits != '0);
      next_index = {next_group, first_member(group_bits)};
    end
  end

  // A live candidate stays until it is granted
  assign hold = candidate_live && !granted;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      candidate_valid <= 1'b0;
      candidate       <= '0;
    end else if (!hold) begin
      candidate_valid <= found;
      if (found) begin
        candidate <= next_index;
      end
    end
  end

endmodule
