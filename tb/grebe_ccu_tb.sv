// grebe-ccu top-level testbench

`timescale 1ns/1ps

module grebe_ccu_tb;

  import ccu_pkg::*;
  import ccu_ref_pkg::*;
  import ccu_ring_pkg::*;

  localparam int     RESET_ENTRY       = 6;
  localparam int     ERROR_LIMIT       = 20;
  localparam int     RETURN_WHEEL      = 4096;
  localparam int     NODE_SCHEDULER    = 5;

  // Ports

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic        mark_valid;
  logic [63:0] mark_data;
  logic        mark_ready;
  logic        ack_valid;
  logic [63:0] ack_data;
  logic        ack_ready;
  logic        grant_valid;
  logic [2:0]  grant_vc;
  logic [9:0]  grant_dest;
  logic [7:0]  credit_return;
  logic        ring_in_valid;
  logic [47:0] ring_in_data;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [4:0]  scan_in;
  logic [4:0]  scan_out;

  grebe_ccu dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .mark_valid     (mark_valid),
    .mark_data      (mark_data),
    .mark_ready     (mark_ready),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .ack_ready      (ack_ready),
    .grant_valid    (grant_valid),
    .grant_vc       (grant_vc),
    .grant_dest     (grant_dest),
    .credit_return  (credit_return),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control

  string    test_name;
  string    test_list[$];
  bit       powered;
  real      core_period;
  real      ring_period;
  real      core_high;
  real      core_low;
  int       seed;
  int       trace_dest;
  bit       stall_trace;
  int       bench_errors;
  bit       run_finished;
  ccu_model model = new();

  function void bench_fail(string text);
    bench_errors++;
    $display("[%0t] ERROR cycle %0d: %s", $time, cycle, text);
    if (bench_errors + model.errors + ring.errors >= ERROR_LIMIT) abort_run("too many errors");
  endfunction

  function void abort_run(string reason);
    if (run_finished) return;
    run_finished = 1;
    $display("[%0t] %s", $time, reason);
    $display("FIGURE cycles %0d", total_cycles);
    $display("BENCH FAIL: %0d bench errors, %0d model errors, %0d ring errors", bench_errors, model.errors, ring.errors);
    $error("grebe_ccu_tb: %s", reason);
    $finish;
  endfunction

  function void note(string text);
    $display("[%0t] cycle %0d: %s", $time, cycle, text);
  endfunction

  // Clocks
  //
  // Both clocks start low in their declarations. Set low by an initial
  // block, a clock that the simulator starts at one falls at time 0, and
  // the ring driver's draw on that edge shifts every later random draw.

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.205;
    core_high = real'($rtoi(core_period * 500.0)) / 1000.0;
    core_low  = core_period - core_high;
    forever begin
      #(core_low) core_clk = 1;
      #(core_high) core_clk = 0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(ring_period / 2.0) ring_clk = ~ring_clk;
    end
  end

  // Core-side state

  longint cycle;
  longint total_cycles;
  int     core_edges;
  bit     model_active;
  bit     core_reset_by_bench;
  longint reset_entry_total;
  bit     ready_seen;
  longint first_ready_cycle;
  longint first_mark_number;
  longint first_ack_number;
  event   core_tick;

  bit          sample_mark_ready;
  bit          sample_ack_ready;
  bit          sample_grant_valid;
  logic [2:0]  sample_grant_vc;
  logic [9:0]  sample_grant_dest;

  // Receive-layer sources

  typedef struct {
    int         dest;
    int         rx_ts;
    int         tx_ts;
    bit         ce;
    bit         tracked;
    longint     not_before;
    int         id;
    logic [4:0] reserved;
  } mark_item_t;

  typedef struct {
    int         dest;
    int         bytes;
    bit         tracked;
    longint     not_before;
    int         id;
  } ack_item_t;

  typedef struct {
    int     dest;
    int     remaining;
    longint granted;
  } ack_debt_t;

  typedef struct {
    int     rx_ts;
    int     tx_ts;
    bit     ce;
    longint number;
  } held_record_t;

  mark_item_t mark_queue[$];
  mark_item_t mark_current;
  bit         mark_busy;
  int         mark_next_id;
  longint     mark_number_of[1024];
  bit         mark_done_of[1024];
  ack_item_t  ack_queue[$];
  ack_item_t  ack_current;
  bit         ack_busy;
  int         ack_next_id;
  longint     ack_number_of[1024];
  bit         ack_done_of[1024];

  bit         drive_mark_valid;
  logic [63:0] drive_mark_data;
  bit         drive_ack_valid;
  logic [63:0] drive_ack_data;
  logic [7:0] drive_credit;

  // mark generator
  bit         mark_generator_on;
  int         generator_dests[SLICES][$];
  int         generator_slice;
  int         generator_index[SLICES];
  int         generator_ce_permille;
  int         generator_slice_mask;
  int         generator_sample_max;

  // acknowledgment generator
  bit         ack_generator_on;
  bit         ack_auto;
  int         ack_age;
  int         ack_bytes_max;
  ack_debt_t  ack_debts[SLICES][$];
  int         ack_debt_slice;

  // throughput counters
  longint     grant_total;
  longint     mark_total;
  longint     marked_total;
  longint     ack_total;
  longint     mark_offered;
  longint     ack_offered;

  // Grants, credits and the packer

  bit         started;
  longint     start_cycle;
  int         credit_model[VCS];
  int         init_shadow[VCS];
  bit         pulse_history[3][VCS];
  longint     channel_ready_since[VCS];
  longint     grant_count[DESTS];
  longint     last_grant_cycle[DESTS];
  int         slice_last_grant_dest[SLICES];
  longint     slice_last_grant_cycle[SLICES];
  longint     bank_run_start[SLICES][2];
  longint     bank_run_end[SLICES][2];
  int         return_wheel[VCS][RETURN_WHEEL];
  int         return_backlog[VCS];
  bit         packer_hold;
  int         packer_latency_min;
  int         packer_latency_max;
  int         forced_pulses[VCS];
  int         recovery_channel;
  longint     recovery_expect;
  int         recovery_checked;

  // grant bursts from waiting candidates
  int         burst_channel;
  int         burst_waiting;
  bit         burst_member[DESTS];

  // grant cycles of destinations whose pacing is checked to the cycle, each
  // with the number of cycles just before it that carried other grants
  bit         pace_watch[DESTS];
  longint     pace_history[DESTS][$];
  int         pace_blocked[DESTS][$];
  longint     pace_late[DESTS][$];
  longint     last_any_grant;
  int         grant_streak;

  // reactive mark on a grant
  int         react_dest;
  int         react_delay;
  mark_item_t react_item;

  // pending enables, the records that met them, and slice register shadows
  bit           pending_enable[DESTS];
  longint       pending_enable_from[DESTS];
  held_record_t held_records[DESTS][$];
  int           rate_shadow[SLICES];
  int           limit_shadow[SLICES];

  // parallel jobs of the runs
  int         enable_jobs;
  int         audit_jobs;
  int         config_jobs;
  int         loop_jobs;
  int         burst_jobs;
  bit         background_on;
  int         background_dropped;
  int         background_served;
  int         access_count;

  // liveness
  bit         liveness_on;
  longint     liveness_base;

  // expected status bits
  bit         top_status_expected;
  int         drop_count_expected;

  // Ring state

  ring_master  ring = new();
  int          ring_edges;
  int          ring_low_edges;
  bit          ring_reset_by_bench;
  longint      ring_total_edges;

  // Initial values

  initial begin
    bench_errors        = 0;
    run_finished        = 0;
    cycle               = -4;
    total_cycles        = 0;
    core_edges          = 0;
    model_active        = 0;
    core_reset_by_bench = 1;
    reset_entry_total   = 0;
    ready_seen          = 0;
    first_ready_cycle   = -1;
    first_mark_number   = -1;
    first_ack_number    = -1;
    core_rst_n          = 0;
    ring_rst_n          = 0;
    mark_valid          = 0;
    mark_data           = '0;
    ack_valid           = 0;
    ack_data            = '0;
    credit_return       = '0;
    ring_in_valid       = 0;
    ring_in_data        = '0;
    scan_en             = 0;
    test_mode           = 0;
    scan_in             = '0;
    mark_busy           = 0;
    ack_busy            = 0;
    mark_next_id        = 0;
    ack_next_id         = 0;
    drive_mark_valid    = 0;
    drive_mark_data     = '0;
    drive_ack_valid     = 0;
    drive_ack_data      = '0;
    drive_credit        = '0;
    generator_slice     = 0;
    ack_debt_slice      = 0;
    grant_total         = 0;
    mark_total          = 0;
    marked_total        = 0;
    ack_total           = 0;
    mark_offered        = 0;
    ack_offered         = 0;
    started             = 0;
    start_cycle         = 0;
    recovery_checked    = 0;
    last_any_grant      = -FAR;
    grant_streak        = 0;
    react_delay         = 0;
    enable_jobs         = 0;
    audit_jobs          = 0;
    config_jobs         = 0;
    loop_jobs           = 0;
    burst_jobs          = 0;
    background_dropped  = 0;
    background_served   = 0;
    access_count        = 0;
    top_status_expected = 0;
    drop_count_expected = 0;
    ring_edges          = 0;
    ring_reset_by_bench = 1;
    ring_total_edges    = 0;
    ring_low_edges      = 0;
    powered             = 0;
    default_knobs();
    for (int i = 0; i < 1024; i++) begin
      mark_number_of[i] = 0;
      mark_done_of[i]   = 0;
      ack_number_of[i]  = 0;
      ack_done_of[i]    = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      generator_index[s]        = 0;
      slice_last_grant_dest[s]  = -1;
      slice_last_grant_cycle[s] = 0;
      bank_run_start[s]         = '{-FAR, -FAR};
      bank_run_end[s]           = '{-FAR, -FAR};
    end
    clear_core_side();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    split_tests(test_name);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_dest=%d", trace_dest)) trace_dest = -1;
    stall_trace = $test$plusargs("trace_stalls");
    ring_period = 10.0;
    void'($urandom(seed));
  end

  // Traffic, packer and check settings that a test may change
  function void default_knobs();
    mark_generator_on        = 0;
    generator_ce_permille    = 125;
    generator_slice_mask     = 4'hf;
    generator_sample_max     = -1;
    ack_generator_on         = 0;
    ack_auto                 = 0;
    ack_age                  = 40;
    ack_bytes_max            = 0;
    packer_hold              = 0;
    packer_latency_min       = 16;
    packer_latency_max       = 48;
    recovery_channel         = -1;
    recovery_expect          = -1;
    burst_channel            = -1;
    burst_waiting            = 0;
    react_dest               = -1;
    liveness_on              = 1;
    liveness_base            = 300;
    background_on            = 0;
    model.record_latency_min = 2;
    model.record_latency_max = 32;
    model.notice_latency_max = 32;
    model.pace_tolerance     = 0;
  endfunction

  // Everything the core reset clears on the bench side
  function void clear_core_side();
    started = 0;
    for (int v = 0; v < VCS; v++) begin
      credit_model[v]        = 0;
      init_shadow[v]         = INIT_CREDIT_RESET;
      channel_ready_since[v] = 0;
      return_backlog[v]      = 0;
      forced_pulses[v]       = 0;
      for (int k = 0; k < 3; k++) pulse_history[k][v] = 0;
      for (int k = 0; k < RETURN_WHEEL; k++) return_wheel[v][k] = 0;
    end
    for (int d = 0; d < DESTS; d++) begin
      burst_member[d]        = 0;
      pace_watch[d]          = 0;
      pace_history[d].delete();
      pace_blocked[d].delete();
      pace_late[d].delete();
      grant_count[d]         = 0;
      last_grant_cycle[d]    = -FAR;
      pending_enable[d]      = 0;
      pending_enable_from[d] = 0;
      held_records[d].delete();
    end
    for (int s = 0; s < SLICES; s++) begin
      rate_shadow[s]            = DEST_RATE_RESET;
      limit_shadow[s]           = DEST_LIMIT_RESET;
      slice_last_grant_dest[s]  = -1;
    end
    for (int s = 0; s < SLICES; s++) ack_debts[s].delete();
    top_status_expected = 0;
    drop_count_expected = 0;
    react_dest          = -1;
  endfunction

  // Encoding

  function automatic logic [63:0] encode_mark(mark_item_t item);
    logic [63:0] word;
    word = '0;
    word[MARK_DEST_LSB +: DEST_W]  = item.dest[9:0];
    word[MARK_CE_BIT]              = item.ce;
    word[MARK_TX_TS_LSB +: TS_W]   = item.tx_ts[23:0];
    word[MARK_RX_TS_LSB +: TS_W]   = item.rx_ts[23:0];
    word[63:59]                    = item.reserved;
    return word;
  endfunction

  function automatic logic [63:0] encode_ack(ack_item_t item);
    logic [63:0] word;
    word = '0;
    word[ACK_DEST_LSB +: DEST_W]   = item.dest[9:0];
    word[ACK_BYTES_LSB +: BYTES_W] = item.bytes[19:0];
    word[63:ACK_BYTES_LSB + BYTES_W] = 34'({$urandom, $urandom});
    return word;
  endfunction

  function automatic bit local_in_range(int dest);
    return (dest & 255) < DESTS_PER_SLICE;
  endfunction

  // Core monitor
  //
  // Outputs are sampled at the rising edge, before the design updates them,
  // and the bench's inputs change at the falling edge. The edge ends the
  // cycle whose number is held in cycle.

  always @(posedge core_clk) begin
    if (!core_rst_n) core_edges = 0;
    else core_edges++;
    cycle = core_edges - 4;
    total_cycles++;

    sample_mark_ready  = mark_ready;
    sample_ack_ready   = ack_ready;
    sample_grant_valid = grant_valid;
    sample_grant_vc    = grant_vc;
    sample_grant_dest  = grant_dest;

    if (core_rst_n && cycle == 0) begin
      model.reset(0);
      clear_core_side();
      model_active = 1;
      core_reset_by_bench = 0;
    end

    check_reset_outputs();
    if (model_active && cycle >= 0) begin
      handle_grant();
      handle_credits();
    end
    handle_marks();
    handle_acks();
    plan_credit_returns();
    if (model_active && started && liveness_on && cycle > 0 && (cycle % 64) == 0)
      model.check_liveness(cycle, channel_ready_since, liveness_base);
    if (model.errors + bench_errors + ring.errors >= ERROR_LIMIT) abort_run("too many errors");
    -> core_tick;
  end

  always @(negedge core_clk) begin
    mark_valid    <= drive_mark_valid;
    mark_data     <= drive_mark_data;
    ack_valid     <= drive_ack_valid;
    ack_data      <= drive_ack_data;
    credit_return <= drive_credit;
  end

  // No port accepts a transfer while the logic behind it is in reset
  function void check_reset_outputs();
    bit quiet;
    quiet = (!core_rst_n && total_cycles >= reset_entry_total + RESET_ENTRY) ||
            (core_rst_n && !core_reset_by_bench && cycle >= -2 && cycle < SWEEP_CYCLES) ||
            (core_rst_n && core_reset_by_bench && total_cycles >= reset_entry_total + RESET_ENTRY);
    if (core_rst_n && cycle >= 0) begin
      if ($isunknown({mark_ready, ack_ready, grant_valid}))
        bench_fail("mark_ready, ack_ready or grant_valid is unknown after reset");
      if (grant_valid === 1'b1 && $isunknown({grant_dest, grant_vc}))
        bench_fail("grant_dest or grant_vc is unknown with grant_valid high");
    end
    if (quiet) begin
      if (sample_mark_ready === 1'b1) bench_fail("mark_ready is high while the core is in reset or in the SRAM sweep");
      if (sample_ack_ready === 1'b1) bench_fail("ack_ready is high while the core is in reset or in the SRAM sweep");
      if (sample_grant_valid === 1'b1) bench_fail("grant_valid is high while the core is in reset or in the SRAM sweep");
    end
    if (core_rst_n && !core_reset_by_bench && cycle >= 0 && !ready_seen && sample_mark_ready === 1'b1) begin
      ready_seen        = 1;
      first_ready_cycle = cycle;
      if (cycle != SWEEP_CYCLES)
        bench_fail($sformatf("mark_ready rose in cycle %0d after reset, expected the first cycle after the sweep, %0d",
                             cycle, SWEEP_CYCLES));
      if (sample_ack_ready !== 1'b1)
        bench_fail("ack_ready did not rise together with mark_ready after the sweep");
    end
  endfunction

  // Grants
  function void handle_grant();
    int dest;
    int vc;
    int slice;
    if (sample_grant_valid !== 1'b1) return;
    dest  = int'(sample_grant_dest);
    vc    = int'(sample_grant_vc);
    slice = dest >> 8;
    grant_total++;
    if (!started) begin
      bench_fail($sformatf("grant for destination 0x%03x before START", dest));
      return;
    end
    if (vc != (dest & 7))
      bench_fail($sformatf("grant_vc %0d differs from grant_dest[2:0] of destination 0x%03x", vc, dest));
    if (!local_in_range(dest))
      bench_fail($sformatf("grant for out-of-range destination 0x%03x", dest));
    if (credit_model[dest & 7] < 1)
      bench_fail($sformatf("grant for destination 0x%03x on VC %0d without a credit", dest, dest & 7));
    if (recovery_channel == (dest & 7) && recovery_expect >= 0 && cycle != recovery_expect)
      bench_fail($sformatf("grant on VC %0d in cycle %0d, expected in cycle %0d, the second cycle after the returned credit reached the counter",
                           dest & 7, cycle, recovery_expect));
    if (recovery_channel == (dest & 7) && recovery_expect == cycle) begin
      recovery_checked++;
      recovery_expect = -1;
    end
    if (burst_channel == (dest & 7) && burst_member[dest]) begin
      burst_member[dest] = 0;
      burst_waiting--;
    end
    if (pending_enable[dest]) confirm_enable(dest, cycle, rate_shadow[slice], limit_shadow[slice]);
    if (dest == trace_dest)
      note($sformatf("trace: grant 0x%03x, model departure %0d..%0d (slots %0d..%0d), slot now %0d, inflight %0d limit %0d",
                     dest, model.departure_low[dest], model.departure_high[dest], floor_div(model.departure_low[dest], 16),
                     floor_div(model.departure_high[dest], 16), model.slot_at(cycle), model.inflight[dest], model.limit[dest]));
    model.grant(dest, cycle);
    grant_streak   = (last_any_grant == cycle - 1) ? grant_streak + 1 : 1;
    last_any_grant = cycle;
    if (pace_watch[dest]) begin
      pace_history[dest].push_back(cycle);
      pace_blocked[dest].push_back(grant_streak - 1);
      pace_late[dest].push_back(model.pace_exact[dest] ? cycle - model.pace_earliest[dest] : -1);
    end
    grant_count[dest]++;
    last_grant_cycle[dest]         = cycle;
    slice_last_grant_dest[slice]   = dest;
    slice_last_grant_cycle[slice]  = cycle;
    if (bank_run_end[slice][dest & 1] != cycle - 1) bank_run_start[slice][dest & 1] = cycle;
    bank_run_end[slice][dest & 1] = cycle;
    schedule_return(dest & 7);
    if (ack_auto) ack_debts[slice].push_back('{dest: dest, remaining: FLIT_BYTES, granted: cycle});
    if (react_dest == dest) begin
      react_item.not_before = cycle + 1 + react_delay;
      mark_queue.push_front(react_item);
      react_dest = -1;
    end
  endfunction

  // Credit counters, one cycle behind the grant register and two behind the return pulse
  function void handle_credits();
    int value;
    for (int v = 0; v < VCS; v++) begin
      pulse_history[2][v] = pulse_history[1][v];
      pulse_history[1][v] = pulse_history[0][v];
      pulse_history[0][v] = credit_return[v];
    end
    if (!started) return;

    // a channel with a credit and waiting candidates grants in every cycle
    if (burst_channel >= 0 && burst_waiting > 0 && credit_model[burst_channel] >= 1 &&
        !(sample_grant_valid === 1'b1 && int'(sample_grant_vc) == burst_channel))
      bench_fail($sformatf("no grant on VC %0d in cycle %0d with %0d credits and %0d eligible destinations with open windows",
                           burst_channel, cycle, credit_model[burst_channel], burst_waiting));

    for (int v = 0; v < VCS; v++) begin
      value = credit_model[v];
      if (sample_grant_valid === 1'b1 && int'(sample_grant_vc) == v) value--;
      if (pulse_history[2][v]) value++;
      if (value > 255) value = 255;
      if (value < 0) value = 0;
      credit_model[v] = value;
      if (value == 0) channel_ready_since[v] = cycle + 3;
      if (recovery_channel == v && pulse_history[0][v] && value == 0 && !pulse_history[1][v])
        recovery_expect = cycle + 3;
    end
    if (recovery_channel >= 0 && recovery_expect >= 0 && cycle >= recovery_expect) begin
      bench_fail($sformatf("no grant on VC %0d in cycle %0d, the second cycle after the returned credit reached the counter",
                           recovery_channel, recovery_expect));
      recovery_expect = -1;
    end
  endfunction

  function void schedule_return(int vc);
    int latency;
    latency = $urandom_range(packer_latency_max, packer_latency_min);
    return_wheel[vc][int'(positive_mod(cycle + latency, RETURN_WHEEL))]++;
  endfunction

  // Credit pulses for the next cycle
  function void plan_credit_returns();
    int slot;
    slot = int'(positive_mod(cycle + 1, RETURN_WHEEL));
    for (int v = 0; v < VCS; v++) begin
      drive_credit[v] = 0;
      if (model_active) begin
        return_backlog[v] += return_wheel[v][slot];
        return_wheel[v][slot] = 0;
      end
      if (forced_pulses[v] > 0) begin
        drive_credit[v] = 1;
        forced_pulses[v]--;
      end else if (model_active && started && !packer_hold && return_backlog[v] > 0) begin
        drive_credit[v] = 1;
        return_backlog[v]--;
      end
    end
  endfunction

  // Marks
  function void handle_marks();
    if (mark_valid === 1'b1) mark_offered++;
    if (stall_trace && mark_valid === 1'b1 && sample_mark_ready !== 1'b1 && model_active && cycle > SWEEP_CYCLES)
      note($sformatf("trace: mark for 0x%03x held, mark_ready low", mark_current.dest));
    if (mark_valid === 1'b1 && sample_mark_ready === 1'b1 && mark_busy) begin
      mark_transfer(mark_current, cycle + 1);
      mark_busy = 0;
    end
    if (!mark_busy) begin
      if (mark_queue.size() > 0) begin
        if (mark_queue[0].not_before <= cycle + 1) begin
          mark_current = mark_queue.pop_front();
          mark_busy    = 1;
        end
      end else if (mark_generator_on && model_active) begin
        mark_current = generate_mark();
        mark_busy    = 1;
      end
    end
    drive_mark_valid = mark_busy;
    drive_mark_data  = mark_busy ? encode_mark(mark_current) : {$urandom, $urandom};
  endfunction

  function void mark_transfer(mark_item_t item, longint number);
    mark_total++;
    if (item.ce) marked_total++;
    if (item.dest == trace_dest)
      note($sformatf("trace: mark 0x%03x number %0d ce %0d sample %0d", item.dest, number, item.ce,
                     (item.rx_ts - item.tx_ts) & 'hffffff));
    if (first_mark_number < 0 && !core_reset_by_bench) first_mark_number = number;
    mark_number_of[item.id & 1023] = number;
    mark_done_of[item.id & 1023]   = 1;
    if (!local_in_range(item.dest)) begin
      if (model_active) begin
        if (drop_count_expected < 65535) drop_count_expected++;
        top_status_expected = 1;
      end
      return;
    end
    if (model_active) model.record_seen(item.dest, number, pending_enable[item.dest]);
    if (item.tracked && model_active) begin
      if (pending_enable[item.dest])
        held_records[item.dest].push_back('{rx_ts: item.rx_ts, tx_ts: item.tx_ts, ce: item.ce, number: number});
      else
        model.record(item.dest, item.rx_ts, item.tx_ts, item.ce, number);
    end
  endfunction

  // The enable took effect between its start and the given cycle. A record
  // registered meanwhile was dropped if it came before the enable, and
  // applied after it otherwise.
  function void confirm_enable(int dest, longint last, int rate, int limit);
    model.enable(dest, pending_enable_from[dest], last, rate, limit);
    foreach (held_records[dest][i])
      model.record(dest, held_records[dest][i].rx_ts, held_records[dest][i].tx_ts, held_records[dest][i].ce,
                   held_records[dest][i].number, 1);
    held_records[dest].delete();
    pending_enable[dest] = 0;
  endfunction

  function mark_item_t generate_mark();
    mark_item_t item;
    int slice;
    int sample;
    for (int k = 0; k < SLICES; k++) begin
      slice = generator_slice;
      generator_slice = (generator_slice + 1) % SLICES;
      if (generator_slice_mask[slice] && generator_dests[slice].size() > 0) break;
    end
    item.dest = generator_dests[slice][generator_index[slice]];
    generator_index[slice] = (generator_index[slice] + 1) % generator_dests[slice].size();
    item.tx_ts = int'($urandom & 'hffffff);
    if (generator_sample_max >= 0) begin
      sample = $urandom_range(generator_sample_max, 0);
    end else begin
      case ($urandom_range(3, 0))
        0: sample = $urandom_range(2000, 0);
        1: sample = $urandom_range(16383, 0);
        2: sample = $urandom_range(20000, 15000);
        default: sample = int'($urandom & 'hffffff);
      endcase
    end
    item.rx_ts    = (item.tx_ts + sample) & 'hffffff;
    item.ce       = ($urandom_range(999, 0) < generator_ce_permille);
    item.tracked  = 1;
    item.not_before = 0;
    item.id       = mark_next_id++;
    item.reserved = 5'($urandom);
    return item;
  endfunction

  // Acknowledgments
  function void handle_acks();
    if (ack_valid === 1'b1) ack_offered++;
    if (stall_trace && ack_valid === 1'b1 && sample_ack_ready !== 1'b1 && model_active && cycle > SWEEP_CYCLES)
      note($sformatf("trace: acknowledgment for 0x%03x held, ack_ready low", ack_current.dest));
    if (ack_valid === 1'b1 && sample_ack_ready === 1'b1 && ack_busy) begin
      ack_transfer(ack_current, cycle + 1);
      ack_busy = 0;
    end
    if (!ack_busy) begin
      if (ack_queue.size() > 0) begin
        if (ack_queue[0].not_before <= cycle + 1) begin
          ack_current = ack_queue.pop_front();
          ack_busy    = 1;
        end
      end else if (ack_generator_on && model_active) begin
        // take the slices in turn, so the stream spreads over them
        for (int k = 0; k < SLICES && !ack_busy; k++) begin
          int s;
          s = ack_debt_slice;
          ack_debt_slice = (ack_debt_slice + 1) % SLICES;
          if (ack_debts[s].size() > 0 && ack_debts[s][0].granted + ack_age <= cycle) begin
            ack_current.dest       = ack_debts[s][0].dest;
            ack_current.tracked    = 1;
            ack_current.not_before = 0;
            ack_current.id         = ack_next_id++;
            if (ack_bytes_max > 0) begin
              ack_current.bytes = take_debts(s);
            end else begin
              ack_current.bytes = (ack_debts[s][0].remaining == FLIT_BYTES) ? $urandom_range(FLIT_BYTES - 1, 1)
                                                                           : ack_debts[s][0].remaining;
              ack_debts[s][0].remaining -= ack_current.bytes;
              if (ack_debts[s][0].remaining == 0) void'(ack_debts[s].pop_front());
            end
            ack_busy = 1;
          end
        end
      end
    end
    drive_ack_valid = ack_busy;
    drive_ack_data  = ack_busy ? encode_ack(ack_current) : {$urandom, $urandom};
  endfunction

  // Acknowledge up to ack_bytes_max bytes of the destination at the head of
  // a slice's debts, taken from its aged grants in grant order
  function int take_debts(int slice);
    int dest;
    int owed;
    int bytes;
    int left;
    int part;
    dest = ack_debts[slice][0].dest;
    owed = 0;
    foreach (ack_debts[slice][i]) begin
      if (owed >= ack_bytes_max) break;
      if (ack_debts[slice][i].dest == dest && ack_debts[slice][i].granted + ack_age <= cycle)
        owed += ack_debts[slice][i].remaining;
    end
    bytes = $urandom_range((owed < ack_bytes_max) ? owed : ack_bytes_max, 1);
    left  = bytes;
    for (int i = 0; i < ack_debts[slice].size() && left > 0; i++) begin
      if (ack_debts[slice][i].dest != dest || ack_debts[slice][i].granted + ack_age > cycle) continue;
      part = (left < ack_debts[slice][i].remaining) ? left : ack_debts[slice][i].remaining;
      ack_debts[slice][i].remaining -= part;
      left -= part;
      if (ack_debts[slice][i].remaining == 0) begin
        ack_debts[slice].delete(i);
        i--;
      end
    end
    return bytes;
  endfunction

  function void ack_transfer(ack_item_t item, longint number);
    ack_total++;
    if (item.dest == trace_dest)
      note($sformatf("trace: acknowledgment 0x%03x number %0d bytes %0d", item.dest, number, item.bytes));
    if (first_ack_number < 0 && !core_reset_by_bench) first_ack_number = number;
    ack_number_of[item.id & 1023] = number;
    ack_done_of[item.id & 1023]   = 1;
    if (!local_in_range(item.dest)) begin
      if (model_active) begin
        if (drop_count_expected < 65535) drop_count_expected++;
        top_status_expected = 1;
      end
      return;
    end
    if (item.tracked && model_active) model.ack(item.dest, item.bytes, number);
  endfunction

  // Ring driver and monitor

  always @(negedge ring_clk) begin
    logic [47:0] frame;
    if (ring_rst_n && !ring_reset_by_bench && ring.next_frame(cycle, frame)) begin
      ring_in_valid <= 1;
      ring_in_data  <= frame;
    end else begin
      ring_in_valid <= 0;
      ring_in_data  <= 48'({$urandom, $urandom});
    end
  end

  always @(posedge ring_clk) begin
    ring_total_edges++;
    if (!ring_rst_n) begin
      ring_edges = 0;
      ring_low_edges++;
    end else begin
      ring_edges++;
      ring_low_edges = 0;
    end
    if (ring_rst_n && ring_edges >= 4) begin
      if ($isunknown(ring_out_valid)) bench_fail("ring_out_valid is unknown after reset");
      else if (ring_out_valid) begin
        if ($isunknown(ring_out_data)) bench_fail("ring_out_data is unknown with ring_out_valid high");
        else ring.receive(ring_out_data, cycle);
      end
    end
    if (ring_low_edges >= 6 && ring_out_valid === 1'b1)
      bench_fail("ring_out_valid is high during a ring reset");
    -> ring.tick;
  end

  task automatic ring_access(input int node, input bit write, input int address, input logic [31:0] data,
                             output ring_result_t result);
    ring.access(node, write, address, data, result);
  endtask

  task automatic reg_read(input int node, input int address, output logic [31:0] value);
    ring.read(node, address, value);
  endtask

  task automatic reg_write(input int node, input int address, input logic [31:0] value);
    ring.write(node, address, value);
  endtask

  task automatic reg_check(input int node, input int address, input logic [31:0] expected, input string what);
    ring.check(node, address, expected, what);
  endtask

  task automatic reg_expect_error(input int node, input bit write, input int address, input logic [31:0] value,
                                  input string what);
    ring.expect_error(node, write, address, value, what);
  endtask

  // Ring reset, asserted and released between ring edges
  task automatic ring_reset_pulse(input int low_cycles);
    @(negedge ring_clk);
    #(ring_period * 0.1 * real'($urandom_range(3, 1)));
    ring_rst_n          = 0;
    ring_reset_by_bench = 1;
    ring.cut_off();
    repeat (low_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    #(ring_period * 0.1 * real'($urandom_range(3, 1)));
    ring_rst_n = 1;
    wait (ring_edges >= 3);
    ring_reset_by_bench = 0;
    note("ring reset released");
  endtask

  // Core reset, asserted and released between core edges
  task automatic core_reset_assert();
    @(negedge core_clk);
    #(core_period * 0.05 * real'($urandom_range(8, 1)));
    core_rst_n          = 0;
    core_reset_by_bench = 1;
    model_active        = 0;
    ready_seen          = 0;
    first_ready_cycle   = -1;
    first_mark_number   = -1;
    first_ack_number    = -1;
    reset_entry_total   = total_cycles;
    started             = 0;
    mark_generator_on   = 0;
    ack_generator_on    = 0;
    mark_current.tracked = 0;
    ack_current.tracked  = 0;
    foreach (mark_queue[i]) mark_queue[i].tracked = 0;
    foreach (ack_queue[i]) ack_queue[i].tracked = 0;
    for (int v = 0; v < VCS; v++) begin
      return_backlog[v] = 0;
      for (int k = 0; k < RETURN_WHEEL; k++) return_wheel[v][k] = 0;
    end
    for (int s = 0; s < SLICES; s++) ack_debts[s].delete();
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    #(core_period * 0.05 * real'($urandom_range(8, 1)));
    core_rst_n = 1;
  endtask

  // Waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target) @(core_tick);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!ready_seen && waited < 1000) begin
      @(core_tick);
      waited++;
    end
    if (!ready_seen) abort_run("mark_ready never rose after reset");
  endtask

  task automatic wait_grant(input int dest, input longint after, input int timeout, output longint at);
    int waited;
    waited = 0;
    while (last_grant_cycle[dest] <= after && waited < timeout) begin
      @(core_tick);
      waited++;
    end
    at = last_grant_cycle[dest];
    if (at <= after) bench_fail($sformatf("destination 0x%03x not granted within %0d cycles", dest, timeout));
  endtask

  task automatic wait_grant_count(input int dest, input longint count, input int timeout);
    int waited;
    waited = 0;
    while (grant_count[dest] < count && waited < timeout) begin
      @(core_tick);
      waited++;
    end
    if (grant_count[dest] < count)
      bench_fail($sformatf("destination 0x%03x has %0d grants after %0d cycles, expected %0d", dest, grant_count[dest],
                           timeout, count));
  endtask

  // Record sources

  task automatic push_mark(input int dest, input int rtt_ticks, input bit ce, input longint not_before,
                           input bit tracked, output int id);
    mark_item_t item;
    item.dest       = dest;
    item.tx_ts      = int'($urandom & 'hffffff);
    item.rx_ts      = (item.tx_ts + rtt_ticks) & 'hffffff;
    item.ce         = ce;
    item.tracked    = tracked;
    item.not_before = not_before;
    item.id         = mark_next_id++;
    item.reserved   = 5'($urandom);
    mark_done_of[item.id & 1023] = 0;
    id = item.id;
    mark_queue.push_back(item);
  endtask

  task automatic wait_mark(input int id, output longint number);
    int waited;
    waited = 0;
    while (!mark_done_of[id & 1023] && waited < 4000) begin
      @(core_tick);
      waited++;
    end
    if (!mark_done_of[id & 1023]) bench_fail($sformatf("mark %0d was never accepted", id));
    number = mark_number_of[id & 1023];
  endtask

  task automatic send_mark(input int dest, input int rtt_ticks, input bit ce, output longint number);
    int id;
    push_mark(dest, rtt_ticks, ce, 0, 1, id);
    wait_mark(id, number);
  endtask

  task automatic push_ack(input int dest, input int bytes, input longint not_before, input bit tracked,
                          output int id);
    ack_item_t item;
    item.dest       = dest;
    item.bytes      = bytes;
    item.tracked    = tracked;
    item.not_before = not_before;
    item.id         = ack_next_id++;
    ack_done_of[item.id & 1023] = 0;
    id = item.id;
    ack_queue.push_back(item);
  endtask

  task automatic wait_ack(input int id, output longint number);
    int waited;
    waited = 0;
    while (!ack_done_of[id & 1023] && waited < 4000) begin
      @(core_tick);
      waited++;
    end
    if (!ack_done_of[id & 1023]) bench_fail($sformatf("acknowledgment %0d was never accepted", id));
    number = ack_number_of[id & 1023];
  endtask

  task automatic send_ack(input int dest, input int bytes, output longint number);
    int id;
    push_ack(dest, bytes, 0, 1, id);
    wait_ack(id, number);
  endtask

  // Configuration

  function automatic int node_of(int dest);
    return (dest >> 8) + 1;
  endfunction

  task automatic configure_slice(input int slice, input int ai_step, input int period_shift, input int delay_target);
    reg_write(slice + 1, SLICE_AI_STEP, ai_step);
    reg_write(slice + 1, SLICE_PERIOD_SHIFT, period_shift);
    reg_write(slice + 1, SLICE_DELAY_TARGET, delay_target);
    model.ai_step[slice]      = ai_step;
    model.period_shift[slice] = period_shift;
    model.delay_target[slice] = delay_target;
  endtask

  task automatic set_slot_cycles(input int value);
    ring_result_t result;
    longint       error_slots;
    ring_access(NODE_SCHEDULER, 1, SCHED_SLOT_CYCLES, value, result);
    if (!model.slot_cycles_legal(value)) begin
      if (!result.error || result.dropped)
        bench_fail($sformatf("SLOT_CYCLES write of %0d was not rejected with an error response", value));
      return;
    end
    if (result.error || result.dropped) bench_fail($sformatf("SLOT_CYCLES write of %0d failed", value));
    error_slots = model.change_slot_cycles(value, result.sent, result.answered);
    note($sformatf("SLOT_CYCLES is now %0d (bench slot count uncertain by %0d slots across the change)", value, error_slots));
  endtask

  task automatic dest_command(input int dest, input int command);
    int          node;
    logic [31:0] value;
    int          polls;
    node = node_of(dest);
    if (command == 1) begin
      pending_enable[dest]      = 1;
      pending_enable_from[dest] = cycle;
    end
    if (command == 2) model.disable_dest(dest);
    reg_write(node, SLICE_DEST_CTRL, {22'd0, 2'(command), 8'(dest & 255)});
    polls = 0;
    value = 32'h1;
    while (value[0] && polls < 8) begin
      reg_read(node, SLICE_DEST_CTRL, value);
      polls++;
    end
    if (value[0]) bench_fail($sformatf("DEST_CTRL command for destination 0x%03x still pending", dest));
    if (command == 1 && pending_enable[dest]) confirm_enable(dest, cycle, rate_shadow[dest >> 8], limit_shadow[dest >> 8]);
    if (command == 2) model.disable_done(dest, cycle);
  endtask

  task automatic enable_dest(input int dest, input int rate, input int limit);
    int slice;
    slice = dest >> 8;
    if (rate_shadow[slice] != rate) begin
      reg_write(slice + 1, SLICE_DEST_RATE, rate);
      rate_shadow[slice] = rate;
    end
    if (limit_shadow[slice] != limit) begin
      reg_write(slice + 1, SLICE_DEST_LIMIT, limit);
      limit_shadow[slice] = limit;
    end
    dest_command(dest, 1);
  endtask

  task automatic disable_dest(input int dest);
    dest_command(dest, 2);
  endtask

  // Enable a list of destinations, each slice in parallel
  task automatic enable_list(input int dests[$], input int rates[$], input int limits[$]);
    for (int s = 0; s < SLICES; s++) begin
      automatic int slice = s;
      enable_jobs++;
      fork
        begin
          foreach (dests[i]) begin
            if ((dests[i] >> 8) == slice) enable_dest(dests[i], rates[i], limits[i]);
          end
          enable_jobs--;
        end
      join_none
    end
    wait (enable_jobs == 0);
  endtask

  task automatic set_init_credit(input int vc, input int value);
    reg_write(NODE_SCHEDULER, SCHED_INIT_CREDIT + vc, value);
    init_shadow[vc] = value;
  endtask

  task automatic start_grants();
    for (int v = 0; v < VCS; v++) begin
      credit_model[v]        = init_shadow[v];
      channel_ready_since[v] = cycle;
    end
    started     = 1;
    start_cycle = cycle;
    reg_write(NODE_SCHEDULER, SCHED_START, 1);
    reg_check(NODE_SCHEDULER, SCHED_START, 1, "START after the start");
  endtask

  task automatic calibrate_time(input bit quiet);
    ring_result_t result;
    int           slot;
    int           drain;
    ring_access(NODE_SCHEDULER, 0, SCHED_TIME_NOW, 0, result);
    if (result.error || result.dropped) begin
      bench_fail("TIME_NOW read failed");
      return;
    end
    slot  = int'(result.data[15:0]);
    drain = int'(result.data[31:16]);
    void'(model.calibrate(slot, result.sent, result.answered));
    if (quiet && (int'($signed(16'(drain - slot))) > 1 || int'($signed(16'(drain - slot))) < -2))
      bench_fail($sformatf("drain pointer %0d and slot count %0d in a quiet calendar", drain, slot));
  endtask

  // Probes

  task automatic probe(input int dest, input bit window, output logic [63:0] word, output logic [3:0] flags);
    int          node;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    int          polls;
    node = node_of(dest);
    reg_write(node, SLICE_PROBE_SELECT, {23'd0, window, 8'(dest & 255)});
    value = 32'h200;
    polls = 0;
    while (value[9] && polls < 8) begin
      reg_read(node, SLICE_PROBE_SELECT, value);
      polls++;
    end
    if (value[9]) bench_fail($sformatf("probe of destination 0x%03x still pending", dest));
    reg_read(node, SLICE_PROBE_LOW, low);
    reg_read(node, SLICE_PROBE_HIGH, high);
    reg_read(node, SLICE_PROBE_FLAGS, value);
    word  = {high, low};
    flags = value[3:0];
  endtask

  task automatic audit_dest(input int dest);
    logic [63:0] word;
    logic [3:0]  flags;
    probe(dest, 0, word, flags);
    model.check_rate_word(dest, word, cycle);
    model.check_flags(dest, flags);
    probe(dest, 1, word, flags);
    model.check_window_word(dest, word);
  endtask

  task automatic audit_list(input int dests[$]);
    for (int s = 0; s < SLICES; s++) begin
      automatic int slice = s;
      audit_jobs++;
      fork
        begin
          foreach (dests[i]) if ((dests[i] >> 8) == slice) audit_dest(dests[i]);
          audit_jobs--;
        end
      join_none
    end
    wait (audit_jobs == 0);
  endtask

  // Quiet state and final checks

  // Stop feedback, hold the packer's credits until grants stop, then
  // acknowledge everything granted.
  task automatic quiesce();
    longint seen;
    int     idle;
    int     waited;
    mark_generator_on = 0;
    waited = 0;
    while ((mark_busy || mark_queue.size() > 0) && waited < 4000) begin
      @(core_tick);
      waited++;
    end
    packer_hold = 1;
    seen   = grant_total;
    idle   = 0;
    waited = 0;
    while (idle < 300 && waited < 12000) begin
      @(core_tick);
      waited++;
      if (grant_total != seen) begin
        seen = grant_total;
        idle = 0;
      end else begin
        idle++;
      end
    end
    if (idle < 300) bench_fail("grants did not stop after the packer held its credits");
    ack_age          = 0;
    ack_generator_on = 1;
    waited = 0;
    while ((ack_debts[0].size() + ack_debts[1].size() + ack_debts[2].size() + ack_debts[3].size() > 0 ||
            ack_busy || ack_queue.size() > 0) && waited < 8000) begin
      @(core_tick);
      waited++;
    end
    ack_generator_on = 0;
    wait_cycles(100);
  endtask

  task automatic check_credits();
    for (int v = 0; v < VCS; v++)
      reg_check(NODE_SCHEDULER, SCHED_CREDIT + v, credit_model[v], $sformatf("CREDIT[%0d]", v));
  endtask

  // Slice STATUS against the model, and writes that the model follows
  task automatic check_slice_status(input int slice, input string what, input bit clamp_known = 1);
    ring_result_t result;
    ring_access(slice + 1, 0, SLICE_STATUS, 0, result);
    if (result.error || result.dropped) bench_fail($sformatf("%s: read of slice %0d STATUS failed", what, slice));
    else model.check_status(slice, result.data, result.sent, result.answered, what, clamp_known);
  endtask

  task automatic write_slice_status(input int slice, input logic [31:0] value);
    ring_result_t result;
    ring_access(slice + 1, 1, SLICE_STATUS, value, result);
    if (result.error || result.dropped) bench_fail($sformatf("write of 0x%08x to slice %0d STATUS failed", value, slice));
    else model.write_status(slice, value, result.sent, result.answered);
  endtask

  task automatic check_statuses();
    reg_check(NODE_TOP, TOP_STATUS, {31'd0, top_status_expected}, "top STATUS");
    reg_check(NODE_TOP, TOP_DROP_COUNT, drop_count_expected, "DROP_COUNT");
    for (int s = 0; s < SLICES; s++) check_slice_status(s, $sformatf("slice %0d STATUS", s));
    reg_check(NODE_SCHEDULER, SCHED_STATUS, 0, "scheduler STATUS (token rules)");
  endtask

  // The last grant of each slice and its window update
  task automatic check_slice_stamps();
    logic [31:0] value;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_last_grant_dest[s] < 0) continue;
      reg_check(s + 1, SLICE_STAMP_LOCAL, 32'h100 | (slice_last_grant_dest[s] & 255), $sformatf("slice %0d STAMP_LOCAL", s));
      reg_read(s + 1, SLICE_STAMP_TIME, value);
      if (longint'(value) - slice_last_grant_cycle[s] < 1 || longint'(value) - slice_last_grant_cycle[s] > 9)
        bench_fail($sformatf("slice %0d window update at cycle %0d for the grant of cycle %0d", s, value,
                             slice_last_grant_cycle[s]));
    end
  endtask

  task automatic final_checks(input int dests[$]);
    audit_list(dests);
    check_credits();
    check_statuses();
    check_slice_stamps();
    calibrate_time(1);
  endtask

  // Tests named in one run, separated by commas
  function void split_tests(string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        test_list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Power-on of both domains. A later test of the run starts from a reset
  // of each domain, with the bench's settings back at their defaults.
  task automatic power_on(input real ring_ns);
    if (!$value$plusargs("ring_ns=%f", ring_period)) ring_period = ring_ns;
    if (powered) begin
      default_knobs();
      ring_reset_pulse(6);
      core_reset_assert();
      wait_cycles(10);
      core_reset_release();
      wait_ready();
      calibrate_time(1);
      note($sformatf("both domains reset for the next test, ring period %0.3f ns", ring_period));
      return;
    end
    powered     = 1;
    core_rst_n  = 0;
    ring_rst_n  = 0;
    core_reset_by_bench = 1;
    ring_reset_by_bench = 1;
    reset_entry_total   = 0;
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    #(ring_period * 0.2);
    ring_rst_n = 1;
    repeat (4) @(posedge core_clk);
    core_reset_release();
    wait (ring_edges >= 3);
    ring_reset_by_bench = 0;
    wait_ready();
    calibrate_time(1);
    note($sformatf("out of reset, core period %0.3f ns, ring period %0.3f ns, %0d destinations a slice",
                   core_period, ring_period, DESTS_PER_SLICE));
  endtask

  task automatic finish_run();
    if (ring.through.size() > 0) bench_fail($sformatf("%0d frames for nodes 6 and 7 never left the ring", ring.through.size()));
    if (run_finished) return;
    run_finished = 1;
    $display("FIGURE cycles %0d", total_cycles);
    if (bench_errors + model.errors + ring.errors > 0) begin
      $display("BENCH FAIL: %0d bench errors, %0d model errors, %0d ring errors", bench_errors, model.errors, ring.errors);
      $error("grebe_ccu_tb: checks failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    longint limit_cycles;
    if (!$value$plusargs("max_cycles=%d", limit_cycles)) limit_cycles = 120000;
    wait (total_cycles >= limit_cycles);
    abort_run($sformatf("watchdog: run still going after %0d core cycles", limit_cycles));
  end

  `include "ccu_tb_tests.svh"

  // Run selection, one process a test. The tests of a run's list take
  // their turns in order, and the last one ends the run.
  int   test_index;
  event test_turn;

  task automatic wait_turn(input string name);
    while (!(test_index < test_list.size() && test_list[test_index] == name)) @(test_turn);
    if (test_index > 0) note($sformatf("test %s", name));
  endtask

  task automatic next_test();
    test_index++;
    if (test_index >= test_list.size()) finish_run();
    -> test_turn;
  endtask

  initial begin
    #1;
    test_index = 0;
    note($sformatf("run %s", test_name));
    foreach (test_list[i])
      if (!(test_list[i] inside {"workload", "latency", "core_reset", "ring_reset", "one_slice", "collisions", "window",
                                 "credits", "ring", "slot_cycles", "records", "bursts", "status", "light_load",
                                 "token_loop", "full_rate", "reset_entry"}))
        abort_run($sformatf("unknown test %s", test_list[i]));
  end

  initial begin #2; forever begin wait_turn("workload");    test_workload(); next_test(); end end
  initial begin #2; forever begin wait_turn("latency");     test_latency(); next_test(); end end
  initial begin #2; forever begin wait_turn("core_reset");  test_core_reset(); next_test(); end end
  initial begin #2; forever begin wait_turn("ring_reset");  test_ring_reset(); next_test(); end end
  initial begin #2; forever begin wait_turn("one_slice");   test_one_slice(); next_test(); end end
  initial begin #2; forever begin wait_turn("collisions");  test_collisions(); next_test(); end end
  initial begin #2; forever begin wait_turn("window");      test_window(); next_test(); end end
  initial begin #2; forever begin wait_turn("credits");     test_credits(); next_test(); end end
  initial begin #2; forever begin wait_turn("ring");        test_ring(); next_test(); end end
  initial begin #2; forever begin wait_turn("slot_cycles"); test_slot_cycles(); next_test(); end end
  initial begin #2; forever begin wait_turn("records");     test_records(); next_test(); end end
  initial begin #2; forever begin wait_turn("bursts");      test_bursts(); next_test(); end end
  initial begin #2; forever begin wait_turn("status");      test_status(); next_test(); end end
  initial begin #2; forever begin wait_turn("light_load");  test_light_load(); next_test(); end end
  initial begin #2; forever begin wait_turn("token_loop");  test_token_loop(); next_test(); end end
  initial begin #2; forever begin wait_turn("full_rate");   test_full_rate(); next_test(); end end
  initial begin #2; forever begin wait_turn("reset_entry"); test_reset_entry(); next_test(); end end

endmodule
