// Slice partition

module ccu_slice
  import ccu_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,
  input  logic [1:0]              slice_id,
  input  logic                    mark_in_valid,
  input  logic [SLICE_MARK_W-1:0] mark_in_data,
  output logic                    mark_in_credit,
  input  logic                    ack_in_valid,
  input  logic [SLICE_ACK_W-1:0]  ack_in_data,
  output logic                    ack_in_credit,
  input  logic                    grant_in_valid,
  input  logic [LOCAL_W-1:0]      grant_in_local,
  input  logic                    due_in_valid,
  input  logic [LOCAL_W-1:0]      due_in_local,
  input  logic [SLOT_W-1:0]       time_in,
  output logic                    sched_out_valid,
  output logic                    sched_out_kind,
  output logic [LOCAL_W-1:0]      sched_out_local,
  output logic [SLOT_W-1:0]       sched_out_slot,
  input  logic                    sched_out_credit,
  output logic                    window_out_valid,
  output logic [LOCAL_W-1:0]      window_out_local,
  output logic                    window_out_open,
  input  logic                    ring_in_valid,
  input  logic [RING_W-1:0]       ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_W-1:0]       ring_out_data
);

  localparam int RECORD_W = RTT_W + 1 + LOCAL_W;

  // input registers
  logic                    mark_valid;
  logic [SLICE_MARK_W-1:0] mark_data;
  logic                    mark_clk;
  logic                    ack_valid;
  logic [SLICE_ACK_W-1:0]  ack_data;
  logic                    ack_clk;
  logic                    grant_valid;
  logic [LOCAL_W-1:0]      grant_local;
  logic                    due_valid;
  logic [LOCAL_W-1:0]      due_local;
  logic [SLOT_W-1:0]       slot_count;
  logic                    sched_credit;

  // reset, sweep and cycle count
  logic                    sweep_active;
  logic [LOCAL_W-2:0]      sweep_address;
  logic                    active;
  logic [CYCLE_W-1:0]      cycle;
  logic [CYCLE_W-1:0]      cycle_next;

  // queues
  logic [TS_W-1:0]         round_trip;
  logic [RTT_W-1:0]        sample;
  logic                    record_valid;
  logic [RECORD_W-1:0]     record_data;
  logic                    record_pop;
  logic                    record_drop;
  logic                    ack_head_valid;
  logic [SLICE_ACK_W-1:0]  ack_head;
  logic                    ack_pop;

  // register access
  logic                    reg_valid;
  logic                    reg_write;
  logic [REG_ADDR_W-1:0]   reg_addr;
  logic [REG_DATA_W-1:0]   reg_wdata;
  logic [REG_DATA_W-1:0]   reg_rdata;
  logic                    reg_error;
  logic [7:0]              ai_step;
  logic [3:0]              period_shift;
  logic [9:0]              delay_target;
  logic [RATE_W-1:0]       dest_rate;
  logic [LIMIT_W-1:0]      dest_limit;
  logic [LOCAL_W-1:0]      control_local;
  logic                    command_enable;
  logic                    command_rate_valid;
  logic                    command_window_valid;
  logic                    command_rate_taken;
  logic                    command_window_taken;
  logic                    probe_rate_valid;
  logic                    probe_window_valid;
  logic                    probe_rate_taken;
  logic                    probe_window_taken;
  logic [3:0]              control_flags;
  logic                    rate_probe_done;
  logic [63:0]             rate_probe_word;
  logic                    window_probe_done;
  logic [OPEN_BIT:0]       window_probe_word;
  logic                    clamp_event;
  logic                    stamp_event;
  logic [LOCAL_W-1:0]      stamp_local;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Register the buses from the top and the scheduler
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mark_valid   <= 1'b0;
      ack_valid    <= 1'b0;
      grant_valid  <= 1'b0;
      due_valid    <= 1'b0;
      sched_credit <= 1'b0;
    end else begin
      mark_valid   <= mark_in_valid;
      ack_valid    <= ack_in_valid;
      grant_valid  <= grant_in_valid;
      due_valid    <= due_in_valid;
      sched_credit <= sched_out_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    grant_local <= grant_in_local;
    due_local   <= due_in_local;
    slot_count  <= time_in;
  end

  ccu_clock_gate u_mark_gate (
    .clk       (core_clk),
    .enable    (mark_in_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    mark_data <= mark_in_data;
  end

  ccu_clock_gate u_ack_gate (
    .clk       (core_clk),
    .enable    (ack_in_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_data <= ack_in_data;
  end

  // Clear the SRAMs after a core reset
  // The slice counts as in reset until the sweep ends: no operation is taken
  // and the ring node answers register accesses with an error.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_active  <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == '1) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign active = !sweep_active;

  // Count cycles from the reset
  assign cycle_next = cycle + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle_next;
    end
  end

  // Reduce a record to its RTT sample on the way into the queue
  assign round_trip = mark_data[LOCAL_W+1+TS_W +: TS_W] - mark_data[LOCAL_W+1 +: TS_W];
  assign sample     = (round_trip[TS_W-1:RTT_W+4] != '0) ? '1 : round_trip[RTT_W+3:4];

  // Record queues, one credit back per record taken
  ccu_slice_queue #(
    .WIDTH (RECORD_W),
    .DEPTH (SLICE_QUEUE_DEPTH)
  ) u_mark_queue (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .push       (mark_valid),
    .push_data  ({sample, mark_data[LOCAL_W:0]}),
    .pop        (record_pop),
    .head_valid (record_valid),
    .head_data  (record_data)
  );

  ccu_slice_queue #(
    .WIDTH (SLICE_ACK_W),
    .DEPTH (SLICE_QUEUE_DEPTH)
  ) u_ack_queue (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .push       (ack_valid),
    .push_data  (ack_data),
    .pop        (ack_pop),
    .head_valid (ack_head_valid),
    .head_data  (ack_head)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mark_in_credit <= 1'b0;
      ack_in_credit  <= 1'b0;
    end else begin
      mark_in_credit <= record_pop;
      ack_in_credit  <= ack_pop;
    end
  end

  // Rate pipeline
  ccu_rate u_rate (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .active          (active),
    .sweep_active    (sweep_active),
    .sweep_address   (sweep_address),
    .slot_count      (slot_count),
    .ai_step         (ai_step),
    .period_shift    (period_shift),
    .delay_target    (delay_target),
    .dest_rate       (dest_rate),
    .grant_valid     (grant_valid),
    .grant_local     (grant_local),
    .due_valid       (due_valid),
    .due_local       (due_local),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_pop      (record_pop),
    .record_drop     (record_drop),
    .command_valid   (command_rate_valid),
    .command_enable  (command_enable),
    .probe_valid     (probe_rate_valid),
    .control_local   (control_local),
    .command_taken   (command_rate_taken),
    .probe_taken     (probe_rate_taken),
    .control_flags   (control_flags),
    .probe_done      (rate_probe_done),
    .probe_word      (rate_probe_word),
    .sched_credit    (sched_credit),
    .sched_out_valid (sched_out_valid),
    .sched_out_kind  (sched_out_kind),
    .sched_out_local (sched_out_local),
    .sched_out_slot  (sched_out_slot)
  );

  // Window tracker
  ccu_window u_window (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .active           (active),
    .sweep_active     (sweep_active),
    .sweep_address    (sweep_address),
    .grant_valid      (grant_valid),
    .grant_local      (grant_local),
    .ack_valid        (ack_head_valid),
    .ack_local        (ack_head[LOCAL_W-1:0]),
    .ack_bytes        (ack_head[LOCAL_W +: BYTES_W]),
    .ack_pop          (ack_pop),
    .command_valid    (command_window_valid),
    .probe_valid      (probe_window_valid),
    .control_local    (control_local),
    .dest_limit       (dest_limit),
    .command_taken    (command_window_taken),
    .probe_taken      (probe_window_taken),
    .probe_done       (window_probe_done),
    .probe_word       (window_probe_word),
    .clamp_event      (clamp_event),
    .stamp_event      (stamp_event),
    .stamp_local      (stamp_local),
    .window_out_valid (window_out_valid),
    .window_out_local (window_out_local),
    .window_out_open  (window_out_open)
  );

  // Registers
  // The stamp takes the number of the cycle that begins with the edge at
  // which the window SRAM stores the word, one after the write cycle.
  ccu_slice_regs u_regs (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .sweep_active         (sweep_active),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .slice_id             (slice_id),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .reg_error            (reg_error),
    .ai_step              (ai_step),
    .period_shift         (period_shift),
    .delay_target         (delay_target),
    .dest_rate            (dest_rate),
    .dest_limit           (dest_limit),
    .control_local        (control_local),
    .command_enable       (command_enable),
    .command_rate_valid   (command_rate_valid),
    .command_window_valid (command_window_valid),
    .command_rate_taken   (command_rate_taken),
    .command_window_taken (command_window_taken),
    .probe_rate_valid     (probe_rate_valid),
    .probe_window_valid   (probe_window_valid),
    .probe_taken          (probe_rate_taken || probe_window_taken),
    .control_flags        (control_flags),
    .probe_done           (rate_probe_done || window_probe_done),
    .probe_word           (rate_probe_done ? rate_probe_word : 64'(window_probe_word)),
    .clamp_event          (clamp_event),
    .drop_event           (record_drop),
    .stamp_event          (stamp_event),
    .stamp_local          (stamp_local),
    .stamp_time           (cycle_next)
  );

  // Register ring node
  ccu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .node_id        (NODE_SLICE0 + {1'b0, slice_id}),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_ready     (active),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

endmodule
