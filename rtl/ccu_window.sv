// Window tracker

module ccu_window
  import ccu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  active,
  input  logic                  sweep_active,
  input  logic [LOCAL_W-2:0]    sweep_address,
  input  logic                  grant_valid,
  input  logic [LOCAL_W-1:0]    grant_local,
  input  logic                  ack_valid,
  input  logic [LOCAL_W-1:0]    ack_local,
  input  logic [BYTES_W-1:0]    ack_bytes,
  output logic                  ack_pop,
  input  logic                  command_valid,
  input  logic                  probe_valid,
  input  logic [LOCAL_W-1:0]    control_local,
  input  logic [LIMIT_W-1:0]    dest_limit,
  output logic                  command_taken,
  output logic                  probe_taken,
  output logic                  probe_done,
  output logic [OPEN_BIT:0]     probe_word,
  output logic                  clamp_event,
  output logic                  stamp_event,
  output logic [LOCAL_W-1:0]    stamp_local,
  output logic                  window_out_valid,
  output logic [LOCAL_W-1:0]    window_out_local,
  output logic                  window_out_open
);

  localparam int BANKS       = 2;
  localparam int QUEUE_DEPTH = 8;
  localparam int INDEX_W     = $clog2(QUEUE_DEPTH);

  localparam logic [1:0] KIND_GRANT = 2'd0;
  localparam logic [1:0] KIND_ACK   = 2'd1;
  localparam logic [1:0] KIND_LIMIT = 2'd2;
  localparam logic [1:0] KIND_PROBE = 2'd3;

  logic [BANKS-1:0]                  grant_here;
  logic [BANKS-1:0]                  command_here;
  logic [BANKS-1:0]                  probe_here;
  logic [BANKS-1:0]                  ack_here;
  logic [BANKS-1:0]                  issue_valid;
  logic [BANKS-1:0][1:0]             issue_kind;
  logic [BANKS-1:0][1:0]             reserved;
  logic [BANKS-1:0]                  result_valid;
  logic [BANKS-1:0]                  result_grant;
  logic [BANKS-1:0]                  result_change;
  logic [BANKS-1:0]                  result_open;
  logic [BANKS-1:0][LOCAL_W-2:0]     result_address;
  logic [BANKS-1:0]                  bank_clamp;
  logic [BANKS-1:0]                  bank_probe_done;
  logic [BANKS-1:0][OPEN_BIT:0]      bank_probe_word;
  logic [INDEX_W:0]                  reserve_total;
  logic                              room;
  logic                              grant_change;
  logic [LOCAL_W-1:0]                grant_change_local;
  logic                              grant_change_open;
  logic [BANKS-1:0]                  push;
  logic [QUEUE_DEPTH-1:0]            entry_live;
  logic [QUEUE_DEPTH-1:0][LOCAL_W:0] entry;
  logic [INDEX_W-1:0]                write_index;
  logic [INDEX_W-1:0]                read_index;
  logic [INDEX_W:0]                  fill;
  logic                              pop;
  logic                              send_queued;

  // Room for status updates of acknowledgments and enables
  // Every such operation between issue and write holds a queue place until it
  // knows whether it changes the window, and two can issue in one cycle.
  assign reserve_total = fill + (INDEX_W+1)'(reserved[0]) + (INDEX_W+1)'(reserved[1]);
  assign room          = (reserve_total <= (INDEX_W+1)'(QUEUE_DEPTH - BANKS));

  // Choose one operation per bank: grant, command, probe, acknowledgment
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign grant_here[b]   = active && grant_valid && (grant_local[0] == 1'(b));
    assign command_here[b] = active && command_valid && (control_local[0] == 1'(b)) && !grant_here[b] && room;
    assign probe_here[b]   = active && probe_valid && (control_local[0] == 1'(b)) && !grant_here[b];
    assign ack_here[b]     = active && ack_valid && (ack_local[0] == 1'(b)) && !grant_here[b]
                           && !command_here[b] && !probe_here[b] && room;
    assign issue_valid[b]  = grant_here[b] || command_here[b] || probe_here[b] || ack_here[b];

    always_comb begin
      if (grant_here[b]) begin
        issue_kind[b] = KIND_GRANT;
      end else if (command_here[b]) begin
        issue_kind[b] = KIND_LIMIT;
      end else if (probe_here[b]) begin
        issue_kind[b] = KIND_PROBE;
      end else begin
        issue_kind[b] = KIND_ACK;
      end
    end

    ccu_window_bank u_bank (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .sweep_active   (sweep_active),
      .sweep_address  (sweep_address),
      .issue_valid    (issue_valid[b]),
      .issue_kind     (issue_kind[b]),
      .issue_address  (grant_here[b] ? grant_local[LOCAL_W-1:1]
                     : ack_here[b] ? ack_local[LOCAL_W-1:1] : control_local[LOCAL_W-1:1]),
      .issue_operand  (ack_here[b] ? ack_bytes : dest_limit),
      .reserved       (reserved[b]),
      .result_valid   (result_valid[b]),
      .result_grant   (result_grant[b]),
      .result_change  (result_change[b]),
      .result_open    (result_open[b]),
      .result_address (result_address[b]),
      .clamp_event    (bank_clamp[b]),
      .probe_done     (bank_probe_done[b]),
      .probe_word     (bank_probe_word[b])
    );

    assign push[b] = result_valid[b] && !result_grant[b] && result_change[b];
  end

  assign ack_pop       = |ack_here;
  assign command_taken = |command_here;
  assign probe_taken   = |probe_here;
  assign probe_done    = |bank_probe_done;
  assign probe_word    = bank_probe_done[1] ? bank_probe_word[1] : bank_probe_word[0];
  assign clamp_event   = |bank_clamp;

  // Grant stamp
  assign stamp_event = (result_valid[0] && result_grant[0]) || (result_valid[1] && result_grant[1]);
  assign stamp_local = (result_valid[1] && result_grant[1]) ? {result_address[1], 1'b1} : {result_address[0], 1'b0};

  // A grant that changes a window goes out at once. At most one grant is made
  // in a cycle, so the changes of acknowledgments and enables wait in a queue.
  assign grant_change       = (result_valid[0] && result_grant[0] && result_change[0])
                            || (result_valid[1] && result_grant[1] && result_change[1]);
  assign grant_change_local = stamp_local;
  assign grant_change_open  = (result_valid[1] && result_grant[1]) ? result_open[1] : result_open[0];

  // Status queue
  // A grant's update overtakes the queue, so it cancels every queued update of
  // its destination, which would otherwise arrive later with an older state.
  assign pop         = (fill != '0) && (!entry_live[read_index] || !grant_change);
  assign send_queued = pop && entry_live[read_index];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
    end else begin
      write_index <= write_index + INDEX_W'(push[0]) + INDEX_W'(push[1]);
      read_index  <= read_index + INDEX_W'(pop);
      fill        <= fill + (INDEX_W+1)'(push[0]) + (INDEX_W+1)'(push[1]) - (INDEX_W+1)'(pop);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic take_first;
    logic take_second;

    assign take_first  = push[0] && (write_index == INDEX_W'(i));
    assign take_second = push[1] && ((write_index + INDEX_W'(push[0])) == INDEX_W'(i));

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        entry_live[i] <= 1'b0;
      end else if (take_first || take_second) begin
        entry_live[i] <= 1'b1;
      end else if (grant_change && (entry[i][LOCAL_W:1] == grant_change_local)) begin
        entry_live[i] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (take_first) begin
        entry[i] <= {result_address[0], 1'b0, result_open[0]};
      end else if (take_second) begin
        entry[i] <= {result_address[1], 1'b1, result_open[1]};
      end
    end
  end

  // Status output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_out_valid <= 1'b0;
      window_out_local <= '0;
      window_out_open  <= 1'b0;
    end else begin
      window_out_valid <= grant_change || send_queued;
      if (grant_change) begin
        window_out_local <= grant_change_local;
        window_out_open  <= grant_change_open;
      end else if (send_queued) begin
        window_out_local <= entry[read_index][LOCAL_W:1];
        window_out_open  <= entry[read_index][0];
      end
    end
  end

endmodule
