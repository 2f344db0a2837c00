// Injection gate

module ccu_inject
  import ccu_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            start_write,
  input  logic [VCS-1:0][7:0]             init_credit,
  input  logic [VCS-1:0]                  candidate_live,
  input  logic [VCS-1:0][DEST_W-VC_W-1:0] candidate,
  input  logic [VCS-1:0]                  credit_return,
  output logic [VCS-1:0]                  granted,
  output logic                            started,
  output logic [VCS-1:0][7:0]             credit,
  output logic                            grant_valid,
  output logic [VC_W-1:0]                 grant_vc,
  output logic [DEST_W-1:0]               grant_dest,
  output logic [SLICES-1:0]               slice_grant_valid,
  output logic [LOCAL_W-1:0]              slice_grant_local
);

  logic [VCS-1:0]   returned;
  logic [VCS-1:0]   ready_vc;
  logic [VCS-1:0]   after_last;
  logic [VC_W-1:0]  last_vc;
  logic [VC_W-1:0]  chosen;
  logic             any;
  logic [DEST_W-1:0] chosen_dest;

  function automatic logic [VC_W-1:0] first_vc(logic [VCS-1:0] bits);
    logic [VC_W-1:0] index;
    index = '0;
    for (int i = VCS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = VC_W'(i);
      end
    end
    return index;
  endfunction

  // Register credit returns at the east edge, none before the start
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      returned <= '0;
    end else begin
      returned <= credit_return & {VCS{started}};
    end
  end

  // Round-robin among channels with a live candidate and a credit. Every
  // count stays at zero until the start.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      ready_vc[v] = candidate_live[v] && (credit[v] != 8'd0);
    end
    after_last = ready_vc & (VCS'('1) << last_vc) & ~(VCS'(1) << last_vc);
    any        = (ready_vc != '0);
    chosen     = (after_last != '0) ? first_vc(after_last) : first_vc(ready_vc);
    granted    = any ? (VCS'(1) << chosen) : '0;
  end

  assign chosen_dest = {candidate[chosen], chosen};

  // A return and a grant on one channel leave its count unchanged
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      started <= 1'b0;
      credit  <= '0;
      last_vc <= '0;
    end else begin
      if (start_write && !started) begin
        started <= 1'b1;
        credit  <= init_credit;
      end else begin
        for (int v = 0; v < VCS; v++) begin
          if (granted[v] && !returned[v]) begin
            credit[v] <= credit[v] - 8'd1;
          end else if (returned[v] && !granted[v] && (credit[v] != 8'hff)) begin
            credit[v] <= credit[v] + 8'd1;
          end
        end
      end
      if (any) begin
        last_vc <= chosen;
      end
    end
  end

  // Grant registers for the packer and a copy for the slices
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_valid       <= 1'b0;
      slice_grant_valid <= '0;
    end else begin
      grant_valid <= any;
      for (int s = 0; s < SLICES; s++) begin
        slice_grant_valid[s] <= any && (chosen_dest[DEST_W-1:LOCAL_W] == 2'(s));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (any) begin
      grant_dest        <= chosen_dest;
      slice_grant_local <= chosen_dest[LOCAL_W-1:0];
    end
  end

  assign grant_vc = grant_dest[VC_W-1:0];

endmodule
