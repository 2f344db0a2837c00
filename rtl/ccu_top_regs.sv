// Top register block

module ccu_top_regs (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic        mark_drop,
  input  logic        ack_drop
  /* verilator lint_on UNUSEDSIGNAL */
);

  import ccu_pkg::*;

  logic        dropped;
  logic [15:0] drop_count;

  // drop status and count
  if (DESTS_PER_SLICE < (1 << LOCAL_W)) begin : g_drop
    logic       status_clear;
    logic [1:0] drops;
    logic [16:0] drop_sum;

    assign status_clear = reg_valid && reg_write && (reg_addr == TOP_STATUS) && reg_wdata[0];
    assign drops        = 2'(mark_drop) + 2'(ack_drop);
    assign drop_sum     = 17'(drop_count) + 17'(drops);

    // A drop in the cycle of a clearing write leaves the bit set.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        dropped    <= 1'b0;
        drop_count <= '0;
      end else begin
        dropped    <= (dropped && !status_clear) || mark_drop || ack_drop;
        drop_count <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
      end
    end
  end else begin : g_no_drop
    assign dropped    = 1'b0;
    assign drop_count = '0;
  end

  // register read and error
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_addr)
      TOP_ID: begin
        reg_rdata = ID_TOP;
        reg_error = reg_write;
      end
      TOP_STATUS: begin
        reg_rdata = {31'b0, dropped};
      end
      TOP_DROP_COUNT: begin
        reg_rdata = {16'b0, drop_count};
        reg_error = reg_write;
      end
      default: begin
        reg_error = 1'b1;
      end
    endcase
  end

endmodule
