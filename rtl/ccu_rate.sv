// Rate pipeline

module ccu_rate
  import ccu_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    active,
  input  logic                    sweep_active,
  input  logic [LOCAL_W-2:0]      sweep_address,
  input  logic [SLOT_W-1:0]       slot_count,
  input  logic [7:0]              ai_step,
  input  logic [3:0]              period_shift,
  input  logic [9:0]              delay_target,
  input  logic [RATE_W-1:0]       dest_rate,
  input  logic                    grant_valid,
  input  logic [LOCAL_W-1:0]      grant_local,
  input  logic                    due_valid,
  input  logic [LOCAL_W-1:0]      due_local,
  input  logic                    record_valid,
  input  logic [RTT_W+LOCAL_W:0]  record_data,
  output logic                    record_pop,
  output logic                    record_drop,
  input  logic                    command_valid,
  input  logic                    command_enable,
  input  logic                    probe_valid,
  input  logic [LOCAL_W-1:0]      control_local,
  output logic                    command_taken,
  output logic                    probe_taken,
  output logic [3:0]              control_flags,
  output logic                    probe_done,
  output logic [63:0]             probe_word,
  input  logic                    sched_credit,
  output logic                    sched_out_valid,
  output logic                    sched_out_kind,
  output logic [LOCAL_W-1:0]      sched_out_local,
  output logic [SLOT_W-1:0]       sched_out_slot
);

  localparam int DESTS     = DESTS_PER_SLICE;
  localparam int SPAN      = 1 << LOCAL_W;
  localparam int STAGES    = 9;
  localparam int HAZARD    = 7;
  localparam int STAGE_A   = 0;
  localparam int STAGE_B   = 1;
  localparam int STAGE_C   = 2;
  localparam int STAGE_D   = 3;
  localparam int STAGE_E   = 4;
  localparam int STAGE_F   = 5;
  localparam int STAGE_G   = 6;
  localparam int STAGE_H   = 7;
  localparam int STAGE_W   = 8;
  localparam int OUT_DEPTH = 8;
  localparam int MESSAGE_W = 1 + LOCAL_W + SLOT_W;
  localparam int CREDIT_W  = $clog2(SCHED_QUEUE_DEPTH + 1);
  localparam int RESERVE_W = $clog2(OUT_DEPTH + 1);
  localparam int PRODUCT_W = RATE_W + ALPHA_W;

  typedef struct packed {
    logic               record;
    logic               notice;
    logic               grant;
    logic               enable;
    logic               probe;
    logic               ce;
    logic [LOCAL_W-1:0] local_id;
    logic [SLOT_W-1:0]  slot_count;
  } operation_t;

  typedef struct packed {
    logic [LAST_INC_W-1:0] last_inc;
    logic [DEP_W-1:0]      dep;
    logic [RTT_W-1:0]      rtt;
    logic [ALPHA_W-1:0]    alpha;
    logic [GAP_W-1:0]      gap;
    logic [RATE_W-1:0]     rate;
  } rate_word_t;

  // destination flags and pending notices
  logic [DESTS-1:0]          pending_grant;
  logic [DESTS-1:0]          pending_due;
  logic [DESTS-1:0]          enabled;
  logic [DESTS-1:0]          holds_token;
  logic [SPAN-1:0]           wide_grant;
  logic [SPAN-1:0]           wide_due;
  logic [SPAN-1:0]           wide_enabled;
  logic [SPAN-1:0]           wide_token;
  logic [DESTS-1:0]          grant_select;
  logic [DESTS-1:0]          due_select;
  logic [DESTS-1:0]          pick_select;
  logic [DESTS-1:0]          head_select;
  logic [DESTS-1:0]          control_select;

  // selection
  logic [LOCAL_W-1:0]        pick;
  logic                      pick_grant;
  logic                      pick_pending;
  logic                      pick_enabled;
  logic [LOCAL_W-1:0]        head_local;
  logic                      head_ce;
  logic [RTT_W-1:0]          head_sample;
  logic                      head_grant;
  logic                      head_due;
  logic                      head_enabled;
  logic                      control_enabled;
  logic                      control_token;
  logic                      command_blocked;
  logic                      probe_blocked;
  logic                      record_blocked;
  logic                      notice_blocked;
  logic                      room;
  logic                      command_go;
  logic                      command_enter;
  logic                      probe_go;
  logic                      slot_free;
  logic                      record_ready;
  logic                      notice_ready;
  logic                      take_notice;
  logic                      take_record;
  logic                      enter_record;
  logic                      enter_notice;
  logic                      retire;
  logic                      merge_grant;
  logic                      merge_due;
  logic                      enter;
  logic [LOCAL_W-1:0]        enter_local;
  logic                      notice_turn;
  logic [RESERVE_W-1:0]      reserved;
  logic [RESERVE_W-1:0]      early_release;

  // pipeline
  logic [STAGES-1:0]         stage_valid;
  operation_t                stage [STAGES];
  logic [STAGE_G:STAGE_B]    writer_hit;
  logic                      next_from_w;
  logic                      next_from_written;
  logic                      a_from_w;
  logic                      a_from_written;
  logic [RATE_W-1:0]         a_value;
  logic [1:0][63:0]          sram_word;
  logic [1:0]                read_enable;
  logic [1:0]                write_enable;
  logic [LOCAL_W-2:0]        write_address;
  logic [63:0]               write_data;
  rate_word_t                word_a;
  logic [LAST_INC_W-1:0]     period_a;
  logic [DEP_W-1:0]          now_a;
  logic [ALPHA_W-1:0]        alpha_a;
  rate_word_t                word_b;
  logic [12:0]               increase_b;
  logic [RTT_W:0]            rtt_step_b;
  logic signed [RTT_W:0]     rtt_delta_b;
  logic [RTT_W-1:0]          rtt_new_b;
  logic [13:0]               raised_b;
  logic [RATE_W-1:0]         rate_kept_b;
  logic [DEP_W-1:0]          offset_b;
  logic                      within_b;
  logic [GAP_W-1:0]          clamped_b;
  rate_word_t                word_c;
  logic [ALPHA_W-1:0]        cut_c;
  logic [GAP_W-1:0]          clamped_c;
  rate_word_t                word_d;
  logic [PRODUCT_W-1:0]      product_c;
  logic [PRODUCT_W-10:0]     cut_d;
  logic [RATE_W+1:0]         triple_d;
  logic [RATE_W+1:0]         cut_triple_d;
  logic [GAP_W-5:0]          clamped_d;
  logic [RATE_W:0]           cut_rate_d;
  logic                      cut_floor_d;
  logic [RATE_W-1:0]         rate_new_d;
  rate_word_t                word_e;
  logic [GAP_W-5:0]          clamped_e;
  rate_word_t                word_f;
  logic [GAP_W-5:0]          clamped_f;
  rate_word_t                word_g;
  logic [GAP_W-5:0]          clamped_g;
  logic [DEP_W-1:0]          dep_g;
  logic [DEP_W-1:0]          now_g;
  logic [DEP_W-1:0]          less_gap_g;
  logic [DEP_W:0]            ahead_g;
  logic [DEP_W:0]            behind_g;
  rate_word_t                word_h;
  logic [DEP_W-1:0]          ahead_h;
  logic [DEP_W-1:0]          behind_h;
  logic                      ahead_zero_h;
  logic                      behind_zero_h;
  logic [DEP_W+3:0]          ahead_wide_h;
  logic [DEP_W+3:0]          behind_wide_h;
  logic [SLOT_W-1:0]         plain_slot_h;
  logic [GAP_W-1:0]          quotient;
  logic [DEP_W-1:0]          now_h;
  logic                      grow;
  logic [DEP_W:0]            ahead_sum;
  logic [DEP_W:0]            behind_sum;
  logic [DEP_W+3:0]          ahead_wide_sum;
  logic [DEP_W+3:0]          behind_wide_sum;
  logic                      in_range;
  logic                      before_now;
  logic [SLOT_W-1:0]         in_range_slot;
  logic [DEP_W-1:0]          in_range_dep;
  logic [SLOT_W-1:0]         record_slot;
  logic [DEP_W-1:0]          record_dep;
  logic                      moved;
  logic                      message;
  logic [MESSAGE_W-1:0]      message_data;
  rate_word_t                word_w;
  rate_word_t                word_written;

  // output queue and credits
  logic                      queue_valid;
  logic [MESSAGE_W-1:0]      queue_head;
  logic                      queue_push;
  logic                      queue_pop;
  logic                      direct;
  logic                      send;
  logic [CREDIT_W-1:0]       credits;

  // Widen the flags to the full local ID range
  for (genvar i = 0; i < SPAN; i++) begin : g_wide
    if (i < DESTS) begin : g_used
      assign wide_grant[i]   = pending_grant[i];
      assign wide_due[i]     = pending_due[i];
      assign wide_enabled[i] = enabled[i];
      assign wide_token[i]   = holds_token[i];
    end else begin : g_unused
      assign wide_grant[i]   = 1'b0;
      assign wide_due[i]     = 1'b0;
      assign wide_enabled[i] = 1'b0;
      assign wide_token[i]   = 1'b0;
    end
  end

  // Decode the IDs that can touch the flags in one cycle
  for (genvar i = 0; i < DESTS; i++) begin : g_select
    assign grant_select[i]   = (grant_local == LOCAL_W'(i));
    assign due_select[i]     = (due_local == LOCAL_W'(i));
    assign pick_select[i]    = (pick == LOCAL_W'(i));
    assign head_select[i]    = (head_local == LOCAL_W'(i));
    assign control_select[i] = (control_local == LOCAL_W'(i));
  end

  // record fields
  assign head_local      = record_data[LOCAL_W-1:0];
  assign head_ce         = record_data[LOCAL_W];
  assign head_sample     = record_data[LOCAL_W+1 +: RTT_W];

  // flag lookups
  assign pick_grant      = wide_grant[pick];
  assign pick_pending    = wide_grant[pick] || wide_due[pick];
  assign pick_enabled    = wide_enabled[pick];
  assign head_grant      = wide_grant[head_local];
  assign head_due        = wide_due[head_local];
  assign head_enabled    = wide_enabled[head_local];
  assign control_enabled = wide_enabled[control_local];
  assign control_token   = wide_token[control_local];
  assign control_flags   = {wide_due[control_local], wide_grant[control_local], control_token, control_enabled};

  // Same-destination hazards in stages A to G
  always_comb begin
    command_blocked = 1'b0;
    probe_blocked   = 1'b0;
    record_blocked  = 1'b0;
    notice_blocked  = 1'b0;
    for (int i = 0; i < HAZARD; i++) begin
      if (stage_valid[i] && (stage[i].record || stage[i].enable)) begin
        command_blocked = command_blocked || (stage[i].local_id == control_local);
        record_blocked  = record_blocked || (stage[i].local_id == head_local);
        notice_blocked  = notice_blocked || (stage[i].local_id == pick);
      end
      if (stage_valid[i]) begin
        probe_blocked = probe_blocked || (stage[i].local_id == control_local);
      end
    end
  end

  // Room in the output queue
  // Every operation from entry to its message holds a place in the output
  // queue. The operation in H frees its place early when it will leave without
  // queueing, which keeps one entry a cycle possible with an empty queue.
  assign early_release = RESERVE_W'(stage_valid[STAGE_H] && !queue_valid && (credits != '0));
  assign room          = ((reserved - early_release) < RESERVE_W'(OUT_DEPTH));

  // Select one operation: command, probe, then notices and records in turn
  // A record at the head takes a pending notice of its own destination with
  // it, even in the notice's turn.
  assign command_go    = active && command_valid
                       && (!command_enable || (!command_blocked && (control_token || room)));
  assign command_enter = command_go && command_enable && !control_token;
  assign probe_go      = active && probe_valid && !probe_blocked && room;
  assign slot_free     = active && !command_go && !probe_go;
  assign record_ready  = record_valid && (!head_enabled || (!record_blocked && room));
  assign notice_ready  = pick_pending && !notice_blocked && (!pick_enabled || room);
  assign take_notice   = slot_free && notice_ready && (notice_turn || !record_ready)
                       && !(record_ready && (pick == head_local));
  assign take_record   = slot_free && record_ready && !take_notice;
  assign enter_record  = take_record && head_enabled;
  assign enter_notice  = take_notice && pick_enabled;
  assign retire        = take_notice && !pick_enabled;
  assign merge_grant   = enter_record && head_grant;
  assign merge_due     = enter_record && !head_grant && head_due;
  assign enter         = command_enter || probe_go || enter_record || enter_notice;
  assign enter_local   = (command_enter || probe_go) ? control_local : (enter_record ? head_local : pick);

  assign record_pop    = take_record;
  assign record_drop   = take_record && !head_enabled;
  assign command_taken = command_go;
  assign probe_taken   = probe_go;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      notice_turn <= 1'b0;
    end else if (take_notice) begin
      notice_turn <= 1'b0;
    end else if (take_record) begin
      notice_turn <= 1'b1;
    end
  end

  // Update the flags and the pending notices
  // A notice that arrives in the cycle its bit is taken sets it again, so no
  // notice is lost. The sweep clears the flags, which keeps these thousand
  // flops off the reset input.
  always_ff @(posedge core_clk) begin
    if (sweep_active) begin
      pending_grant <= '0;
      pending_due   <= '0;
      enabled       <= '0;
      holds_token   <= '0;
    end else begin
      pending_grant <= (pending_grant & ~(pick_select & {DESTS{take_notice && pick_grant}})
                                      & ~(head_select & {DESTS{merge_grant}}))
                     | (grant_select & {DESTS{grant_valid}});
      pending_due   <= (pending_due & ~(pick_select & {DESTS{take_notice && !pick_grant}})
                                    & ~(head_select & {DESTS{merge_due}}))
                     | (due_select & {DESTS{due_valid}});
      enabled       <= (enabled & ~(control_select & {DESTS{command_go && !command_enable}}))
                     | (control_select & {DESTS{command_go && command_enable}});
      holds_token   <= (holds_token & ~(pick_select & {DESTS{retire}}))
                     | (control_select & {DESTS{command_enter}});
    end
  end

  ccu_notice_picker u_picker (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pending    (pending_grant | pending_due),
    .advance    (!pick_pending || take_notice || notice_blocked),
    .pick       (pick)
  );

  // Reserved output queue places
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + RESERVE_W'(enter) - RESERVE_W'(stage_valid[STAGE_H] && !queue_push)
                - RESERVE_W'(queue_pop);
    end
  end

  // Enter stage A; the SRAM read goes out with the selection
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[STAGE_A]         <= enter;
      stage_valid[STAGE_H:STAGE_B] <= stage_valid[STAGE_G:STAGE_A];
      stage_valid[STAGE_W]         <= stage_valid[STAGE_H] && !stage[STAGE_H].probe;
    end
  end

  always_ff @(posedge core_clk) begin
    stage[STAGE_A].record     <= enter_record;
    stage[STAGE_A].notice     <= enter_notice || merge_grant || merge_due;
    stage[STAGE_A].grant      <= enter_notice ? pick_grant : head_grant;
    stage[STAGE_A].enable     <= command_enter;
    stage[STAGE_A].probe      <= probe_go;
    stage[STAGE_A].ce         <= head_ce;
    stage[STAGE_A].local_id   <= enter_local;
    stage[STAGE_A].slot_count <= slot_count;
    a_value                   <= command_enter ? ((dest_rate < RATE_W'(RATE_MIN)) ? RATE_W'(RATE_MIN) : dest_rate)
                                               : RATE_W'(head_sample);
    for (int i = STAGE_B; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign read_enable[0] = enter && !enter_local[0];
  assign read_enable[1] = enter && enter_local[0];

  // Stage A: forward the words not yet written, then the light updates
  // A word in W reaches the SRAM after the read of every younger operation,
  // and the word written on the edge of a read returns the old contents, so
  // both are taken from the registers. The choice is made at the selection,
  // against the operations that will then be in W and behind it. Later
  // stages only watch W for the new departure of a notice ahead of a record.
  assign next_from_w       = stage_valid[STAGE_H] && !stage[STAGE_H].probe && (stage[STAGE_H].local_id == enter_local);
  assign next_from_written = stage_valid[STAGE_W] && (stage[STAGE_W].local_id == enter_local);

  always_ff @(posedge core_clk) begin
    a_from_w       <= next_from_w;
    a_from_written <= next_from_written;
  end

  for (genvar i = STAGE_B; i <= STAGE_G; i++) begin : g_writer_hit
    assign writer_hit[i] = stage_valid[STAGE_W] && (stage[STAGE_W].local_id == stage[i].local_id);
  end

  always_comb begin
    if (a_from_w) begin
      word_a = word_w;
    end else if (a_from_written) begin
      word_a = word_written;
    end else begin
      word_a = sram_word[stage[STAGE_A].local_id[0]];
    end
  end

  assign period_a = LAST_INC_W'(stage[STAGE_A].slot_count >> period_shift);
  assign now_a    = {stage[STAGE_A].slot_count[11:0], 4'b0};

  always_comb begin
    if (stage[STAGE_A].ce) begin
      alpha_a = word_a.alpha + ALPHA_W'((9'd256 - {1'b0, word_a.alpha}) >> 4);
    end else begin
      alpha_a = word_a.alpha - ALPHA_W'(({1'b0, word_a.alpha} + 9'd15) >> 4);
    end
  end

  always_ff @(posedge core_clk) begin
    increase_b <= 13'(LAST_INC_W'(period_a - word_a.last_inc)) * 13'(ai_step);
    rtt_step_b <= {1'b0, a_value[RTT_W-1:0]} - {1'b0, word_a.rtt};
    if (stage[STAGE_A].record) begin
      word_b <= '{last_inc: period_a, dep: word_a.dep, rtt: word_a.rtt, alpha: alpha_a,
                  gap: word_a.gap, rate: word_a.rate};
    end else if (stage[STAGE_A].enable) begin
      word_b <= '{last_inc: period_a, dep: now_a, rtt: '0, alpha: '0, gap: '0, rate: a_value};
    end else begin
      word_b <= word_a;
    end
  end

  // Probes capture the word here
  assign probe_done = stage_valid[STAGE_B] && stage[STAGE_B].probe;
  assign probe_word = word_b;

  // Stage B: RTT average, increase, and the clamp of a notice
  assign rtt_delta_b = $signed(rtt_step_b) >>> 3;
  assign rtt_new_b   = RTT_W'({1'b0, word_b.rtt} + rtt_delta_b);
  assign raised_b    = {2'b0, word_b.rate} + {1'b0, increase_b};
  assign rate_kept_b = (rtt_new_b > delay_target) ? word_b.rate
                     : ((raised_b > 14'(RATE_MAX)) ? RATE_W'(RATE_MAX) : raised_b[RATE_W-1:0]);
  assign offset_b    = word_b.dep + (stage[STAGE_B].grant ? DEP_W'(word_b.gap) : '0)
                     - {stage[STAGE_B].slot_count[11:0], 4'b0};
  assign within_b    = (offset_b <= DEP_W'(word_b.gap));
  assign clamped_b   = within_b ? offset_b[GAP_W-1:0] : (offset_b[DEP_W-1] ? '0 : word_b.gap);

  always_ff @(posedge core_clk) begin
    word_c    <= word_b;
    cut_c     <= stage[STAGE_B].ce ? word_b.alpha : '0;
    clamped_c <= clamped_b;
    if (writer_hit[STAGE_B]) begin
      word_c.dep <= word_w.dep;
    end
    if (stage[STAGE_B].record) begin
      word_c.rtt  <= rtt_new_b;
      word_c.rate <= rate_kept_b;
    end
  end

  // Stage C: multiply for the cut, new departure of a notice
  assign product_c = PRODUCT_W'(word_c.rate) * PRODUCT_W'(cut_c);

  always_ff @(posedge core_clk) begin
    word_d    <= word_c;
    cut_d     <= product_c[PRODUCT_W-1:9];
    triple_d  <= {2'b0, word_c.rate} + {1'b0, word_c.rate, 1'b0};
    clamped_d <= clamped_c[GAP_W-1:4];
    if (writer_hit[STAGE_C]) begin
      word_d.dep <= word_w.dep;
    end
    if (stage[STAGE_C].notice && !stage[STAGE_C].record) begin
      word_d.dep <= {stage[STAGE_C].slot_count[11:0], 4'b0} + DEP_W'(clamped_c);
    end
  end

  // Stage D: cut the rate, never below the minimum
  // Three times the cut rate comes from three times the rate in one sum, so
  // the divider gets it without a second adder behind the cut.
  assign cut_rate_d   = {1'b0, word_d.rate} - {1'b0, cut_d};
  assign cut_triple_d = triple_d - {3'b0, cut_d} - {2'b0, cut_d, 1'b0};
  assign cut_floor_d  = cut_rate_d[RATE_W] || (cut_rate_d[RATE_W-1:0] < RATE_W'(RATE_MIN));
  assign rate_new_d   = cut_floor_d ? RATE_W'(RATE_MIN) : cut_rate_d[RATE_W-1:0];

  ccu_divider u_divider (
    .core_clk (core_clk),
    .divisor  (stage[STAGE_D].record ? rate_new_d : word_d.rate),
    .triple   (stage[STAGE_D].record ? (cut_floor_d ? (RATE_W+2)'(3 * RATE_MIN) : cut_triple_d) : triple_d),
    .quotient (quotient)
  );

  always_ff @(posedge core_clk) begin
    word_e    <= word_d;
    clamped_e <= clamped_d;
    if (writer_hit[STAGE_D]) begin
      word_e.dep <= word_w.dep;
    end
    if (stage[STAGE_D].record) begin
      word_e.rate <= rate_new_d;
    end
  end

  // Stages E and F: division
  always_ff @(posedge core_clk) begin
    word_f    <= word_e;
    clamped_f <= clamped_e;
    word_g    <= word_f;
    clamped_g <= clamped_f;
    if (writer_hit[STAGE_E]) begin
      word_f.dep <= word_w.dep;
    end
    if (writer_hit[STAGE_F]) begin
      word_g.dep <= word_w.dep;
    end
  end

  // Stage G: final departure, from a notice in H or W if one is ahead
  always_comb begin
    if (stage_valid[STAGE_H] && stage[STAGE_H].notice && !stage[STAGE_H].record
        && (stage[STAGE_H].local_id == stage[STAGE_G].local_id)) begin
      dep_g = word_h.dep;
    end else if (writer_hit[STAGE_G]) begin
      dep_g = word_w.dep;
    end else begin
      dep_g = word_g.dep;
    end
  end

  // Prepare both bases of a record's departure: x - now is ahead + gap' for
  // a grant, behind + gap' when the gap grows. A wide base is the slot count
  // times 16 plus the base, from which one sum gives the new departure and the
  // slot together.
  assign now_g      = {stage[STAGE_G].slot_count[11:0], 4'b0};
  assign less_gap_g = dep_g - DEP_W'(word_g.gap);
  assign ahead_g    = {1'b0, dep_g} - {1'b0, now_g};
  assign behind_g   = {1'b0, less_gap_g} - {1'b0, now_g};

  always_ff @(posedge core_clk) begin
    word_h        <= word_g;
    word_h.dep    <= dep_g;
    ahead_h       <= ahead_g[DEP_W-1:0];
    behind_h      <= behind_g[DEP_W-1:0];
    ahead_zero_h  <= (ahead_g[DEP_W-1:0] == '0);
    behind_zero_h <= (behind_g[DEP_W-1:0] == '0);
    ahead_wide_h  <= {stage[STAGE_G].slot_count[SLOT_W-1:12] + 4'(ahead_g[DEP_W]), dep_g};
    behind_wide_h <= {stage[STAGE_G].slot_count[SLOT_W-1:12] + 4'(behind_g[DEP_W]), less_gap_g};
    plain_slot_h  <= stage[STAGE_G].slot_count + (stage[STAGE_G].enable ? '0 : SLOT_W'(clamped_g));
  end

  // Stage H: departure of a record and the message
  // With x - now = base + gap' for a base below 2^16, the offset lies in_range
  // [0, gap'] exactly when the sum carries or the base is 0. A carry also
  // takes 2^16 back off the wide sum.
  assign now_h           = {stage[STAGE_H].slot_count[11:0], 4'b0};
  assign grow            = (quotient > word_h.gap);
  assign ahead_sum       = {1'b0, ahead_h} + (DEP_W+1)'(quotient);
  assign behind_sum      = {1'b0, behind_h} + (DEP_W+1)'(quotient);
  assign ahead_wide_sum  = ahead_wide_h + (DEP_W+4)'(quotient);
  assign behind_wide_sum = behind_wide_h + (DEP_W+4)'(quotient);

  always_comb begin
    if (stage[STAGE_H].notice && stage[STAGE_H].grant) begin
      in_range      = ahead_sum[DEP_W] || ahead_zero_h;
      before_now  = ahead_sum[DEP_W-1];
      in_range_slot = {ahead_wide_sum[DEP_W+3:DEP_W] - 4'(ahead_sum[DEP_W]), ahead_wide_sum[DEP_W-1:4]};
      in_range_dep  = ahead_wide_sum[DEP_W-1:0];
    end else if (grow) begin
      in_range      = behind_sum[DEP_W] || behind_zero_h;
      before_now  = behind_sum[DEP_W-1];
      in_range_slot = {behind_wide_sum[DEP_W+3:DEP_W] - 4'(behind_sum[DEP_W]), behind_wide_sum[DEP_W-1:4]};
      in_range_dep  = behind_wide_sum[DEP_W-1:0];
    end else begin
      in_range      = (ahead_h <= DEP_W'(quotient));
      before_now  = ahead_h[DEP_W-1];
      in_range_slot = ahead_wide_h[DEP_W+3:4];
      in_range_dep  = word_h.dep;
    end
  end

  always_comb begin
    if (in_range) begin
      record_slot = in_range_slot;
      record_dep  = in_range_dep;
    end else if (before_now) begin
      record_slot = stage[STAGE_H].slot_count;
      record_dep  = now_h;
    end else begin
      record_slot = stage[STAGE_H].slot_count + SLOT_W'(quotient[GAP_W-1:4]);
      record_dep  = now_h + DEP_W'(quotient);
    end
  end

  assign moved        = stage[STAGE_H].record && (stage[STAGE_H].notice || grow);
  assign message      = stage_valid[STAGE_H] && (stage[STAGE_H].notice || stage[STAGE_H].enable
                                                 || (stage[STAGE_H].record && grow));
  assign message_data = {(stage[STAGE_H].record && !stage[STAGE_H].notice) ? KIND_RESCHEDULE : KIND_INSERT,
                         stage[STAGE_H].local_id,
                         stage[STAGE_H].record ? record_slot : plain_slot_h};

  always_ff @(posedge core_clk) begin
    word_w <= word_h;
    if (stage[STAGE_H].record || stage[STAGE_H].enable) begin
      word_w.gap <= quotient;
    end
    if (moved) begin
      word_w.dep <= record_dep;
    end
  end

  // Stage W: write back, and keep the word for one more cycle
  always_ff @(posedge core_clk) begin
    word_written <= word_w;
  end

  assign write_enable[0] = sweep_active || (stage_valid[STAGE_W] && !stage[STAGE_W].local_id[0]);
  assign write_enable[1] = sweep_active || (stage_valid[STAGE_W] && stage[STAGE_W].local_id[0]);
  assign write_address   = sweep_active ? sweep_address : stage[STAGE_W].local_id[LOCAL_W-1:1];
  assign write_data      = sweep_active ? '0 : word_w;

  // Rate SRAMs, even and odd local IDs
  for (genvar b = 0; b < 2; b++) begin : g_sram
    ccu_sram_2p u_sram (
      .clk          (core_clk),
      .read_enable  (read_enable[b]),
      .read_addr    (enter_local[LOCAL_W-1:1]),
      .read_data    (sram_word[b]),
      .write_enable (write_enable[b]),
      .write_addr   (write_address),
      .write_data   (write_data),
      .write_mask   ('1)
    );
  end

  // Output queue
  // Messages keep their order: while the queue holds any, a new one joins it.
  assign direct     = message && !queue_valid && (credits != '0);
  assign queue_push = message && !direct;
  assign queue_pop  = queue_valid && (credits != '0);
  assign send       = direct || queue_pop;

  ccu_slice_queue #(
    .WIDTH (MESSAGE_W),
    .DEPTH (OUT_DEPTH)
  ) u_out_queue (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .push       (queue_push),
    .push_data  (message_data),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_head)
  );

  // Scheduler credits and output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits         <= CREDIT_W'(SCHED_QUEUE_DEPTH);
      sched_out_valid <= 1'b0;
      sched_out_kind  <= KIND_INSERT;
      sched_out_local <= '0;
      sched_out_slot  <= '0;
    end else begin
      credits         <= credits - CREDIT_W'(send) + CREDIT_W'(sched_credit);
      sched_out_valid <= send;
      if (send) begin
        {sched_out_kind, sched_out_local, sched_out_slot} <= queue_pop ? queue_head : message_data;
      end
    end
  end

endmodule
