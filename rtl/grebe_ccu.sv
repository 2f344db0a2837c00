// grebe-ccu top level

module grebe_ccu (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        mark_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] mark_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        mark_ready,
  input  logic        ack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ack_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack_ready,
  output logic        grant_valid,
  output logic [2:0]  grant_vc,
  output logic [9:0]  grant_dest,
  input  logic [7:0]  credit_return,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  import ccu_pkg::*;

  localparam int MARK_PAYLOAD_W   = 2 * TS_W + 1;
  localparam int ACK_PAYLOAD_W    = BYTES_W;
  localparam int MARK_QUEUE_DEPTH = 8;
  localparam int ACK_QUEUE_DEPTH  = 4;
  localparam int SWEEP_W          = $clog2(SWEEP_CYCLES);

  // resets
  logic                                      core_reset_sync_n;
  logic                                      ring_reset_sync_n;
  logic                                      core_reset_n;
  logic                                      ring_reset_n;

  // sweep and register ring
  logic [SWEEP_W-1:0]                        sweep_count;
  logic                                      core_up;
  logic                                      core_up_next;
  logic                                      reg_valid;
  logic                                      reg_write;
  logic [9:0]                                reg_addr;
  logic [31:0]                               reg_wdata;
  logic [31:0]                               reg_rdata;
  logic                                      reg_error;
  logic                                      mark_drop;
  logic                                      ack_drop;
  logic [SLICES+1:0]                         ring_valid;
  logic [SLICES+1:0][RING_W-1:0]             ring_data;

  // slice buses
  logic [SLICES-1:0]                         mark_in_valid;
  logic [SLICES-1:0][SLICE_MARK_W-1:0]       mark_in_data;
  logic [SLICES-1:0]                         mark_in_credit;
  logic [SLICES-1:0]                         ack_in_valid;
  logic [SLICES-1:0][SLICE_ACK_W-1:0]        ack_in_data;
  logic [SLICES-1:0]                         ack_in_credit;
  logic [SLICES-1:0]                         sched_out_valid;
  logic [SLICES-1:0]                         sched_out_kind;
  logic [SLICES-1:0][LOCAL_W-1:0]            sched_out_local;
  logic [SLICES-1:0][SLOT_W-1:0]             sched_out_slot;
  logic [SLICES-1:0]                         sched_out_credit;
  logic [SLICES-1:0]                         window_out_valid;
  logic [SLICES-1:0][LOCAL_W-1:0]            window_out_local;
  logic [SLICES-1:0]                         window_out_open;
  logic [SLICES-1:0]                         grant_in_valid;
  logic [SLICES-1:0][LOCAL_W-1:0]            grant_in_local;
  logic [SLICES-1:0]                         due_in_valid;
  logic [SLICES-1:0][LOCAL_W-1:0]            due_in_local;
  logic [SLOT_W-1:0]                         time_in;
  logic [SLICES:0][SCAN_CHAINS-1:0]          scan_chain;

  // synchronize the core reset
  ccu_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_reset_sync_n)
  );

  // synchronize the ring reset
  ccu_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (ring_rst_n),
    .sync_out (ring_reset_sync_n)
  );

  // One register per domain drives every reset port, so all partitions
  // leave reset on the same edge. Test mode bypasses the synchronizer.
  always_ff @(posedge core_clk) begin
    core_reset_n <= test_mode ? core_rst_n : core_reset_sync_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= test_mode ? ring_rst_n : ring_reset_sync_n;
  end

  // count the SRAM clear sweep
  assign core_up_next = core_up || (sweep_count == SWEEP_W'(SWEEP_CYCLES - 1));

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sweep_count <= '0;
      core_up     <= 1'b0;
    end else begin
      core_up <= core_up_next;
      if (!core_up) begin
        sweep_count <= sweep_count + 1'b1;
      end
    end
  end

  // feedback records
  ccu_ingress #(
    .PAYLOAD_W (MARK_PAYLOAD_W),
    .DEPTH     (MARK_QUEUE_DEPTH)
  ) u_mark_ingress (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .open_next    (core_up_next),
    .in_valid     (mark_valid),
    .in_dest      (mark_data[MARK_DEST_LSB+:DEST_W]),
    .in_payload   (mark_data[MARK_CE_BIT+:MARK_PAYLOAD_W]),
    .in_ready     (mark_ready),
    .drop         (mark_drop),
    .slice_valid  (mark_in_valid),
    .slice_data   (mark_in_data),
    .slice_credit (mark_in_credit)
  );

  // acknowledgments
  ccu_ingress #(
    .PAYLOAD_W (ACK_PAYLOAD_W),
    .DEPTH     (ACK_QUEUE_DEPTH)
  ) u_ack_ingress (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .open_next    (core_up_next),
    .in_valid     (ack_valid),
    .in_dest      (ack_data[ACK_DEST_LSB+:DEST_W]),
    .in_payload   (ack_data[ACK_BYTES_LSB+:ACK_PAYLOAD_W]),
    .in_ready     (ack_ready),
    .drop         (ack_drop),
    .slice_valid  (ack_in_valid),
    .slice_data   (ack_in_data),
    .slice_credit (ack_in_credit)
  );

  // top ring node and registers
  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0]  = ring_in_data;

  ccu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .node_id        (NODE_TOP),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .core_ready     (core_up),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  ccu_top_regs u_regs (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .mark_drop  (mark_drop),
    .ack_drop   (ack_drop)
  );

  // slices, west to east
  assign scan_chain[0] = scan_in;

  ccu_slice u_slice0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[0]),
    .scan_out         (scan_chain[1]),
    .slice_id         (2'd0),
    .mark_in_valid    (mark_in_valid[0]),
    .mark_in_data     (mark_in_data[0]),
    .mark_in_credit   (mark_in_credit[0]),
    .ack_in_valid     (ack_in_valid[0]),
    .ack_in_data      (ack_in_data[0]),
    .ack_in_credit    (ack_in_credit[0]),
    .grant_in_valid   (grant_in_valid[0]),
    .grant_in_local   (grant_in_local[0]),
    .due_in_valid     (due_in_valid[0]),
    .due_in_local     (due_in_local[0]),
    .time_in          (time_in),
    .sched_out_valid  (sched_out_valid[0]),
    .sched_out_kind   (sched_out_kind[0]),
    .sched_out_local  (sched_out_local[0]),
    .sched_out_slot   (sched_out_slot[0]),
    .sched_out_credit (sched_out_credit[0]),
    .window_out_valid (window_out_valid[0]),
    .window_out_local (window_out_local[0]),
    .window_out_open  (window_out_open[0]),
    .ring_in_valid    (ring_valid[1]),
    .ring_in_data     (ring_data[1]),
    .ring_out_valid   (ring_valid[2]),
    .ring_out_data    (ring_data[2])
  );

  ccu_slice u_slice1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[1]),
    .scan_out         (scan_chain[2]),
    .slice_id         (2'd1),
    .mark_in_valid    (mark_in_valid[1]),
    .mark_in_data     (mark_in_data[1]),
    .mark_in_credit   (mark_in_credit[1]),
    .ack_in_valid     (ack_in_valid[1]),
    .ack_in_data      (ack_in_data[1]),
    .ack_in_credit    (ack_in_credit[1]),
    .grant_in_valid   (grant_in_valid[1]),
    .grant_in_local   (grant_in_local[1]),
    .due_in_valid     (due_in_valid[1]),
    .due_in_local     (due_in_local[1]),
    .time_in          (time_in),
    .sched_out_valid  (sched_out_valid[1]),
    .sched_out_kind   (sched_out_kind[1]),
    .sched_out_local  (sched_out_local[1]),
    .sched_out_slot   (sched_out_slot[1]),
    .sched_out_credit (sched_out_credit[1]),
    .window_out_valid (window_out_valid[1]),
    .window_out_local (window_out_local[1]),
    .window_out_open  (window_out_open[1]),
    .ring_in_valid    (ring_valid[2]),
    .ring_in_data     (ring_data[2]),
    .ring_out_valid   (ring_valid[3]),
    .ring_out_data    (ring_data[3])
  );

  ccu_slice u_slice2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[2]),
    .scan_out         (scan_chain[3]),
    .slice_id         (2'd2),
    .mark_in_valid    (mark_in_valid[2]),
    .mark_in_data     (mark_in_data[2]),
    .mark_in_credit   (mark_in_credit[2]),
    .ack_in_valid     (ack_in_valid[2]),
    .ack_in_data      (ack_in_data[2]),
    .ack_in_credit    (ack_in_credit[2]),
    .grant_in_valid   (grant_in_valid[2]),
    .grant_in_local   (grant_in_local[2]),
    .due_in_valid     (due_in_valid[2]),
    .due_in_local     (due_in_local[2]),
    .time_in          (time_in),
    .sched_out_valid  (sched_out_valid[2]),
    .sched_out_kind   (sched_out_kind[2]),
    .sched_out_local  (sched_out_local[2]),
    .sched_out_slot   (sched_out_slot[2]),
    .sched_out_credit (sched_out_credit[2]),
    .window_out_valid (window_out_valid[2]),
    .window_out_local (window_out_local[2]),
    .window_out_open  (window_out_open[2]),
    .ring_in_valid    (ring_valid[3]),
    .ring_in_data     (ring_data[3]),
    .ring_out_valid   (ring_valid[4]),
    .ring_out_data    (ring_data[4])
  );

  ccu_slice u_slice3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[3]),
    .scan_out         (scan_chain[4]),
    .slice_id         (2'd3),
    .mark_in_valid    (mark_in_valid[3]),
    .mark_in_data     (mark_in_data[3]),
    .mark_in_credit   (mark_in_credit[3]),
    .ack_in_valid     (ack_in_valid[3]),
    .ack_in_data      (ack_in_data[3]),
    .ack_in_credit    (ack_in_credit[3]),
    .grant_in_valid   (grant_in_valid[3]),
    .grant_in_local   (grant_in_local[3]),
    .due_in_valid     (due_in_valid[3]),
    .due_in_local     (due_in_local[3]),
    .time_in          (time_in),
    .sched_out_valid  (sched_out_valid[3]),
    .sched_out_kind   (sched_out_kind[3]),
    .sched_out_local  (sched_out_local[3]),
    .sched_out_slot   (sched_out_slot[3]),
    .sched_out_credit (sched_out_credit[3]),
    .window_out_valid (window_out_valid[3]),
    .window_out_local (window_out_local[3]),
    .window_out_open  (window_out_open[3]),
    .ring_in_valid    (ring_valid[4]),
    .ring_in_data     (ring_data[4]),
    .ring_out_valid   (ring_valid[5]),
    .ring_out_data    (ring_data[5])
  );

  // scheduler
  ccu_sched u_sched (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_chain[SLICES]),
    .scan_out          (scan_out),
    .sched_in_valid    (sched_out_valid),
    .sched_in_kind     (sched_out_kind),
    .sched_in_local    (sched_out_local),
    .sched_in_slot     (sched_out_slot),
    .sched_in_credit   (sched_out_credit),
    .window_in_valid   (window_out_valid),
    .window_in_local   (window_out_local),
    .window_in_open    (window_out_open),
    .slice_grant_valid (grant_in_valid),
    .slice_grant_local (grant_in_local),
    .slice_due_valid   (due_in_valid),
    .slice_due_local   (due_in_local),
    .time_out          (time_in),
    .grant_valid       (grant_valid),
    .grant_vc          (grant_vc),
    .grant_dest        (grant_dest),
    .credit_return     (credit_return),
    .ring_in_valid     (ring_valid[SLICES+1]),
    .ring_in_data      (ring_data[SLICES+1]),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

endmodule
