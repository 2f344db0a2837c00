// Scheduler partition

module ccu_sched
  import ccu_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]     scan_out,
  input  logic [SLICES-1:0]          sched_in_valid,
  input  logic [SLICES-1:0]          sched_in_kind,
  input  logic [SLICES*LOCAL_W-1:0]  sched_in_local,
  input  logic [SLICES*SLOT_W-1:0]   sched_in_slot,
  output logic [SLICES-1:0]          sched_in_credit,
  input  logic [SLICES-1:0]          window_in_valid,
  input  logic [SLICES*LOCAL_W-1:0]  window_in_local,
  input  logic [SLICES-1:0]          window_in_open,
  output logic [SLICES-1:0]          slice_grant_valid,
  output logic [SLICES*LOCAL_W-1:0]  slice_grant_local,
  output logic [SLICES-1:0]          slice_due_valid,
  output logic [SLICES*LOCAL_W-1:0]  slice_due_local,
  output logic [SLOT_W-1:0]          time_out,
  output logic                       grant_valid,
  output logic [VC_W-1:0]            grant_vc,
  output logic [DEST_W-1:0]          grant_dest,
  input  logic [VCS-1:0]             credit_return,
  input  logic                       ring_in_valid,
  input  logic [RING_W-1:0]          ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_W-1:0]          ring_out_data
);

  localparam int CAND_W = DEST_W - VC_W;

  logic                             ready;
  logic                             reg_valid;
  logic                             reg_write;
  logic [REG_ADDR_W-1:0]            reg_addr;
  logic [REG_DATA_W-1:0]            reg_wdata;
  logic [REG_DATA_W-1:0]            reg_rdata;
  logic                             reg_error;

  logic [3:0]                       slot_cycles;
  logic [VCS-1:0][7:0]              init_credit;
  logic                             start_write;
  logic                             started;
  logic [VCS-1:0][7:0]              credit;
  logic                             rule_error;
  logic [SLOT_W-1:0]                drain_pointer;

  logic [SLICES-1:0]                head_valid;
  logic [SLICES-1:0]                head_kind;
  logic [SLICES-1:0][LOCAL_W-1:0]   head_local;
  logic [SLICES-1:0][SLOT_W-1:0]    head_slot;
  logic [SLICES-1:0]                take;
  logic [SLICES-1:0]                insert_room;
  logic [SLICES-1:0]                message_entry;

  logic                             entry_written;
  logic                             entry_kind;
  logic [DEST_W-1:0]                entry_dest;
  logic [SLICES-1:0]                drain_valid;
  logic [SLICES-1:0]                drain_taken;
  logic [SLICES-1:0]                drain_waited;
  logic [SLICES-1:0][LOCAL_W-1:0]   drain_local;
  logic [SLICES-1:0][2:0]           drain_count;

  logic [SLICES-1:0]                window_valid;
  logic [SLICES-1:0][LOCAL_W-1:0]   window_local;
  logic [SLICES-1:0]                window_open;

  logic [VCS-1:0][(1 << CAND_W)-1:0] eligible_open;
  logic [VCS-1:0][CAND_W-1:0]       candidate;
  logic [VCS-1:0]                   candidate_live;
  logic [VCS-1:0]                   granted;
  logic [LOCAL_W-1:0]               grant_local;
  logic [SLICES-1:0][LOCAL_W-1:0]   due_local;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // register ring
  ccu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .node_id        (NODE_SCHED),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_ready     (ready),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  ccu_sched_regs u_regs (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .rule_error    (rule_error),
    .entry_written (entry_written),
    .entry_kind    (entry_kind),
    .entry_dest    (entry_dest),
    .slot_count    (time_out),
    .drain_pointer (drain_pointer),
    .started       (started),
    .credit        (credit),
    .slot_cycles   (slot_cycles),
    .init_credit   (init_credit),
    .start_write   (start_write)
  );

  // Message queues, one per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    ccu_sched_queue u_queue (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .ready      (ready),
      .in_valid   (sched_in_valid[s]),
      .in_kind    (sched_in_kind[s]),
      .in_local   (sched_in_local[s*LOCAL_W+:LOCAL_W]),
      .in_slot    (sched_in_slot[s*SLOT_W+:SLOT_W]),
      .pop        (take[s]),
      .head_valid (head_valid[s]),
      .head_kind  (head_kind[s]),
      .head_local (head_local[s]),
      .head_slot  (head_slot[s]),
      .credit     (sched_in_credit[s])
    );
  end

  // A lane takes a message while its calendar lane has room. A drained
  // group that has waited a cycle for its lane goes first, so a slice that
  // sends a message every cycle cannot stall the drain.
  assign take = head_valid & insert_room & ~(drain_valid & drain_waited);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_waited <= '0;
    end else begin
      drain_waited <= drain_valid & ~drain_taken;
    end
  end

  // window status registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_valid <= '0;
    end else begin
      window_valid <= window_in_valid & {SLICES{ready}};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (window_in_valid[s]) begin
        window_local[s] <= window_in_local[s*LOCAL_W+:LOCAL_W];
        window_open[s]  <= window_in_open[s];
      end
    end
  end

  ccu_dest_table u_table (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .message_valid (take),
    .message_kind  (head_kind),
    .message_local (head_local),
    .message_entry (message_entry),
    .drain_valid   (drain_valid),
    .drain_local   (drain_local),
    .drain_count   (drain_count),
    .drain_taken   (drain_taken),
    .window_valid  (window_valid),
    .window_local  (window_local),
    .window_open   (window_open),
    .granted       (granted),
    .candidate     (candidate),
    .eligible_open (eligible_open),
    .due_valid     (slice_due_valid),
    .due_local     (due_local),
    .rule_error    (rule_error)
  );

  assign slice_due_local = due_local;

  ccu_calendar u_calendar (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .slot_cycles   (slot_cycles),
    .ready         (ready),
    .slot_count    (time_out),
    .drain_pointer (drain_pointer),
    .fresh_valid   (take),
    .fresh_entry   (message_entry),
    .fresh_kind    (head_kind),
    .fresh_local   (head_local),
    .fresh_slot    (head_slot),
    .room          (insert_room),
    .entry_written (entry_written),
    .entry_kind    (entry_kind),
    .entry_dest    (entry_dest),
    .drain_valid   (drain_valid),
    .drain_taken   (drain_taken),
    .drain_local   (drain_local),
    .drain_count   (drain_count)
  );

  // pickers, one per VC
  for (genvar v = 0; v < VCS; v++) begin : g_pick
    ccu_vc_pick u_pick (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .eligible_open   (eligible_open[v]),
      .granted         (granted[v]),
      .candidate       (candidate[v]),
      .candidate_live  (candidate_live[v])
    );
  end

  ccu_inject u_inject (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .start_write       (start_write),
    .init_credit       (init_credit),
    .candidate_live    (candidate_live),
    .candidate         (candidate),
    .credit_return     (credit_return),
    .granted           (granted),
    .started           (started),
    .credit            (credit),
    .grant_valid       (grant_valid),
    .grant_vc          (grant_vc),
    .grant_dest        (grant_dest),
    .slice_grant_valid (slice_grant_valid),
    .slice_grant_local (grant_local)
  );

  assign slice_grant_local = {SLICES{grant_local}};

endmodule
