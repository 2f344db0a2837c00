// grebe-ccu testbench runs

  // Local IDs spread over channels and banks, all in range. The stride is a
  // prime that does not divide DESTS_PER_SLICE, so the IDs do not repeat.
  localparam int SPREAD = (DESTS_PER_SLICE % 37 != 0) ? 37 : 41;

  function automatic int dest_of(int slice, int index);
    return slice * 256 + ((index * SPREAD + 11) % DESTS_PER_SLICE);
  endfunction

  function automatic int index_on_channel(int vc, int nth);
    int found;
    found = 0;
    for (int k = 0; k < DESTS_PER_SLICE; k++) begin
      if (((dest_of(0, k)) & 7) == vc) begin
        if (found == nth) return k;
        found++;
      end
    end
    return 0;
  endfunction

  task automatic use_generator(input int dests[$]);
    for (int s = 0; s < SLICES; s++) begin
      generator_dests[s].delete();
      generator_index[s] = 0;
    end
    foreach (dests[i]) generator_dests[dests[i] >> 8].push_back(dests[i]);
  endtask

  task automatic traffic_on(input int packer_min, input int packer_max);
    packer_latency_min = packer_min;
    packer_latency_max = packer_max;
    packer_hold        = 0;
    ack_auto           = 1;
    ack_age            = 40;
    ack_generator_on   = 1;
    mark_generator_on  = 1;
  endtask

  // Reset values of every register
  task automatic check_reset_values();
    reg_check(NODE_TOP, TOP_ID, ID_TOP, "top ID");
    reg_check(NODE_TOP, TOP_STATUS, {31'd0, top_status_expected}, "top STATUS");
    reg_check(NODE_TOP, TOP_DROP_COUNT, drop_count_expected, "DROP_COUNT");
    for (int s = 0; s < SLICES; s++) begin
      automatic int slice = s;
      config_jobs++;
      fork
        begin
          int node;
          node = slice + 1;
          reg_check(node, SLICE_ID, ID_SLICE + slice, "slice ID");
          check_slice_status(slice, "slice STATUS");
          reg_check(node, SLICE_AI_STEP, AI_STEP_RESET, "AI_STEP");
          reg_check(node, SLICE_PERIOD_SHIFT, PERIOD_SHIFT_RESET, "PERIOD_SHIFT");
          reg_check(node, SLICE_DELAY_TARGET, DELAY_TARGET_RESET, "DELAY_TARGET");
          reg_check(node, SLICE_DEST_RATE, DEST_RATE_RESET, "DEST_RATE");
          reg_check(node, SLICE_DEST_LIMIT, DEST_LIMIT_RESET, "DEST_LIMIT");
          reg_check(node, SLICE_DEST_CTRL, 0, "DEST_CTRL");
          reg_check(node, SLICE_STAMP_LOCAL, 0, "STAMP_LOCAL");
          reg_check(node, SLICE_STAMP_TIME, 0, "slice STAMP_TIME");
          reg_check(node, SLICE_PROBE_SELECT, 0, "PROBE_SELECT");
          reg_check(node, SLICE_PROBE_LOW, 0, "PROBE_LOW");
          reg_check(node, SLICE_PROBE_HIGH, 0, "PROBE_HIGH");
          reg_check(node, SLICE_PROBE_FLAGS, 0, "PROBE_FLAGS");
          config_jobs--;
        end
      join_none
    end
    reg_check(NODE_SCHEDULER, SCHED_ID, ID_SCHED, "scheduler ID");
    reg_check(NODE_SCHEDULER, SCHED_STATUS, 0, "scheduler STATUS");
    reg_check(NODE_SCHEDULER, SCHED_SLOT_CYCLES, SLOT_CYCLES_RESET, "SLOT_CYCLES");
    reg_check(NODE_SCHEDULER, SCHED_START, 0, "START");
    reg_check(NODE_SCHEDULER, SCHED_STAMP_DEST, 0, "STAMP_DEST");
    reg_check(NODE_SCHEDULER, SCHED_STAMP_TIME, 0, "scheduler STAMP_TIME");
    for (int v = 0; v < VCS; v++) begin
      reg_check(NODE_SCHEDULER, SCHED_INIT_CREDIT + v, INIT_CREDIT_RESET, $sformatf("INIT_CREDIT[%0d]", v));
      reg_check(NODE_SCHEDULER, SCHED_CREDIT + v, 0, $sformatf("CREDIT[%0d]", v));
    end
    wait (config_jobs == 0);
  endtask

  // Sustained workload

  localparam int WORKLOAD_WARMUP  = 3000;
  localparam int WORKLOAD_MEASURE = 10000;
  localparam int WORKLOAD_WINDOW  = 1000;
  localparam int WORKLOAD_DESTS   = 32;

  // Fewest transfers in any window of consecutive cycles, and where it starts
  function automatic void worst_window(input byte counts[$], input int width, output int worst, output int at);
    int sum;
    sum = 0;
    for (int i = 0; i < width; i++) sum += counts[i];
    worst = sum;
    at    = 0;
    for (int i = width; i < counts.size(); i++) begin
      sum += counts[i] - counts[i - width];
      if (sum < worst) begin
        worst = sum;
        at    = i - width + 1;
      end
    end
  endfunction

  function automatic string per_thousand(longint count, int cycles);
    return $sformatf("%0.1f", real'(count) * real'(WORKLOAD_WINDOW) / real'(cycles));
  endfunction

  task automatic test_workload();
    int      dests[$];
    int      rates[$];
    int      limits[$];
    int      audit[$];
    int      on_channel[SLICES][VCS];
    byte     grants_in[$];
    byte     marks_in[$];
    byte     acks_in[$];
    longint  grants_before;
    longint  marks_before;
    longint  acks_before;
    longint  offered_marks;
    longint  offered_acks;
    longint  grown_before;
    longint  maybe_before;
    longint  flat_before;
    longint  unknown_before;
    longint  grown;
    longint  maybe;
    longint  flat;
    longint  unknown;
    longint  applied;
    longint  nominal_before;
    longint  nominal;
    longint  probed_before;
    longint  matched_before;
    longint  marked_before;
    longint  measure_from;
    realtime start_ns;
    int      worst_grants;
    int      worst_marks;
    int      worst_acks;
    int      grants_at;
    int      marks_at;
    int      acks_at;
    int      delay_target;

    delay_target = 1000;
    power_on(2.5);
    model.record_latency_max = 64;
    model.notice_latency_max = 64;
    for (int s = 0; s < SLICES; s++) begin
      automatic int slice = s;
      config_jobs++;
      fork
        begin
          configure_slice(slice, 200, 4, delay_target);
          config_jobs--;
        end
      join_none
    end
    wait (config_jobs == 0);
    for (int v = 0; v < VCS; v++) set_init_credit(v, 64);

    // pick 32 destinations a slice, 4 on each VC
    for (int s = 0; s < SLICES; s++) begin
      for (int v = 0; v < VCS; v++) on_channel[s][v] = 0;
      for (int k = 0; k < WORKLOAD_DESTS; k++) begin
        dests.push_back(dest_of(s, k));
        rates.push_back(4095);
        limits.push_back(65536);
        on_channel[s][dest_of(s, k) & 7]++;
        if (k < 4) audit.push_back(dest_of(s, k));
      end
      for (int v = 0; v < VCS; v++)
        if (on_channel[s][v] != WORKLOAD_DESTS / VCS)
          bench_fail($sformatf("slice %0d has %0d workload destinations on VC %0d, expected %0d", s, on_channel[s][v], v,
                               WORKLOAD_DESTS / VCS));
    end
    note($sformatf("enabling %0d destinations", dests.size()));
    enable_list(dests, rates, limits);
    use_generator(dests);
    start_grants();

    // A mark every cycle, slices in turn, half of them with ce set and every
    // sample below the delay target. Acknowledgments take up to 512 granted
    // bytes, and credits come back 6 to 14 cycles after their grants.
    generator_ce_permille = 500;
    generator_sample_max  = 16 * delay_target - 1;
    ack_bytes_max         = 512;
    traffic_on(6, 14);

    // warm up from the start
    wait_until_cycle(start_cycle + WORKLOAD_WARMUP);
    note($sformatf("warm-up of %0d cycles done, measuring %0d cycles", WORKLOAD_WARMUP, WORKLOAD_MEASURE));

    // count every cycle of the measured interval
    grants_before  = grant_total;
    marks_before   = mark_total;
    acks_before    = ack_total;
    offered_marks  = mark_offered;
    offered_acks   = ack_offered;
    grown_before   = model.records_grown;
    maybe_before   = model.records_maybe_grown;
    flat_before    = model.records_flat;
    unknown_before = model.records_unknown;
    nominal_before = model.nominal_grown;
    marked_before  = marked_total;
    measure_from   = cycle + 1;
    start_ns       = $realtime;
    for (int i = 0; i < WORKLOAD_MEASURE; i++) begin
      longint grants_then;
      longint marks_then;
      longint acks_then;
      grants_then = grant_total;
      marks_then  = mark_total;
      acks_then   = ack_total;
      @(core_tick);
      grants_in.push_back(byte'(grant_total - grants_then));
      marks_in.push_back(byte'(mark_total - marks_then));
      acks_in.push_back(byte'(ack_total - acks_then));
      if ((i + 1) % WORKLOAD_WINDOW == 0) begin
        int grants_block;
        int marks_block;
        int acks_block;
        grants_block = 0;
        marks_block  = 0;
        acks_block   = 0;
        for (int k = i + 1 - WORKLOAD_WINDOW; k <= i; k++) begin
          grants_block += grants_in[k];
          marks_block  += marks_in[k];
          acks_block   += acks_in[k];
        end
        note($sformatf("cycles %0d to %0d: %0d grants, %0d marks, %0d acknowledgments", cycle + 1 - WORKLOAD_WINDOW,
                       cycle, grants_block, marks_block, acks_block));
      end
    end
    grown   = model.records_grown - grown_before;
    maybe   = model.records_maybe_grown - maybe_before;
    flat    = model.records_flat - flat_before;
    unknown = model.records_unknown - unknown_before;
    nominal = model.nominal_grown - nominal_before;

    // worst window of each stream, sliding by one cycle
    worst_window(grants_in, WORKLOAD_WINDOW, worst_grants, grants_at);
    worst_window(marks_in, WORKLOAD_WINDOW, worst_marks, marks_at);
    worst_window(acks_in, WORKLOAD_WINDOW, worst_acks, acks_at);
    note($sformatf("measured cycles %0d to %0d (%0d to %0d after the start): %0d grants, %0d marks, %0d acknowledgments",
                   measure_from, cycle, measure_from - start_cycle, cycle - start_cycle, grant_total - grants_before,
                   mark_total - marks_before, ack_total - acks_before));
    note($sformatf("mark_valid was high in %0d and ack_valid in %0d of the %0d cycles", mark_offered - offered_marks,
                   ack_offered - offered_acks, WORKLOAD_MEASURE));
    note($sformatf("average per %0d cycles: %s grants, %s marks, %s acknowledgments", WORKLOAD_WINDOW,
                   per_thousand(grant_total - grants_before, WORKLOAD_MEASURE),
                   per_thousand(mark_total - marks_before, WORKLOAD_MEASURE),
                   per_thousand(ack_total - acks_before, WORKLOAD_MEASURE)));
    note($sformatf("worst %0d-cycle window: %0d grants from cycle %0d, %0d marks from cycle %0d, %0d acknowledgments from cycle %0d",
                   WORKLOAD_WINDOW, worst_grants, measure_from + grants_at, worst_marks, measure_from + marks_at,
                   worst_acks, measure_from + acks_at));

    // A record sends a reschedule when its gap grows, which the model follows
    // from the rate arithmetic. A record for which the model holds several
    // outcomes, or has lost the rate, counts only in the upper bound. The
    // estimate takes every record at the shortest latency, and the final
    // probes show how often that matched the design.
    applied = grown + maybe + flat + unknown;
    note($sformatf("%0d records applied in the measured cycles, %0d of them with ce set", applied,
                   marked_total - marked_before));
    note($sformatf("the gap grew after %0d records, may have grown after %0d, and after %0d marked records the model holds no rate",
                   grown, maybe, unknown));
    if (applied > 0) begin
      note($sformatf("reschedules per mark %0.3f to %0.3f", real'(grown) / real'(applied),
                     real'(grown + maybe + unknown) / real'(applied)));
      note($sformatf("reschedules per mark %0.3f with every record in the rate pipeline %0d cycles after its registration",
                     real'(nominal) / real'(applied), model.record_latency_min));
    end

    $display("FIGURE grant_permille %0d", worst_grants);
    $display("FIGURE mark_permille %0d", worst_marks);
    $display("FIGURE ack_permille %0d", worst_acks);
    $display("FIGURE measure_start_ns %0d", longint'(start_ns));
    $display("FIGURE measure_end_ns %0d", longint'($realtime));
    if (worst_grants < WORKLOAD_WINDOW)
      bench_fail($sformatf("%0d grants in the worst %0d-cycle window, from cycle %0d", worst_grants, WORKLOAD_WINDOW,
                           measure_from + grants_at));
    if (worst_marks < WORKLOAD_WINDOW)
      bench_fail($sformatf("%0d marks in the worst %0d-cycle window, from cycle %0d", worst_marks, WORKLOAD_WINDOW,
                           measure_from + marks_at));
    if (worst_acks < WORKLOAD_WINDOW)
      bench_fail($sformatf("%0d acknowledgments in the worst %0d-cycle window, from cycle %0d", worst_acks,
                           WORKLOAD_WINDOW, measure_from + acks_at));
    note($sformatf("%0d grants were made with the window at or over its limit", model.overrun_grants));

    quiesce();
    note($sformatf("auditing %0d destinations", audit.size()));
    probed_before  = model.nominal_probed;
    matched_before = model.nominal_matched;
    final_checks(audit);
    note($sformatf("the shortest-latency rate and last increase matched %0d of %0d probed rate words",
                   model.nominal_matched - matched_before, model.nominal_probed - probed_before));
  endtask

  // Light mix: few marks, paced destinations and small windows

  task automatic test_light_load();
    int     dests[$];
    int     rates[$];
    int     limits[$];
    int     audit[$];
    int     paced[4];
    longint grants_before;
    longint marks_before;
    longint acks_before;
    longint measure_from;
    longint offered_marks;
    longint offered_acks;
    realtime start_ns;
    paced = '{128, 256, 512, 1024};

    power_on(2.5);
    model.record_latency_max = 64;
    model.notice_latency_max = 64;
    for (int s = 0; s < SLICES; s++) begin
      automatic int slice = s;
      config_jobs++;
      fork
        begin
          configure_slice(slice, 16, 11, 1023);
          config_jobs--;
        end
      join_none
    end
    wait (config_jobs == 0);

    // line-rate destinations first, then the paced and small windows
    for (int group = 0; group < 3; group++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < 32; k++) begin
          int rate;
          int limit;
          int kind;
          rate  = (k % 4 == 3) ? paced[(k / 4) % 4] : 4095;
          limit = (k % 8 == 5) ? 1024 : 65536;
          kind  = (k % 4 == 3) ? 2 : ((k % 8 == 5) ? 1 : 0);
          if (kind != group) continue;
          dests.push_back(dest_of(s, k));
          rates.push_back(rate);
          limits.push_back(limit);
          if (kind != 0 || k < 2) audit.push_back(dest_of(s, k));
        end
      end
    end
    note($sformatf("enabling %0d destinations", dests.size()));
    enable_list(dests, rates, limits);
    use_generator(dests);
    start_grants();
    traffic_on(16, 48);
    generator_ce_permille = 125;

    // warm-up, then the measurement window
    wait_cycles(800);
    grants_before = grant_total;
    marks_before  = mark_total;
    acks_before   = ack_total;
    offered_marks = mark_offered;
    offered_acks  = ack_offered;
    measure_from  = cycle;
    start_ns      = $realtime;
    wait_cycles(2000);
    note($sformatf("measured cycles %0d to %0d: %0d grants, %0d marks, %0d acknowledgments", measure_from, cycle,
                   grant_total - grants_before, mark_total - marks_before, ack_total - acks_before));
    note($sformatf("a mark was offered in %0d cycles and an acknowledgment in %0d cycles of the 2000",
                   mark_offered - offered_marks, ack_offered - offered_acks));
    $display("FIGURE light_grant_permille %0d", (grant_total - grants_before) * 1000 / 2000);
    $display("FIGURE light_mark_permille %0d", (mark_total - marks_before) * 1000 / 2000);
    $display("FIGURE light_ack_permille %0d", (ack_total - acks_before) * 1000 / 2000);
    note($sformatf("measured from %0d ns to %0d ns", longint'(start_ns), longint'($realtime)));
    note($sformatf("%0d grants were made with the window at or over its limit", model.overrun_grants));

    quiesce();
    note($sformatf("auditing %0d destinations", audit.size()));
    final_checks(audit);
  endtask

  // Token loop and full grant rate

  // The margin on the mean covers the odd cycle that the drain waits on its
  // bank, so a loop one cycle longer than planned still fails.
  localparam int  TOKEN_LOOP_CYCLES   = 22;
  localparam real TOKEN_LOOP_MARGIN   = 0.5;
  localparam int  LOOP_FROM           = 2000;
  localparam int  LOOP_TO             = 6000;
  localparam int  LOOP_LIMIT          = (1 << 20) - 1;
  localparam int  FULL_RATE_PER_SLICE = 6;

  typedef struct {
    int     grants;
    longint first;
    longint last;
    int     shortest;
    int     longest;
  } grant_spacing_t;

  // Enable line-rate destinations with wide windows and start on full
  // credits. Every grant is acknowledged and its credit comes back 3 to 12
  // cycles after it, and no mark is sent.
  task automatic start_line_rate(input int dests[$], input int per_slice);
    int rates[$];
    int limits[$];

    power_on(2.5);
    model.notice_latency_max = notice_wait_bound(per_slice);
    for (int v = 0; v < VCS; v++) set_init_credit(v, 255);
    foreach (dests[i]) begin
      rates.push_back(4095);
      limits.push_back(LOOP_LIMIT);
    end
    note($sformatf("enabling %0d destinations at rate 4095 with windows of %0d bytes", dests.size(), LOOP_LIMIT));
    enable_list(dests, rates, limits);

    // acknowledge and return credits from the first grant
    packer_latency_min = 3;
    packer_latency_max = 12;
    packer_hold        = 0;
    ack_auto           = 1;
    ack_age            = 40;
    ack_bytes_max      = 512;
    ack_generator_on   = 1;
    mark_generator_on  = 0;
    start_grants();
    note("started with 255 credits on every VC");
  endtask

  // Record the grants of each destination and of every cycle over the
  // measured interval
  task automatic measure_spacing(input int dests[$], output grant_spacing_t spacing[$], output byte grants_in[$]);
    int index_of[int];
    int block;

    foreach (dests[i]) begin
      index_of[dests[i]] = i;
      spacing.push_back('{grants: 0, first: -1, last: -1, shortest: 0, longest: 0});
    end
    wait_until_cycle(start_cycle + LOOP_FROM - 1);
    note($sformatf("measuring grants over cycles %0d to %0d after the start", LOOP_FROM, LOOP_TO));

    block = 0;
    for (int i = 0; i < LOOP_TO - LOOP_FROM; i++) begin
      longint grants_then;
      grants_then = grant_total;
      @(core_tick);
      grants_in.push_back(byte'(grant_total - grants_then));
      block += int'(grant_total - grants_then);
      if (grant_total != grants_then && index_of.exists(int'(sample_grant_dest))) begin
        int k;
        int interval;
        k = index_of[int'(sample_grant_dest)];
        if (spacing[k].grants > 0) begin
          interval = int'(cycle - spacing[k].last);
          if (spacing[k].grants == 1 || interval < spacing[k].shortest) spacing[k].shortest = interval;
          if (interval > spacing[k].longest) spacing[k].longest = interval;
        end else begin
          spacing[k].first = cycle;
        end
        spacing[k].last = cycle;
        spacing[k].grants++;
      end
      if ((i + 1) % WORKLOAD_WINDOW == 0) begin
        note($sformatf("cycles %0d to %0d: %0d grants", cycle + 1 - WORKLOAD_WINDOW, cycle, block));
        block = 0;
      end
    end
  endtask

  // Report each slice's grants and the mean, shortest and longest number of
  // cycles between two grants of one of its destinations
  task automatic report_spacing(input int dests[$], input grant_spacing_t spacing[$], output real mean[SLICES]);
    for (int s = 0; s < SLICES; s++) begin
      int     members;
      int     grants;
      int     intervals;
      longint span;
      int     shortest;
      int     longest;

      members   = 0;
      grants    = 0;
      intervals = 0;
      span      = 0;
      shortest  = LOOP_TO;
      longest   = 0;
      foreach (dests[i]) begin
        if ((dests[i] >> 8) != s) continue;
        members++;
        grants += spacing[i].grants;
        if (spacing[i].grants < 2) begin
          bench_fail($sformatf("destination 0x%03x has %0d grants in the measured cycles", dests[i], spacing[i].grants));
          continue;
        end
        intervals += spacing[i].grants - 1;
        span      += spacing[i].last - spacing[i].first;
        if (spacing[i].shortest < shortest) shortest = spacing[i].shortest;
        if (spacing[i].longest > longest) longest = spacing[i].longest;
      end
      mean[s] = (intervals > 0) ? real'(span) / real'(intervals) : real'(LOOP_TO - LOOP_FROM);
      note($sformatf("slice %0d: %0d destinations, %0d grants, %0.4f grants a cycle, %0.2f cycles between grants of a destination (%0d to %0d)",
                     s, members, grants, real'(grants) / real'(LOOP_TO - LOOP_FROM), mean[s], shortest, longest));
    end
  endtask

  // Wind down and run the final checks on every destination
  task automatic finish_line_rate(input int dests[$]);
    quiesce();
    note($sformatf("auditing %0d destinations", dests.size()));
    final_checks(dests);
  endtask

  task automatic test_token_loop();
    int             dests[$];
    grant_spacing_t spacing[$];
    byte            grants_in[$];
    real            mean[SLICES];
    int             total;

    // one destination a slice, on VCs 0, 2, 4 and 6
    for (int s = 0; s < SLICES; s++) begin
      dests.push_back(dest_of(s, index_on_channel(2 * s, 0)));
      if ((dests[s] & 7) != 2 * s)
        bench_fail($sformatf("destination 0x%03x of slice %0d is on VC %0d, expected %0d", dests[s], s, dests[s] & 7, 2 * s));
    end
    start_line_rate(dests, 1);
    measure_spacing(dests, spacing, grants_in);
    report_spacing(dests, spacing, mean);
    total = 0;
    foreach (grants_in[i]) total += grants_in[i];
    note($sformatf("%0d grants in %0d cycles, %0.4f grants a cycle", total, LOOP_TO - LOOP_FROM,
                   real'(total) / real'(LOOP_TO - LOOP_FROM)));

    // the loop must not depend on the slice
    for (int s = 0; s < SLICES; s++)
      if (mean[s] > real'(TOKEN_LOOP_CYCLES) + TOKEN_LOOP_MARGIN)
        bench_fail($sformatf("destination 0x%03x alone in slice %0d is granted once in %0.2f cycles, more than %0d",
                             dests[s], s, mean[s], TOKEN_LOOP_CYCLES));
    finish_line_rate(dests);
  endtask

  task automatic test_full_rate();
    int             dests[$];
    int             on_channel[VCS];
    int             in_slice[SLICES][VCS];
    grant_spacing_t spacing[$];
    byte            grants_in[$];
    real            mean[SLICES];
    int             total;
    int             worst;
    int             at;

    // six destinations a slice on six VCs, from VC 2 * slice up
    for (int v = 0; v < VCS; v++) on_channel[v] = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int v = 0; v < VCS; v++) in_slice[s][v] = 0;
      for (int j = 0; j < FULL_RATE_PER_SLICE; j++) begin
        int dest;
        dest = dest_of(s, index_on_channel((2 * s + j) % VCS, 0));
        dests.push_back(dest);
        on_channel[dest & 7]++;
        in_slice[s][dest & 7]++;
      end
    end

    // check the spread over the VCs
    for (int v = 0; v < VCS; v++)
      if (on_channel[v] != dests.size() / VCS)
        bench_fail($sformatf("%0d destinations on VC %0d, expected %0d", on_channel[v], v, dests.size() / VCS));
    for (int s = 0; s < SLICES; s++)
      for (int v = 0; v < VCS; v++)
        if (in_slice[s][v] > 1) bench_fail($sformatf("slice %0d has %0d destinations on VC %0d", s, in_slice[s][v], v));

    start_line_rate(dests, FULL_RATE_PER_SLICE);
    measure_spacing(dests, spacing, grants_in);
    report_spacing(dests, spacing, mean);
    total = 0;
    foreach (grants_in[i]) total += grants_in[i];
    worst_window(grants_in, WORKLOAD_WINDOW, worst, at);
    note($sformatf("%0d grants in %0d cycles, %0.4f grants a cycle", total, LOOP_TO - LOOP_FROM,
                   real'(total) / real'(LOOP_TO - LOOP_FROM)));
    note($sformatf("worst %0d-cycle window: %0d grants from cycle %0d after the start", WORKLOAD_WINDOW, worst,
                   LOOP_FROM + at));
    $display("FIGURE full_rate_grant_permille %0d", worst);
    if (worst < WORKLOAD_WINDOW)
      bench_fail($sformatf("%0d grants from %0d destinations in the worst %0d-cycle window, from cycle %0d after the start",
                           worst, dests.size(), WORKLOAD_WINDOW, LOOP_FROM + at));
    finish_line_rate(dests);
  endtask

  // Latency bounds

  task automatic measure_grant_latency(input int dest, input longint at, inout longint worst);
    logic [31:0] local_stamp;
    logic [31:0] time_stamp;
    longint      latency;
    wait_until_cycle(at + 12);
    reg_read(node_of(dest), SLICE_STAMP_LOCAL, local_stamp);
    reg_read(node_of(dest), SLICE_STAMP_TIME, time_stamp);
    if (local_stamp != (32'h100 | (dest & 255)))
      bench_fail($sformatf("STAMP_LOCAL 0x%03x after the grant of destination 0x%03x", local_stamp, dest));
    latency = longint'(time_stamp) - at;
    note($sformatf("grant of 0x%03x in cycle %0d, window update in cycle %0d: %0d cycles", dest, at, time_stamp, latency));
    if (latency < 1 || latency > 9)
      bench_fail($sformatf("grant to window update took %0d cycles, bound 9", latency));
    if (latency > worst) worst = latency;
  endtask

  task automatic measure_mark_latency(input int dest, input longint number, input string state, input bit reschedule,
                                      inout longint worst);
    logic [31:0] dest_stamp;
    logic [31:0] time_stamp;
    longint      latency;
    wait_until_cycle(number + 24);
    reg_read(NODE_SCHEDULER, SCHED_STAMP_DEST, dest_stamp);
    reg_read(NODE_SCHEDULER, SCHED_STAMP_TIME, time_stamp);
    if (!dest_stamp[12] || dest_stamp[9:0] != dest[9:0])
      bench_fail($sformatf("STAMP_DEST 0x%04x after the mark for destination 0x%03x", dest_stamp, dest));
    if (reschedule && !dest_stamp[10])
      bench_fail($sformatf("the mark for a %s destination wrote an insert, expected a reschedule", state));
    latency = longint'(time_stamp) - number;
    note($sformatf("mark for %s destination 0x%03x in cycle %0d, %s written in cycle %0d: %0d cycles", state, dest, number,
                   dest_stamp[10] ? "reschedule" : "insert", time_stamp, latency));
    if (latency < 1 || latency > 15)
      bench_fail($sformatf("mark to updated calendar entry took %0d cycles for a %s destination, bound 15", latency, state));
    if (latency > worst) worst = latency;
  endtask

  // Read back the calendar entry of a grant notice taken with nothing else to
  // do in its slice, and hold it to the cycle that the notice pointer gives
  task automatic measure_notice_turn(input int dest, input longint granted, input bit moved, input string step);
    logic [31:0] dest_stamp;
    logic [31:0] time_stamp;
    longint      latency;
    longint      expected;
    wait_until_cycle(granted + 24);
    reg_read(NODE_SCHEDULER, SCHED_STAMP_DEST, dest_stamp);
    reg_read(NODE_SCHEDULER, SCHED_STAMP_TIME, time_stamp);
    if (!dest_stamp[12] || dest_stamp[10] || dest_stamp[9:0] != dest[9:0])
      bench_fail($sformatf("STAMP_DEST 0x%04x after the grant notice of destination 0x%03x, expected its insert", dest_stamp,
                           dest));
    latency  = longint'(time_stamp) - granted;
    expected = GRANT_TO_INSERT + moved;
    note($sformatf("grant notice of 0x%03x (%s): grant in cycle %0d, insert written in cycle %0d, %0d cycles", dest, step,
                   granted, time_stamp, latency));
    if (latency != expected)
      bench_fail($sformatf("grant notice of 0x%03x (%s) reached the calendar %0d cycles after its grant, expected %0d",
                           dest, step, latency, expected));
  endtask

  // Walk the notice pointer of slice 1 over the whole local ID range: up from
  // 0 to the top ID, a wrap to the ID below it, and up again by one
  task automatic notice_pointer_walk();
    int     top;
    int     below;
    longint granted;
    longint number;
    top   = 256 + DESTS_PER_SLICE - 1;
    below = top - 1;
    enable_dest(top, 64, 256);
    wait_grant(top, -FAR, 3000, granted);
    measure_notice_turn(top, granted, 1, "pointer moves up from 0");
    send_ack(top, FLIT_BYTES, number);
    wait_grant(top, granted, 3000, granted);
    measure_notice_turn(top, granted, 0, "pointer already at the ID");
    enable_dest(below, 64, 256);
    wait_grant(below, -FAR, 3000, granted);
    measure_notice_turn(below, granted, 1, "pointer wraps from the top ID");
    send_ack(top, FLIT_BYTES, number);
    wait_grant(top, granted, 3000, granted);
    measure_notice_turn(top, granted, 1, "pointer moves up by one");
    wait_cycles(40);
    audit_list('{top, below});
  endtask

  task automatic test_latency();
    longint worst_mark;
    longint worst_grant;
    longint granted;
    longint number;
    longint last;
    int     id;
    int     dest;
    worst_mark  = -1000;
    worst_grant = -1000;

    power_on(10.0);
    configure_slice(0, 0, PERIOD_SHIFT_RESET, DELAY_TARGET_RESET);
    configure_slice(3, 0, PERIOD_SHIFT_RESET, DELAY_TARGET_RESET);
    model.record_latency_max = 16;
    model.notice_latency_max = 16;
    start_grants();

    for (int i = 0; i < 2; i++) begin
      dest = dest_of(i * 3, 5 + i);
      enable_dest(dest, 64, 256);
      wait_grant(dest, -FAR, 3000, granted);
      measure_grant_latency(dest, granted, worst_grant);

      // waiting: the grant's insert is in the calendar and its window closed
      wait_until_cycle(granted + 40);
      send_mark(dest, 100, 1, number);
      measure_mark_latency(dest, number, "waiting", 1, worst_mark);

      // eligible: the entry has drained and the closed window holds it
      wait_until_cycle(model.cycle_of_slot(floor_div(model.departure_high[dest], 16) + 2) + 60);
      send_mark(dest, 100, 1, number);
      measure_mark_latency(dest, number, "eligible", 1, worst_mark);

      // out: an acknowledgment opens the window, and a mark follows the grant
      for (int delay = 0; delay < 2; delay++) begin
        wait_until_cycle(model.cycle_of_slot(floor_div(model.departure_high[dest], 16) + 2) + 60);
        last = last_grant_cycle[dest];
        react_item.dest       = dest;
        react_item.tx_ts      = int'($urandom & 'hffffff);
        react_item.rx_ts      = (react_item.tx_ts + 100) & 'hffffff;
        react_item.ce         = 1;
        react_item.tracked    = 1;
        react_item.id         = mark_next_id++;
        react_item.reserved   = 5'($urandom);
        mark_done_of[react_item.id & 1023] = 0;
        id          = react_item.id;
        react_delay = delay * 2;
        react_dest  = dest;
        send_ack(dest, FLIT_BYTES, number);
        wait_grant(dest, last, 3000, granted);
        wait_mark(id, number);
        if (number > granted + 4)
          bench_fail("the mark meant for an out destination came too late");
        measure_mark_latency(dest, number, "out", 0, worst_mark);
        measure_grant_latency(dest, granted, worst_grant);
      end
      wait_cycles(40);
      audit_dest(dest);
    end
    notice_pointer_walk();

    $display("FIGURE mark_latency_cycles %0d", worst_mark);
    $display("FIGURE grant_latency_cycles %0d", worst_grant);
    if (worst_mark > 15) bench_fail($sformatf("worst mark latency %0d cycles over the bound of 15", worst_mark));
    if (worst_grant > 9) bench_fail($sformatf("worst grant latency %0d cycles over the bound of 9", worst_grant));
    check_statuses();
  endtask

  // Core reset alone

  task automatic core_reset_across_accesses();
    ring_result_t result;
    int           node;
    int           address;
    int           value;
    int           expected;
    int           outcomes[3];
    real          delay;
    outcomes = '{0, 0, 0};
    for (int trial = 0; trial < 20; trial++) begin
      node     = (trial % 2) ? NODE_SCHEDULER : 2;
      address  = (trial % 2) ? SCHED_SLOT_CYCLES : SLICE_AI_STEP;
      value    = (trial % 2) ? 5 : 99;
      expected = (trial % 2) ? SLOT_CYCLES_RESET : AI_STEP_RESET;
      delay    = 1.6 * trial;
      fork
        ring_access(node, 1, address, value, result);
        begin
          wait (ring.queue.size() == 0);
          @(posedge ring_clk);
          #(delay);
          core_reset_assert();
          wait_cycles(10 + 7 * (trial % 3));
          core_reset_release();
        end
      join
      if (result.timed_out) outcomes[2]++;
      else if (result.error) outcomes[1]++;
      else outcomes[0]++;
      wait_ready();
      reg_check(node, address, expected, "register written across a core reset");
    end
    note($sformatf("core reset across a write: %0d completed before the reset, %0d answered with an error, %0d lost",
                   outcomes[0], outcomes[1], outcomes[2]));
    if (outcomes[1] == 0) bench_fail("no write was cut off by a core reset");
  endtask

  task automatic test_core_reset();
    int           dests[$];
    int           rates[$];
    int           limits[$];
    int           old_dests[$];
    int           id;
    ring_result_t result;

    power_on(2.5);

    // configuration that the reset must clear
    configure_slice(1, 7, 5, 300);
    reg_write(3, SLICE_DEST_RATE, 77);
    rate_shadow[2] = 77;
    set_init_credit(3, 9);
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 8; k++) begin
        dests.push_back(dest_of(s, k));
        rates.push_back((k % 3 == 0) ? 300 : 4095);
        limits.push_back(65536);
      end
    enable_list(dests, rates, limits);
    use_generator(dests);
    start_grants();
    traffic_on(16, 48);
    wait_cycles(1500);
    old_dests = '{dest_of(0, 0), dest_of(1, 3), dest_of(2, 6), dest_of(3, 1)};

    // reset in mid-traffic, with the receive layer and the packer still busy
    note("core reset asserted in mid-traffic");
    core_reset_assert();
    mark_busy = 0;
    mark_queue.delete();
    ack_busy = 0;
    ack_queue.delete();
    push_mark(dest_of(1, 40), 300, 1, 0, 0, id);
    push_ack(dest_of(2, 41), 1000, 0, 0, id);
    loop_jobs = 2;
    fork
      begin
        ring_result_t answer;
        ring_access(NODE_SCHEDULER, 0, SCHED_ID, 0, answer);
        if (!answer.error) bench_fail("a read of the scheduler while the core is in reset was answered without an error");
        loop_jobs--;
      end
      begin
        ring_result_t answer;
        ring_access(1, 0, SLICE_ID, 0, answer);
        if (!answer.error) bench_fail("a read of slice 0 while the core is in reset was answered without an error");
        loop_jobs--;
      end
    join_none
    for (int i = 0; i < 10; i++) begin
      for (int v = 0; v < VCS; v++) forced_pulses[v] = 1;
      wait_cycles(3);
    end
    wait_cycles(10);
    core_reset_release();
    wait (loop_jobs == 0);

    // accesses from the first cycle after the reset, through the sweep
    wait_until_cycle(0);
    access_count = 0;
    loop_jobs = 4;
    fork
      begin
        ring_result_t answer;
        wait_until_cycle(SWEEP_CYCLES);
        ring_access(4, 0, SLICE_ID, 0, answer);
        if (answer.error) bench_fail("an access issued in the first cycle after the sweep got an error response");
        else if (answer.data != ID_SLICE + 3) bench_fail("slice 3 ID wrong after the sweep");
        loop_jobs--;
      end
    join_none
    for (int n = 0; n < 3; n++) begin
      automatic int node = (n == 0) ? NODE_TOP : ((n == 1) ? 2 : NODE_SCHEDULER);
      fork
        begin
          ring_result_t answer;
          while (cycle < 2 * SWEEP_CYCLES + 40) begin
            ring_access(node, 0, 0, 0, answer);
            access_count++;
            if (answer.answered < SWEEP_CYCLES && !answer.error)
              bench_fail($sformatf("node %0d answered a read in cycle %0d, inside the SRAM sweep, without an error",
                                   node, answer.answered));
            if (answer.sent >= SWEEP_CYCLES && answer.error)
              bench_fail($sformatf("node %0d answered a read issued in cycle %0d, after the sweep, with an error",
                                   node, answer.sent));
          end
          loop_jobs--;
        end
      join_none
    end
    wait (loop_jobs == 0);
    note($sformatf("%0d accesses across the sweep; mark_ready rose in cycle %0d", access_count, first_ready_cycle));
    if (first_mark_number != SWEEP_CYCLES + 1)
      bench_fail($sformatf("first mark after the reset registered in cycle %0d, expected %0d", first_mark_number, SWEEP_CYCLES + 1));
    if (first_ack_number != SWEEP_CYCLES + 1)
      bench_fail($sformatf("first acknowledgment after the reset registered in cycle %0d, expected %0d", first_ack_number, SWEEP_CYCLES + 1));

    // the first acknowledgment found no bytes in flight
    model.slice_clamped[2] = 1;
    check_reset_values();
    foreach (old_dests[i]) audit_dest(old_dests[i]);
    wait_cycles(200);

    // restart; VC 7 stays idle so its counter shows the initial credit
    dests.delete();
    rates.delete();
    limits.delete();
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 6; k++)
        if ((dest_of(s, k) & 7) != 7) begin
          dests.push_back(dest_of(s, k));
          rates.push_back((k % 2) ? 500 : 4095);
          limits.push_back(65536);
        end
    enable_list(dests, rates, limits);
    use_generator(dests);
    start_grants();
    reg_check(NODE_SCHEDULER, SCHED_CREDIT + 7, INIT_CREDIT_RESET, "CREDIT[7] after a reset with credit pulses in reset");
    traffic_on(16, 48);
    wait_cycles(1000);
    quiesce();
    final_checks(dests);

    core_reset_across_accesses();
    check_statuses();
  endtask

  // Core reset entered while both streams transfer in every cycle
  // The interface specification (section "Resets") has the partitions enter
  // reset on the third rising edge after core_rst_n is sampled low, and the
  // records that the top accepts in those cycles are lost with the rest of
  // the core state. Each trial holds mark_valid and ack_valid high across
  // the entry, so records of both streams are accepted at the last two edges
  // before mark_ready and ack_ready fall, and after the sweep no register may
  // show any of them: the top's STATUS and DROP_COUNT (records with an
  // out-of-range local ID), each slice's STATUS (bit 1, a record of a
  // destination that is not enabled, as every destination is after the
  // reset; bit 0, an acknowledgment clamped, as nothing is in flight) and
  // the scheduler's STATUS. Even trials send in-range records to the four
  // slices in turn, odd trials out-of-range ones. The last part sends each
  // slice a mark of a destination that is not enabled, and an out-of-range
  // mark and acknowledgment, and sees the slices' STATUS bit 1, the top's
  // STATUS and DROP_COUNT show them.

  localparam int ENTRY_TRIALS  = 8;
  localparam int ENTRY_RECORDS = 64;
  localparam int ENTRY_SETTLE  = 64;

  task automatic test_reset_entry();
    int     id;
    int     dest;
    int     locals_out;
    bit     out_of_range;
    bit     ready_was[$];
    bit     mark_moved[$];
    bit     ack_moved[$];
    longint marks_before;
    longint acks_before;
    int     last;
    longint number;

    power_on(2.5);
    locals_out = 256 - DESTS_PER_SLICE;
    if (locals_out == 0) note("every local ID is in range, so the trials send in-range records only");

    for (int trial = 0; trial < ENTRY_TRIALS; trial++) begin
      out_of_range = (trial % 2 == 1) && (locals_out > 0);

      // a stream that outlasts the reset's entry, each record in its own
      // cycle; the bench's cycle count reads -4 while core_rst_n is low, so
      // the records are due from before that
      for (int i = 0; i < ENTRY_RECORDS; i++) begin
        dest = out_of_range ? ((i % SLICES) * 256 + DESTS_PER_SLICE + (i + trial) % locals_out)
                            : dest_of(i % SLICES, i + ENTRY_RECORDS * trial);
        push_mark(dest, 100 + 16 * i, i % 2, -FAR, 0, id);
        push_ack(dest, 1 + i, -FAR, 0, id);
      end
      wait_cycles(4 + trial);

      // assert the reset and follow the handshakes edge by edge until both
      // readies are seen low
      core_reset_assert();
      ready_was.delete();
      mark_moved.delete();
      ack_moved.delete();
      for (int edge_count = 0; edge_count < 3 * RESET_ENTRY; edge_count++) begin
        marks_before = mark_total;
        acks_before  = ack_total;
        @(core_tick);
        ready_was.push_back(sample_mark_ready === 1'b1 && sample_ack_ready === 1'b1);
        mark_moved.push_back(mark_total != marks_before);
        ack_moved.push_back(ack_total != acks_before);
        if (sample_mark_ready !== 1'b1 && sample_ack_ready !== 1'b1) break;
      end
      last = ready_was.size() - 1;
      if (ready_was[last] || last < 2) begin
        bench_fail($sformatf("reset entry trial %0d: the readies did not fall together within %0d edges of the reset",
                             trial, 3 * RESET_ENTRY));
      end else if (!(ready_was[last - 1] && ready_was[last - 2] && mark_moved[last - 1] && mark_moved[last - 2] &&
                     ack_moved[last - 1] && ack_moved[last - 2])) begin
        bench_fail($sformatf("reset entry trial %0d: no mark and acknowledgment at each of the last two edges before the readies fell, so the trial does not test the entry (edges from the reset: ready %p, mark %p, acknowledgment %p)",
                             trial, ready_was, mark_moved, ack_moved));
      end

      // withdraw the rest of the stream while the core is in reset
      mark_queue.delete();
      ack_queue.delete();
      mark_busy = 0;
      ack_busy  = 0;
      wait_cycles(8 + trial % 4);
      core_reset_release();
      wait_ready();
      wait_cycles(ENTRY_SETTLE);

      // nothing accepted before the entry may show after the reset
      reg_check(NODE_TOP, TOP_STATUS, 0, $sformatf("top STATUS after reset entry trial %0d", trial));
      reg_check(NODE_TOP, TOP_DROP_COUNT, 0, $sformatf("DROP_COUNT after reset entry trial %0d", trial));
      for (int s = 0; s < SLICES; s++) expect_status(s, 0, $sformatf("after reset entry trial %0d", trial));
      reg_check(NODE_SCHEDULER, SCHED_STATUS, 0, $sformatf("scheduler STATUS after reset entry trial %0d", trial));
    end
    note($sformatf("%0d core resets entered with a mark and an acknowledgment at each of the last two edges",
                   ENTRY_TRIALS));

    // records of these kinds after the sweep show in these registers
    for (int s = 0; s < SLICES; s++) begin
      drop_one(dest_of(s, 3 + s));
      expect_status(s, 2, $sformatf("after a record of 0x%03x, not enabled, after the reset entries", dest_of(s, 3 + s)));
    end
    if (locals_out > 0) begin
      push_ack(2 * 256 + DESTS_PER_SLICE, 7, 0, 1, id);
      wait_ack(id, number);
      push_mark(1 * 256 + 255, 100, 0, 0, 1, id);
      wait_mark(id, number);
      wait_until_cycle(number + 16);
    end
    check_statuses();
    if (locals_out > 0 && drop_count_expected != 2)
      bench_fail($sformatf("the bench expects DROP_COUNT %0d after two out-of-range records", drop_count_expected));
  endtask

  // Ring reset alone

  task automatic test_ring_reset();
    int           dests[$];
    int           rates[$];
    int           limits[$];
    ring_result_t first;
    ring_result_t result;
    logic [31:0]  value;
    logic [31:0]  again;
    int           old_limit;
    int           outcomes[2];

    power_on(10.0);
    configure_slice(2, 21, 11, 1023);
    set_init_credit(6, 40);
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 4; k++) begin
        dests.push_back(dest_of(s, k));
        rates.push_back((k == 3) ? 256 : 4095);
        limits.push_back(65536);
      end
    enable_list(dests, rates, limits);
    use_generator(dests);
    start_grants();
    traffic_on(16, 48);
    wait_cycles(600);

    // accesses in flight on every node
    background_on      = 1;
    background_dropped = 0;
    background_served  = 0;
    loop_jobs          = 6;
    for (int n = 0; n < 6; n++) begin
      automatic int node = n;
      fork
        begin
          ring_result_t answer;
          logic [31:0]  identity;
          identity = (node == 0) ? ID_TOP : ((node == NODE_SCHEDULER) ? ID_SCHED : ID_SLICE + node - 1);
          while (background_on) begin
            ring_access(node, 0, 0, 0, answer);
            if (answer.dropped) background_dropped++;
            else begin
              background_served++;
              if (answer.error || answer.data != identity)
                bench_fail($sformatf("node %0d ID read returned 0x%08x error %0d", node, answer.data, answer.error));
            end
          end
          loop_jobs--;
        end
      join_none
    end
    wait_cycles(300);
    background_on = 0;

    // the first frame after the reset goes out in the first ring cycle after it ends
    note("ring reset asserted in mid-traffic");
    fork
      ring_reset_pulse(4);
      begin
        wait (ring_rst_n == 0);
        ring_access(NODE_SCHEDULER, 0, SCHED_ID, 0, first);
      end
    join
    wait (loop_jobs == 0);
    if (first.error || first.dropped || first.data != ID_SCHED)
      bench_fail("the access in the first ring cycle after the ring reset was not served");
    note($sformatf("ring reset: %0d background accesses cut off, %0d served", background_dropped, background_served));
    if (background_dropped == 0) bench_fail("the ring reset cut off no access in flight");

    // core state and configuration stay
    reg_check(3, SLICE_AI_STEP, 21, "AI_STEP after a ring reset");
    reg_check(NODE_SCHEDULER, SCHED_INIT_CREDIT + 6, 40, "INIT_CREDIT[6] after a ring reset");
    reg_check(NODE_SCHEDULER, SCHED_START, 1, "START after a ring reset");

    // ring reset between request and acknowledge of a write
    outcomes = '{0, 0};
    for (int trial = 0; trial < 10; trial++) begin
      old_limit = limit_shadow[3];
      fork
        ring_access(4, 1, SLICE_DEST_LIMIT, 5000 + trial, result);
        begin
          wait (ring.queue.size() == 0);
          #(ring_period * (2.0 + 1.1 * trial));
          ring_reset_pulse(3);
        end
      join
      if (result.dropped) outcomes[1]++;
      else outcomes[0]++;
      reg_read(4, SLICE_DEST_LIMIT, value);
      if (value != old_limit && value != 5000 + trial)
        bench_fail($sformatf("DEST_LIMIT reads %0d after a cut-off write of %0d over %0d", value, 5000 + trial, old_limit));
      wait_cycles(200);
      reg_read(4, SLICE_DEST_LIMIT, again);
      if (again != value) bench_fail("a write cut off by a ring reset was performed later");
      limit_shadow[3] = value;
    end
    note($sformatf("ring reset across a write: %0d completed, %0d cut off", outcomes[0], outcomes[1]));
    if (outcomes[1] == 0) bench_fail("no write was cut off by a ring reset");

    quiesce();
    final_checks(dests);
  endtask

  // All traffic into one slice

  // Check one window against the load rules of one slice. Every count may be
  // off by the tokens and records held at the ends of the window, at most one
  // for each destination in play.
  task automatic measure_one_slice(input string phase, input int dests[$], input int cycles, input bit no_moves);
    longint grants_before;
    longint marks_before;
    longint acks_before;
    longint offered_marks;
    longint offered_acks;
    longint counts_before[$];
    longint grants;
    longint marks;
    longint acks;
    longint slack;
    longint fewest;
    longint most;
    int     idle;

    foreach (dests[i]) counts_before.push_back(grant_count[dests[i]]);
    grants_before = grant_total;
    marks_before  = mark_total;
    acks_before   = ack_total;
    offered_marks = mark_offered;
    offered_acks  = ack_offered;
    wait_cycles(cycles);
    grants = grant_total - grants_before;
    marks  = mark_total - marks_before;
    acks   = ack_total - acks_before;
    slack  = dests.size();
    note($sformatf("%s: %0d grants, %0d marks and %0d acknowledgments in %0d cycles", phase, grants, marks, acks,
                   cycles));

    // the sources must keep a record waiting at both ports
    if (mark_offered - offered_marks < cycles - 1 || ack_offered - offered_acks < cycles - 1)
      bench_fail($sformatf("%s: a mark was offered in %0d cycles and an acknowledgment in %0d of %0d", phase,
                           mark_offered - offered_marks, ack_offered - offered_acks, cycles));

    // table lane: 2 (g + r) <= 1, reached while the lane is busy
    if (2 * grants > cycles + 2 * slack)
      bench_fail($sformatf("%s: %0d grants in %0d cycles, above the table lane's one grant in two cycles", phase, grants,
                           cycles));
    if (no_moves && 2 * grants < cycles - 2 * slack)
      bench_fail($sformatf("%s: %0d grants in %0d cycles with no reschedule, below the table lane's one grant in two cycles",
                           phase, grants, cycles));

    // rate pipeline: notices and records in turn, m >= g / 2
    if (2 * marks < grants - slack)
      bench_fail($sformatf("%s: %0d marks against %0d grants, records did not get every second turn", phase, marks, grants));

    // window tracker: an acknowledgment waits only for a grant in its bank, a >= 1 - g
    if (acks < cycles - grants - slack)
      bench_fail($sformatf("%s: %0d acknowledgments against %0d grants in %0d cycles", phase, acks, grants, cycles));

    // no destination starves
    idle   = 0;
    fewest = grants;
    most   = 0;
    foreach (dests[i]) begin
      if (grant_count[dests[i]] == counts_before[i]) idle++;
      fewest = min2(fewest, grant_count[dests[i]] - counts_before[i]);
      most   = max2(most, grant_count[dests[i]] - counts_before[i]);
    end
    note($sformatf("%s: %0d to %0d grants a destination", phase, fewest, most));
    if (idle > 0) bench_fail($sformatf("%s: %0d destinations were never granted in %0d cycles", phase, idle, cycles));
  endtask

  // A command or a probe waits while its window bank takes a grant in every
  // cycle. In such a burst the second of two writes is refused when the first
  // is a command (variant 0, the enable of a new destination) or a probe
  // (variant 1), and a command written behind a waiting probe is taken, the
  // probe still reading its own destination (variant 2). Acknowledgments of
  // no bytes for the bank pile up behind the grants meanwhile.
  task automatic pending_in_burst(input int slice, input int target, input int other, input int fresh, input int idle,
                                  input int variant);
    ring_result_t first;
    ring_result_t second;
    logic [31:0]  value;
    logic [31:0]  low;
    logic [31:0]  high;
    int           waited;
    int           bank;
    int           node;
    int           id;
    longint       number;
    string        what;
    bank = target & 1;
    node = slice + 1;
    what = (variant == 0) ? "DEST_CTRL after DEST_CTRL"
         : ((variant == 1) ? "PROBE_SELECT after PROBE_SELECT" : "DEST_CTRL after PROBE_SELECT");

    // release credits on the channels of the bank alone
    for (int v = bank; v < VCS; v += 2) forced_pulses[v] = 16;
    waited = 0;
    while (bank_run_end[slice][bank] - bank_run_start[slice][bank] < 2 && waited < 200) begin
      @(core_tick);
      waited++;
    end
    for (int i = 0; i < 16; i++) push_ack(target, 0, 0, 1, id);
    if (variant == 0) ring_access(node, 1, SLICE_DEST_CTRL, {22'd0, 2'd1, 8'(fresh & 255)}, first);
    else ring_access(node, 1, SLICE_PROBE_SELECT, {23'd0, 1'b1, 8'(idle & 255)}, first);
    if (variant == 1) ring_access(node, 1, SLICE_PROBE_SELECT, {23'd0, 1'b0, 8'(other & 255)}, second);
    else if (variant == 0) ring_access(node, 1, SLICE_DEST_CTRL, {22'd0, 2'd2, 8'(other & 255)}, second);
    else ring_access(node, 1, SLICE_DEST_CTRL, {22'd0, 2'd1, 8'(target & 255)}, second);
    note($sformatf("bank %0d of slice %0d granted in every cycle from %0d to %0d, %s written in cycles %0d to %0d",
                   bank, slice, bank_run_start[slice][bank], bank_run_end[slice][bank], what, first.sent, second.answered));
    if (bank_run_start[slice][bank] > first.sent - 2 || bank_run_end[slice][bank] < second.answered)
      bench_fail($sformatf("the grant burst did not cover both writes of %s", what));
    if (first.error || first.dropped) bench_fail($sformatf("%s: the first write was refused", what));
    if (variant == 2) begin
      if (second.error || second.dropped) bench_fail($sformatf("%s: the command behind a waiting probe was refused", what));
    end else if (!second.error) begin
      bench_fail($sformatf("%s: the second write was accepted while the first waited for its bank", what));
    end
    if (variant == 0) model.enable(fresh, first.sent, cycle, rate_shadow[slice], limit_shadow[slice]);
    if (variant == 2) model.enable(target, first.sent, cycle, rate_shadow[slice], limit_shadow[slice]);

    // both complete once the burst ends, the probe with its own destination
    value  = '1;
    waited = 0;
    while ((value[0] || value[9]) && waited < 16) begin
      reg_read(node, variant ? SLICE_PROBE_SELECT : SLICE_DEST_CTRL, value);
      if (variant) value[0] = 0;
      else value[9] = 0;
      waited++;
    end
    if (value[0] || value[9]) bench_fail($sformatf("%s: still pending after the grant burst", what));
    reg_check(node, SLICE_DEST_CTRL, 0, "DEST_CTRL pending bit after the grant burst");
    if (variant) begin
      reg_read(node, SLICE_PROBE_LOW, low);
      reg_read(node, SLICE_PROBE_HIGH, high);
      reg_read(node, SLICE_PROBE_FLAGS, value);
      model.check_window_word(idle, {high, low});
      model.check_flags(idle, value[3:0]);
    end
    wait_ack(id, number);

    // wait until the credits are spent and the tokens are eligible again
    waited = 0;
    while (cycle - bank_run_end[slice][bank] < 120 && waited < 2000) begin
      @(core_tick);
      waited++;
    end
  endtask

  // Disable the destinations of one slice and enable those of another
  task automatic move_load(input int previous[$], input int next[$], input int rates[$], input int limits[$]);
    fork
      foreach (previous[i]) disable_dest(previous[i]);
      enable_list(next, rates, limits);
    join
  endtask

  task automatic test_one_slice();
    int sets[SLICES][$];
    int rates[$];
    int limits[$];
    int audit[$];
    int previous[$];
    int even[$];

    power_on(2.5);
    for (int s = 0; s < SLICES; s++) begin
      automatic int slice = s;
      config_jobs++;
      fork
        begin
          configure_slice(slice, 16, 11, 1023);
          config_jobs--;
        end
      join_none
    end
    wait (config_jobs == 0);
    // Hold grant notices to their bound for the 64 destinations of a set and
    // the one that the burst phase enables
    model.record_latency_max = 96;
    model.notice_latency_max = notice_wait_bound(65);
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 64; k++) begin
        sets[s].push_back(dest_of(s, k));
        if (k % 16 == 0) audit.push_back(dest_of(s, k));
      end
    for (int k = 0; k < 64; k++) begin
      rates.push_back(4095);
      limits.push_back(65536);
    end
    start_grants();
    ring_period = 0.7;

    // move the whole load from slice to slice
    for (int s = 0; s < SLICES; s++) begin
      move_load(previous, sets[s], rates, limits);
      use_generator(sets[s]);
      traffic_on(16, 48);

      // unmarked records at the full rate move no departure (r = 0)
      generator_ce_permille = 0;
      wait_cycles(600);
      measure_one_slice($sformatf("slice %0d alone, unmarked records", s), sets[s], 2000, 1);

      // marked records cut rates and send reschedules
      generator_ce_permille = 250;
      wait_cycles(200);
      measure_one_slice($sformatf("slice %0d alone, marked records", s), sets[s], 1000, 0);

      quiesce();
      if (mark_busy || ack_busy) bench_fail("records still waiting at the ports after the traffic stopped");

      // commands and probes behind grant bursts in bank 0
      even.delete();
      foreach (sets[s][i]) if ((sets[s][i] & 1) == 0) even.push_back(sets[s][i]);
      for (int variant = 0; variant < 3; variant++)
        pending_in_burst(s, even[2 * variant], even[2 * variant + 1], dest_of(s, 65), dest_of(s, 67), variant);
      audit_list('{dest_of(s, 65), dest_of(s, 67)});
      previous = sets[s];
      previous.push_back(dest_of(s, 65));
    end

    quiesce();
    final_checks(audit);
  endtask

  // Same-cycle meetings

  typedef struct {
    longint offset;
    bit     clamped;
  } collision_t;

  // Pacing under contention. Six destinations share one channel and two
  // more share another, at gaps of 108 to 146 slots, so their departures meet
  // now and then. A probe between two grants pins each departure, after
  // which every grant must come exactly DRAIN_TO_GRANT cycles after the drain
  // of its departure slot, or later by one cycle for a drain that waited on
  // its bank and by the unbroken run of other grants just before it.
  task automatic pacing_under_contention(input int vcs[2], input int grants);
    int          dests[$];
    int          rates[$];
    int          limits[$];
    longint      targets[$];
    int          on_time;
    int          delayed;
    int          drain_waits;
    int          unknown;
    int          worst;
    int          late;
    int          blocked;

    // pick unused local IDs on the two channels, spread over the slices
    for (int k = 40; k < DESTS_PER_SLICE && dests.size() < 8; k++) begin
      int vc;
      vc = dest_of(0, k) & 7;
      if ((dests.size() < 6 && vc == vcs[0]) || (dests.size() >= 6 && vc == vcs[1]))
        dests.push_back(dest_of(dests.size() % SLICES, k));
    end
    rates = '{28, 30, 32, 34, 36, 38, 31, 35};
    foreach (dests[i]) begin
      limits.push_back(65536);
      pace_watch[dests[i]] = 1;
    end
    enable_list(dests, rates, limits);
    foreach (dests[i]) wait_grant_count(dests[i], 1, 4000);

    // read each departure back between two of its grants, each slice apart
    for (int s = 0; s < SLICES; s++) begin
      automatic int slice = s;
      audit_jobs++;
      fork
        begin
          logic [63:0] word;
          logic [3:0]  flags;
          longint      count_then;
          bit          pinned;
          foreach (dests[i]) begin
            if ((dests[i] >> 8) != slice) continue;
            pinned = 0;
            for (int attempt = 0; attempt < 3 && !pinned; attempt++) begin
              wait_grant_count(dests[i], grant_count[dests[i]] + 1, 4000);
              wait_until_cycle(last_grant_cycle[dests[i]] + 24);
              count_then = grant_count[dests[i]];
              probe(dests[i], 0, word, flags);
              if (grant_count[dests[i]] == count_then) begin
                model.check_rate_word(dests[i], word, cycle);
                pinned = 1;
              end
            end
            if (!pinned) bench_fail($sformatf("no probe of destination 0x%03x fell between two of its grants", dests[i]));
            pace_late[dests[i]].delete();
            pace_blocked[dests[i]].delete();
          end
          audit_jobs--;
        end
      join_none
    end
    wait (audit_jobs == 0);
    foreach (dests[i]) targets.push_back(grant_count[dests[i]] + grants);
    foreach (dests[i]) wait_grant_count(dests[i], targets[i], 400 * grants);

    on_time     = 0;
    delayed     = 0;
    drain_waits = 0;
    unknown     = 0;
    worst       = 0;
    foreach (dests[i]) begin
      pace_watch[dests[i]] = 0;
      foreach (pace_late[dests[i]][k]) begin
        late    = int'(pace_late[dests[i]][k]);
        blocked = pace_blocked[dests[i]][k];
        if (late < 0) begin
          unknown++;
        end else begin
          if (late == 0) on_time++;
          else delayed++;
          if (late == 1 && blocked == 0) drain_waits++;
          if (late > worst) worst = late;
          if (late > blocked + 1)
            bench_fail($sformatf("destination 0x%03x granted %0d cycles after the drain of its departure slot plus %0d, with only %0d grants just before it",
                                 dests[i], late, DRAIN_TO_GRANT, blocked));
        end
      end
    end
    note($sformatf("pacing under contention: %0d grants on time, %0d delayed (at most %0d cycles, %0d with no grant just before), %0d without a known departure",
                   on_time, delayed, worst, drain_waits, unknown));
    if (unknown > 0) bench_fail($sformatf("%0d grants under contention had no departure known to the slot", unknown));
    if (on_time == 0 || delayed == 0) bench_fail("pacing under contention: the grants did not include both on-time and delayed ones");
    foreach (dests[i]) disable_dest(dests[i]);
  endtask

  task automatic test_collisions();
    int         dest;
    int         dests[$];
    int         rates[$];
    int         limits[$];
    int         audit[$];
    longint     granted;
    longint     previous;
    longint     period;
    longint     predicted;
    longint     number;
    int         id;
    logic [31:0] status;
    ring_result_t reply;
    collision_t results[$];
    bit         seen_clamp;
    bit         seen_clean;

    power_on(2.5);
    configure_slice(0, 16, 4, 1023);
    configure_slice(1, 0, 11, 1023);
    configure_slice(2, 0, 11, 1023);
    configure_slice(3, 16, 4, 1023);
    for (int v = 0; v < VCS; v++) set_init_credit(v, 3);
    start_grants();
    packer_latency_min = 1;
    packer_latency_max = 6;

    // several destinations on one channel, paced to the cycle
    pacing_under_contention('{5, 6}, 12);

    // grant and acknowledgment of one destination in one cycle
    dest = dest_of(1, 0);
    audit.push_back(dest);
    enable_dest(dest, 64, 65536);
    wait_grant_count(dest, 1, 3000);
    previous = last_grant_cycle[dest];
    push_ack(dest, FLIT_BYTES, previous + 40, 1, id);
    wait_grant(dest, previous, 3000, granted);
    push_ack(dest, FLIT_BYTES, granted + 40, 1, id);
    wait_ack(id, number);
    period = granted - previous;
    seen_clamp = 0;
    seen_clean = 0;
    for (int step = 0; step < 15; step++) begin
      previous  = granted;
      predicted = granted + period;
      push_ack(dest, FLIT_BYTES, predicted - (10 - step) - 1, 0, id);
      wait_grant(dest, previous, 3000, granted);
      wait_ack(id, number);
      wait_until_cycle(granted + 20);
      ring_access(2, 0, SLICE_STATUS, 0, reply);
      if (reply.error || reply.dropped) bench_fail("read of slice 1 STATUS failed");
      else model.check_status(1, reply.data, reply.sent, reply.answered, "slice 1 STATUS after an acknowledgment near a grant", 0);
      status = reply.data;
      if (status[0]) begin
        write_slice_status(1, 1);
        model.set_inflight(dest, FLIT_BYTES, cycle);
        send_ack(dest, FLIT_BYTES, number);
        seen_clamp = 1;
      end else begin
        model.set_inflight(dest, 0, cycle);
        seen_clean = 1;
      end
      results.push_back('{offset: granted - ack_number_of[id & 1023], clamped: status[0]});
      period = granted - previous;
    end
    foreach (results[i])
      foreach (results[j])
        if (results[i].offset < results[j].offset && results[i].clamped && !results[j].clamped)
          bench_fail($sformatf("an acknowledgment %0d cycles before the grant was clamped but one %0d cycles before was not",
                               results[i].offset, results[j].offset));
    if (!seen_clamp || !seen_clean) bench_fail("the acknowledgment sweep did not straddle the grant");
    foreach (results[i])
      note($sformatf("acknowledgment %0d cycles before the grant: %s", results[i].offset,
                     results[i].clamped ? "applied first (clamped)" : "applied after the grant"));

    // reschedule meeting the drain and the pick
    ack_auto         = 1;
    ack_age          = 40;
    ack_generator_on = 1;
    for (int n = 0; n < 4; n++) begin
      dest = dest_of(2, n);
      audit.push_back(dest);
      enable_dest(dest, 256, 65536);
      wait_grant_count(dest, 2, 3000);
      granted  = last_grant_cycle[dest];
      previous = granted - 32;
      for (int step = 0; step < 5; step++) begin
        period    = granted - previous;
        predicted = granted + period;
        push_mark(dest, 100, 1, predicted - (2 + 4 * step + n) - 1, 1, id);
        wait_mark(id, number);
        wait_grant(dest, granted, 3000, previous);
        wait_grant(dest, previous, 3000, granted);
      end
    end

    // two entries of one destination in one slot: at rate 200 the departure
    // after grant j has fraction 7 * (j + 1) mod 16, and the first marked
    // record grows the gap by 10, so it keeps the slot when that is 5 or less
    for (int n = 0; n < 2; n++) begin
      dest = dest_of(1 + n, 5);
      audit.push_back(dest);
      enable_dest(dest, 200, 65536);
      wait_grant_count(dest, 1, 3000);
      while ((7 * grant_count[dest]) % 16 > 5) wait_grant_count(dest, grant_count[dest] + 1, 3000);
      granted = last_grant_cycle[dest];
      note($sformatf("record for 0x%03x after its grant %0d, departure fraction %0d/16", dest, grant_count[dest] - 1,
                     (7 * grant_count[dest]) % 16));
      push_mark(dest, 100, 1, granted + 16, 1, id);
      wait_mark(id, number);
      wait_grant_count(dest, grant_count[dest] + 3, 3000);
    end

    // two stale entries in one slot and the live one after it: a second marked
    // record grows the gap by 21 more and moves the entry to a later slot, so
    // the drain of the first slot must leave the destination waiting
    // Four cycles a slot leave time for both records before that drain.
    set_slot_cycles(4);
    for (int n = 0; n < 2; n++) begin
      dest = dest_of(1 + n, 6);
      audit.push_back(dest);
      enable_dest(dest, 200, 65536);
      wait_grant_count(dest, 1, 3000);
      while ((7 * grant_count[dest]) % 16 > 5) wait_grant_count(dest, grant_count[dest] + 1, 3000);
      granted = last_grant_cycle[dest];
      note($sformatf("two records for 0x%03x after its grant %0d, departure fraction %0d/16", dest, grant_count[dest] - 1,
                     (7 * grant_count[dest]) % 16));
      push_mark(dest, 100, 1, granted + 16, 1, id);
      push_mark(dest, 100, 1, granted + 26, 1, id);
      wait_mark(id, number);
      wait_grant_count(dest, grant_count[dest] + 3, 3000);
    end
    reg_check(NODE_SCHEDULER, SCHED_STATUS, 0, "scheduler STATUS after stale entries shared a slot");
    set_slot_cycles(2);

    // line-rate destinations: inserts on the drained slot, credit returns meeting grants
    for (int s = 0; s < SLICES; s += 3)
      for (int k = 0; k < 8; k++) begin
        dests.push_back(dest_of(s, 10 + k));
        rates.push_back(4095);
        limits.push_back(65536);
      end
    enable_list(dests, rates, limits);
    use_generator(dests);
    generator_slice_mask  = 4'b1001;
    generator_ce_permille = 250;
    model.record_latency_max = 64;
    model.notice_latency_max = 64;
    mark_generator_on = 1;
    wait_cycles(2000);

    quiesce();
    foreach (dests[i]) if (i % 4 == 0) audit.push_back(dests[i]);
    final_checks(audit);
  endtask

  // Windows

  task automatic count_grants(input int dest, input longint expected, input string what);
    if (grant_count[dest] != expected)
      bench_fail($sformatf("%s: destination 0x%03x has %0d grants, expected %0d", what, dest, grant_count[dest], expected));
  endtask

  task automatic test_window();
    int     first;
    int     second;
    int     third;
    longint number;
    longint granted;
    longint closed;
    longint previous;
    int     audit[$];
    int     everyone[$];
    int     rates[$];
    int     limits[$];
    longint counts[$];
    int     starved;

    power_on(2.5);
    for (int s = 0; s < SLICES; s++) begin
      automatic int slice = s;
      config_jobs++;
      fork
        begin
          configure_slice(slice, 16, 11, 1023);
          config_jobs--;
        end
      join_none
    end
    wait (config_jobs == 0);
    start_grants();

    // overrun by less than one flit, then exactly closed
    first  = dest_of(1, 2);
    second = dest_of(2, 3);
    audit  = '{first, second};
    enable_dest(first, 4095, 868);
    enable_dest(second, 4095, 768);
    wait_cycles(300);
    count_grants(first, 4, "limit 868");
    count_grants(second, 3, "limit 768");
    audit_dest(first);
    send_ack(first, 100, number);
    wait_cycles(200);
    count_grants(first, 4, "924 bytes in flight against 868");
    send_ack(first, 100, number);
    wait_cycles(200);
    count_grants(first, 5, "824 bytes in flight against 868");
    audit_dest(first);

    // acknowledgment clamp and the status bit
    send_ack(first, 2000, number);
    wait_cycles(300);
    count_grants(first, 9, "after the clamp");
    if (!model.slice_clamped[1]) bench_fail("the acknowledgment of 2000 bytes did not clamp in the model");
    check_slice_status(1, "slice 1 STATUS after the clamp");
    write_slice_status(1, 0);
    check_slice_status(1, "slice 1 STATUS after writing 0");
    write_slice_status(1, 1);
    check_slice_status(1, "slice 1 STATUS after writing 1");
    send_ack(second, 0, number);
    wait_cycles(50);
    check_slice_status(2, "slice 2 STATUS after a zero-byte acknowledgment");
    send_ack(second, (1 << 20) - 1, number);
    wait_cycles(300);
    count_grants(second, 6, "after the clamp");
    if (!model.slice_clamped[2]) bench_fail("the acknowledgment of 2^20 - 1 bytes did not clamp in the model");
    check_slice_status(2, "slice 2 STATUS after the clamp");
    write_slice_status(2, 1);
    check_statuses();

    // enable of an enabled destination changes only its limit
    enable_dest(first, 4095, 2048);
    wait_cycles(300);
    count_grants(first, 13, "limit raised to 2048");
    audit_dest(first);

    // long closed window: departure far in the past
    third = dest_of(0, 4);
    audit.push_back(third);
    liveness_base = 80;
    enable_dest(third, 128, 512);
    wait_grant_count(third, 2, 3000);
    closed = last_grant_cycle[third];
    for (int round = 0; round < 2; round++) begin
      int stale;
      stale = (round == 0) ? 3000 : 5000;
      wait_until_cycle(closed + stale * model.slot_cycles);
      note($sformatf("window of 0x%03x closed for %0d slots, reopening", third, stale));
      send_ack(third, 512, number);
      wait_grant(third, closed, 400, granted);
      previous = granted;
      wait_grant(third, granted, 600, closed);
      note($sformatf("grants %0d cycles after the acknowledgment, then %0d cycles apart", previous - number, closed - previous));
    end
    liveness_base = 300;
    audit_dest(third);
    final_checks(audit);

    // every destination, each grant closing its window until acknowledged,
    // and some at the lowest rate, whose entries go 511 slots ahead
    ring_period = 0.7;
    everyone.delete();
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < DESTS_PER_SLICE; k++) begin
        everyone.push_back(s * 256 + k);
        rates.push_back((k % 16 == 15) ? RATE_MIN : 4095);
        limits.push_back(int'(model.inflight[s * 256 + k]) + FLIT_BYTES);
        counts.push_back(grant_count[s * 256 + k]);
      end
    model.record_latency_max = 64;
    model.notice_latency_max = 64;
    use_generator(everyone);
    traffic_on(16, 48);
    mark_generator_on = 0;
    enable_list(everyone, rates, limits);
    mark_generator_on = 1;
    note($sformatf("%0d destinations enabled, each with one flit of window", everyone.size()));
    wait_cycles(3000);
    starved = 0;
    foreach (everyone[i]) begin
      if (grant_count[everyone[i]] < counts[i] + 2) begin
        if (starved < 8)
          bench_fail($sformatf("destination 0x%03x granted %0d times since its enable, expected at least 2", everyone[i],
                               grant_count[everyone[i]] - counts[i]));
        starved++;
      end
    end

    quiesce();
    audit.delete();
    foreach (everyone[i]) if (i % 47 == 0) audit.push_back(everyone[i]);
    final_checks(audit);
  endtask

  // Credits

  task automatic test_credits();
    int     initial_credit[VCS];
    int     dests[$];
    int     rates[$];
    int     limits[$];
    int     audit[$];
    int     waited;
    longint counts[$];
    initial_credit = '{1, 4, 2, 5, 3, 250, 255, 7};

    power_on(2.5);
    for (int v = 0; v < VCS; v++) set_init_credit(v, initial_credit[v]);
    for (int v = 0; v < VCS; v++) begin
      reg_check(NODE_SCHEDULER, SCHED_INIT_CREDIT + v, initial_credit[v], $sformatf("INIT_CREDIT[%0d]", v));
      reg_check(NODE_SCHEDULER, SCHED_CREDIT + v, 0, $sformatf("CREDIT[%0d] before START", v));
    end
    reg_check(NODE_SCHEDULER, SCHED_START, 0, "START before the start");

    // returns before the start are ignored
    for (int v = 0; v < VCS; v++) forced_pulses[v] = 5;
    wait_cycles(20);

    // four line-rate destinations on VC 0, nothing else
    for (int s = 0; s < SLICES; s++) begin
      dests.push_back(dest_of(s, index_on_channel(0, s)));
      rates.push_back(4095);
      limits.push_back(65536);
    end
    enable_list(dests, rates, limits);
    wait_cycles(200);
    packer_latency_min = 60;
    packer_latency_max = 60;
    recovery_channel   = 0;
    start_grants();
    for (int v = 1; v < VCS; v++)
      reg_check(NODE_SCHEDULER, SCHED_CREDIT + v, initial_credit[v], $sformatf("CREDIT[%0d] after START", v));

    // VC 0 runs dry after every grant; each return gives a grant two cycles after it reaches the counter
    waited = 0;
    while (recovery_checked < 12 && waited < 3000) begin
      @(core_tick);
      waited++;
    end
    if (recovery_checked < 12) bench_fail($sformatf("only %0d credit recoveries seen", recovery_checked));
    note($sformatf("%0d grants on VC 0 each in the third cycle after their credit pulse", recovery_checked));
    recovery_channel = -1;

    // counters stop at 255
    forced_pulses[5] = 10;
    forced_pulses[6] = 3;
    wait_cycles(30);
    reg_check(NODE_SCHEDULER, SCHED_CREDIT + 5, 255, "CREDIT[5] after returns past 255");
    reg_check(NODE_SCHEDULER, SCHED_CREDIT + 6, 255, "CREDIT[6] after returns past 255");

    // INIT_CREDIT after the start and a START write of 0 change nothing
    reg_write(NODE_SCHEDULER, SCHED_INIT_CREDIT + 7, 99);
    reg_check(NODE_SCHEDULER, SCHED_INIT_CREDIT + 7, 99, "INIT_CREDIT[7] after the start");
    reg_check(NODE_SCHEDULER, SCHED_CREDIT + 7, initial_credit[7], "CREDIT[7] after INIT_CREDIT was written");
    reg_write(NODE_SCHEDULER, SCHED_START, 0);
    reg_check(NODE_SCHEDULER, SCHED_START, 1, "START after writing 0");

    // traffic on every channel with few credits
    for (int v = 1; v < VCS; v++)
      for (int n = 0; n < 2; n++) begin
        dests.push_back(dest_of((v + n) % SLICES, index_on_channel(v, n + 1)));
        rates.push_back(n ? 700 : 4095);
        limits.push_back(65536);
      end
    enable_list(dests, rates, limits);
    use_generator(dests);
    traffic_on(1, 40);
    wait_cycles(1500);
    quiesce();
    foreach (dests[i]) if (i % 2 == 0) audit.push_back(dests[i]);
    final_checks(audit);

    // every counter stops at 255 with all windows closed, then counts down
    // from there by two grants for each destination
    foreach (limits[i]) limits[i] = int'(model.inflight[dests[i]]);
    enable_list(dests, rates, limits);
    for (int v = 0; v < VCS; v++) forced_pulses[v] = 256;
    wait_cycles(270);
    for (int v = 0; v < VCS; v++)
      reg_check(NODE_SCHEDULER, SCHED_CREDIT + v, 255, $sformatf("CREDIT[%0d] after returns past 255", v));
    foreach (limits[i]) limits[i] += 2 * FLIT_BYTES;
    foreach (dests[i]) counts.push_back(grant_count[dests[i]]);
    enable_list(dests, rates, limits);
    wait_cycles(300);
    foreach (dests[i]) count_grants(dests[i], counts[i] + 2, "two flits of window from 255 credits");
    check_credits();
    check_statuses();

    // one destination at each place of a picker's group of eight, alone in
    // its group, on every channel
    dests.delete();
    rates.delete();
    limits.delete();
    counts.delete();
    for (int v = 0; v < VCS; v++)
      for (int m = 0; m < 8; m++) begin
        dests.push_back((m / 3) * 256 + (m % 3) * 64 + m * 8 + v);
        rates.push_back(4095);
        limits.push_back(int'(model.inflight[dests[dests.size() - 1]]) + 2 * FLIT_BYTES);
        counts.push_back(grant_count[dests[dests.size() - 1]]);
      end
    ring_period = 0.7;
    enable_list(dests, rates, limits);
    wait_cycles(300);
    foreach (dests[i]) count_grants(dests[i], counts[i] + 2, "alone in its picker group");

    // two destinations four places apart in a group of their own, on every
    // channel, so the picker moves on within the group after a grant
    dests.delete();
    rates.delete();
    limits.delete();
    counts.delete();
    for (int v = 0; v < VCS; v++)
      for (int p = 0; p < 4; p++)
        for (int m = p; m < 8; m += 4) begin
          dests.push_back(p * 256 + m * 8 + v);
          rates.push_back(4095);
          limits.push_back(int'(model.inflight[dests[dests.size() - 1]]) + 2 * FLIT_BYTES);
          counts.push_back(grant_count[dests[dests.size() - 1]]);
        end
    enable_list(dests, rates, limits);
    wait_cycles(300);
    foreach (dests[i]) count_grants(dests[i], counts[i] + 2, "paired in its picker group");
    ring_period = 2.5;
    check_credits();
    check_statuses();
    audit_list(audit);
  endtask

  // Ring configuration and error responses

  task automatic ring_pair(input int node, input bit write1, input int address1, input logic [31:0] data1,
                           input bit write2, input int address2, input logic [31:0] data2,
                           output ring_result_t first, output ring_result_t second);
    fork
      ring_access(node, write1, address1, data1, first);
      begin
        #0.001;
        ring_access(node, write2, address2, data2, second);
      end
    join
  endtask

  task automatic check_busy(input int node, input bit write1, input int address1, input logic [31:0] data1,
                            input bit write2, input int address2, input logic [31:0] data2);
    ring_result_t first;
    ring_result_t second;
    ring_pair(node, write1, address1, data1, write2, address2, data2, first, second);
    if (first.error || first.dropped) bench_fail($sformatf("first of two back-to-back accesses to node %0d failed", node));
    if (!second.error) bench_fail($sformatf("second of two back-to-back accesses to node %0d was not refused as busy", node));
  endtask

  task automatic test_ring();
    logic [31:0]  value;
    ring_result_t result;
    int           dest;
    int           other;
    int           second;
    int           refused;
    longint       number;
    ring_result_t status;
    logic [47:0]  frames[$];
    int           waited;

    power_on(2.5);
    check_reset_values();

    // read and write back every writable register
    for (int s = 0; s < SLICES; s++) begin
      automatic int slice = s;
      config_jobs++;
      fork
        begin
          int node;
          int rw_values[3];
          node = slice + 1;
          rw_values = '{0, 255, 90 + slice};
          foreach (rw_values[i]) begin
            reg_write(node, SLICE_AI_STEP, rw_values[i]);
            reg_check(node, SLICE_AI_STEP, rw_values[i], "AI_STEP");
          end
          rw_values = '{0, 11, 7};
          foreach (rw_values[i]) begin
            reg_write(node, SLICE_PERIOD_SHIFT, rw_values[i]);
            reg_check(node, SLICE_PERIOD_SHIFT, rw_values[i], "PERIOD_SHIFT");
          end
          rw_values = '{0, 1023, 341};
          foreach (rw_values[i]) begin
            reg_write(node, SLICE_DELAY_TARGET, rw_values[i]);
            reg_check(node, SLICE_DELAY_TARGET, rw_values[i], "DELAY_TARGET");
          end
          rw_values = '{0, 4095, 2748};
          foreach (rw_values[i]) begin
            reg_write(node, SLICE_DEST_RATE, rw_values[i]);
            reg_check(node, SLICE_DEST_RATE, rw_values[i], "DEST_RATE");
          end
          rw_values = '{0, 'hfffff, 'h12345};
          foreach (rw_values[i]) begin
            reg_write(node, SLICE_DEST_LIMIT, rw_values[i]);
            reg_check(node, SLICE_DEST_LIMIT, rw_values[i], "DEST_LIMIT");
          end
          rate_shadow[slice]  = 2748;
          limit_shadow[slice] = 'h12345;
          configure_slice(slice, AI_STEP_RESET, PERIOD_SHIFT_RESET, DELAY_TARGET_RESET);
          config_jobs--;
        end
      join_none
    end
    wait (config_jobs == 0);
    for (int v = 0; v < VCS; v++) begin
      reg_write(NODE_SCHEDULER, SCHED_INIT_CREDIT + v, 255);
      reg_check(NODE_SCHEDULER, SCHED_INIT_CREDIT + v, 255, "INIT_CREDIT");
      reg_write(NODE_SCHEDULER, SCHED_INIT_CREDIT + v, 17 * v);
      reg_check(NODE_SCHEDULER, SCHED_INIT_CREDIT + v, 17 * v, "INIT_CREDIT");
      init_shadow[v] = 17 * v;
    end
    set_slot_cycles(3);
    reg_check(NODE_SCHEDULER, SCHED_SLOT_CYCLES, 3, "SLOT_CYCLES");
    set_slot_cycles(8);
    reg_check(NODE_SCHEDULER, SCHED_SLOT_CYCLES, 8, "SLOT_CYCLES");
    set_slot_cycles(2);
    calibrate_time(1);

    // addresses that are no register
    reg_expect_error(NODE_TOP, 0, 'h003, 0, "read of top address 0x003");
    reg_expect_error(NODE_TOP, 1, 'h3ff, 1, "write of top address 0x3ff");
    for (int s = 0; s < SLICES; s++) begin
      reg_expect_error(s + 1, 0, 'h00e, 0, "read of slice address 0x00e");
      reg_expect_error(s + 1, 1, 'h0ff, 1, "write of slice address 0x0ff");
    end
    reg_expect_error(NODE_SCHEDULER, 0, 'h007, 0, "read of scheduler address 0x007");
    reg_expect_error(NODE_SCHEDULER, 1, 'h007, 3, "write of scheduler address 0x007");
    reg_expect_error(NODE_SCHEDULER, 0, 'h018, 0, "read of scheduler address 0x018");
    reg_expect_error(NODE_SCHEDULER, 0, 'h3ff, 0, "read of scheduler address 0x3ff");

    // writes of read-only registers
    reg_expect_error(NODE_TOP, 1, TOP_ID, 0, "write of top ID");
    reg_expect_error(NODE_TOP, 1, TOP_DROP_COUNT, 5, "write of DROP_COUNT");
    reg_check(NODE_TOP, TOP_ID, ID_TOP, "top ID after a write");
    reg_check(NODE_TOP, TOP_DROP_COUNT, 0, "DROP_COUNT after a write");
    reg_expect_error(1, 1, SLICE_ID, 0, "write of slice ID");
    reg_expect_error(2, 1, SLICE_STAMP_LOCAL, 'h1ff, "write of STAMP_LOCAL");
    reg_expect_error(3, 1, SLICE_STAMP_TIME, 77, "write of slice STAMP_TIME");
    reg_expect_error(4, 1, SLICE_PROBE_LOW, 1, "write of PROBE_LOW");
    reg_expect_error(4, 1, SLICE_PROBE_HIGH, 1, "write of PROBE_HIGH");
    reg_expect_error(4, 1, SLICE_PROBE_FLAGS, 1, "write of PROBE_FLAGS");
    reg_check(1, SLICE_ID, ID_SLICE, "slice 0 ID after a write");
    reg_check(2, SLICE_STAMP_LOCAL, 0, "STAMP_LOCAL after a write");
    reg_check(3, SLICE_STAMP_TIME, 0, "STAMP_TIME after a write");
    reg_check(4, SLICE_PROBE_LOW, 0, "PROBE_LOW after a write");
    reg_expect_error(NODE_SCHEDULER, 1, SCHED_ID, 0, "write of scheduler ID");
    reg_expect_error(NODE_SCHEDULER, 1, SCHED_STAMP_DEST, 1, "write of STAMP_DEST");
    reg_expect_error(NODE_SCHEDULER, 1, SCHED_STAMP_TIME, 1, "write of scheduler STAMP_TIME");
    reg_expect_error(NODE_SCHEDULER, 1, SCHED_TIME_NOW, 1, "write of TIME_NOW");
    reg_expect_error(NODE_SCHEDULER, 1, SCHED_CREDIT, 9, "write of CREDIT[0]");
    reg_expect_error(NODE_SCHEDULER, 1, SCHED_CREDIT + 7, 9, "write of CREDIT[7]");
    reg_check(NODE_SCHEDULER, SCHED_CREDIT, 0, "CREDIT[0] after a write");
    reg_check(NODE_SCHEDULER, SCHED_STAMP_DEST, 0, "STAMP_DEST after a write");

    // rejected values leave the register as it was
    reg_expect_error(1, 1, SLICE_PERIOD_SHIFT, 12, "PERIOD_SHIFT of 12");
    reg_expect_error(1, 1, SLICE_PERIOD_SHIFT, 13, "PERIOD_SHIFT of 13");
    reg_expect_error(1, 1, SLICE_PERIOD_SHIFT, 15, "PERIOD_SHIFT of 15");
    reg_check(1, SLICE_PERIOD_SHIFT, PERIOD_SHIFT_RESET, "PERIOD_SHIFT after rejected writes");
    reg_expect_error(NODE_SCHEDULER, 1, SCHED_SLOT_CYCLES, 0, "SLOT_CYCLES of 0");
    reg_expect_error(NODE_SCHEDULER, 1, SCHED_SLOT_CYCLES, 9, "SLOT_CYCLES of 9");
    reg_expect_error(NODE_SCHEDULER, 1, SCHED_SLOT_CYCLES, 15, "SLOT_CYCLES of 15");
    reg_check(NODE_SCHEDULER, SCHED_SLOT_CYCLES, 2, "SLOT_CYCLES after rejected writes");

    // DEST_CTRL commands other than enable and disable
    dest = dest_of(1, 3);
    reg_expect_error(2, 1, SLICE_DEST_CTRL, {22'd0, 2'd0, 8'(dest & 255)}, "DEST_CTRL command 0");
    reg_expect_error(2, 1, SLICE_DEST_CTRL, {22'd0, 2'd3, 8'(dest & 255)}, "DEST_CTRL command 3");
    audit_dest(dest);
    if (DESTS_PER_SLICE < 256) begin
      reg_expect_error(2, 1, SLICE_DEST_CTRL, {22'd0, 2'd1, 8'(DESTS_PER_SLICE)}, "DEST_CTRL for an out-of-range local ID");
      reg_expect_error(2, 1, SLICE_DEST_CTRL, {22'd0, 2'd1, 8'd255}, "DEST_CTRL for local ID 255");
    end

    // commands and probes written right after an earlier one, on a fast ring
    ring_period = 0.7;
    wait_cycles(20);
    reg_write(3, SLICE_DEST_RATE, 300);
    reg_write(3, SLICE_DEST_LIMIT, 4096);
    rate_shadow[2]  = 300;
    limit_shadow[2] = 4096;
    refused = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      other  = dest_of(2, 3 + 2 * attempt);
      second = dest_of(2, 4 + 2 * attempt);
      // an enable queued behind records of its own destination
      if (attempt >= 2) begin
        int id;
        for (int i = 0; i < 12; i++) push_mark(dest_of(2, 3), 200 * i, i % 2, 0, 1, id);
        wait_mark(id, number);
        other = dest_of(2, 3);
      end
      pending_enable[other]      = 1;
      pending_enable_from[other] = cycle;
      reg_write(3, SLICE_DEST_CTRL, {22'd0, 2'd1, 8'(other & 255)});
      if (attempt % 2) ring_access(3, 0, SLICE_DEST_CTRL, 0, status);
      ring_access(3, 1, SLICE_DEST_CTRL, {22'd0, 2'd1, 8'(second & 255)}, result);
      note($sformatf("DEST_CTRL %s, next command sent in cycle %0d and %s",
                     (attempt % 2) ? $sformatf("pending bit %0d read back", status.data[0]) : "written",
                     result.sent, result.error ? "refused" : "accepted"));
      wait_cycles(80);
      confirm_enable(other, cycle, 300, 4096);
      if (result.error) refused++;
      else model.enable(second, pending_enable_from[other], cycle, 300, 4096);
      reg_check(3, SLICE_DEST_CTRL, 0, "DEST_CTRL pending bit after 80 cycles");
      audit_dest(second);
    end
    note($sformatf("%0d of 4 commands written right after another were refused", refused));
    ring_period = 2.5;
    wait_cycles(20);
    reg_write(4, SLICE_PROBE_SELECT, 'h105);
    ring_access(4, 1, SLICE_PROBE_SELECT, 'h006, result);
    note(result.error ? "a probe written while the earlier one was pending was refused"
                      : "the earlier probe had completed before the next write");
    wait_cycles(80);
    reg_read(4, SLICE_PROBE_SELECT, value);
    if (value[9]) bench_fail("probe still pending after 80 cycles");

    // back-to-back requests to one node
    check_busy(NODE_TOP, 0, TOP_ID, 0, 0, TOP_STATUS, 0);
    check_busy(2, 1, SLICE_DELAY_TARGET, 500, 1, SLICE_AI_STEP, 77);
    reg_check(2, SLICE_DELAY_TARGET, 500, "DELAY_TARGET written before a busy refusal");
    reg_check(2, SLICE_AI_STEP, AI_STEP_RESET, "AI_STEP whose write was refused as busy");
    model.delay_target[1] = 500;
    check_busy(NODE_SCHEDULER, 1, SCHED_INIT_CREDIT + 2, 44, 1, SCHED_INIT_CREDIT + 3, 55);
    reg_check(NODE_SCHEDULER, SCHED_INIT_CREDIT + 2, 44, "INIT_CREDIT[2] written before a busy refusal");
    reg_check(NODE_SCHEDULER, SCHED_INIT_CREDIT + 3, 51, "INIT_CREDIT[3] whose write was refused as busy");
    init_shadow[2] = 44;

    // frames for nodes 6 and 7 and responses pass unchanged
    frames = '{make_frame(0, 0, 6, 'h005, 32'h0), make_frame(1, 0, 7, 'h3ff, 32'hdeadbeef),
               make_frame(2, 1, 6, 'h001, 32'h12345678), make_frame(3, 0, 2, 'h002, 32'h0),
               make_frame(2, 0, NODE_SCHEDULER, 'h000, ID_SCHED), make_frame(0, 1, 7, 'h010, 32'h5)};
    foreach (frames[i]) ring.pass_through(frames[i]);
    waited = 0;
    while (ring.through.size() > 0 && waited < 200) begin
      @(ring.tick);
      waited++;
    end
    if (ring.through.size() > 0) bench_fail("frames for nodes 6 and 7 or foreign responses did not pass the ring unchanged");

    // one access to every node at once
    loop_jobs = 6;
    for (int n = 0; n < 6; n++) begin
      automatic int node = n;
      fork
        begin
          ring_result_t answer;
          logic [31:0]  identity;
          identity = (node == 0) ? ID_TOP : ((node == NODE_SCHEDULER) ? ID_SCHED : ID_SLICE + node - 1);
          ring_access(node, 0, 0, 0, answer);
          if (answer.error || answer.data != identity) bench_fail($sformatf("concurrent ID read of node %0d failed", node));
          loop_jobs--;
        end
      join_none
    end
    wait (loop_jobs == 0);

    // out-of-range destinations
    if (DESTS_PER_SLICE < 256) begin
      int id;
      for (int s = 0; s < SLICES; s++) begin
        push_mark(s * 256 + DESTS_PER_SLICE + s, 50, 1, 0, 1, id);
        push_ack(s * 256 + 255, 300, 0, 1, id);
      end
      wait_cycles(100);
      reg_check(NODE_TOP, TOP_DROP_COUNT, drop_count_expected, "DROP_COUNT after out-of-range records");
      reg_check(NODE_TOP, TOP_STATUS, 1, "top STATUS after out-of-range records");
      reg_write(NODE_TOP, TOP_STATUS, 0);
      reg_check(NODE_TOP, TOP_STATUS, 1, "top STATUS after writing 0");
      reg_write(NODE_TOP, TOP_STATUS, 1);
      reg_check(NODE_TOP, TOP_STATUS, 0, "top STATUS after writing 1");
      top_status_expected = 0;
    end else begin
      note("DESTS_PER_SLICE is 256, so no local ID is out of range");
    end

    // the ring at its functional period
    ring_period = 10.0;
    wait_cycles(100);
    check_busy(4, 0, SLICE_ID, 0, 0, SLICE_STATUS, 0);
    check_busy(NODE_SCHEDULER, 0, SCHED_ID, 0, 0, SCHED_TIME_NOW, 0);
    check_reset_values_partial();
    check_statuses();
  endtask

  task automatic check_reset_values_partial();
    reg_check(NODE_TOP, TOP_ID, ID_TOP, "top ID");
    for (int s = 0; s < SLICES; s++) reg_check(s + 1, SLICE_ID, ID_SLICE + s, "slice ID");
    reg_check(NODE_SCHEDULER, SCHED_ID, ID_SCHED, "scheduler ID");
  endtask

  // Slot length

  // Pacing to the cycle. A lone destination on its channel, with credits and
  // an open window, is granted a fixed number of cycles after the drain reaches
  // its departure slot. A grant notice moves the departure on by exactly one
  // gap while the departure lies behind the present slot, so the grants from
  // the second on keep SLOT_CYCLES cycles for every slot between their
  // departures. A grant may still come late by one cycle, because the drain
  // gives a calendar bank to an insert that reads it first, and by as many
  // more as the gate spent on other grants just before it. The window closes
  // after the last grant, and a probe then reads the last departure, from
  // which the others follow.
  task automatic pacing_to_the_cycle(input int dests[$], input int rates[$], input int grants);
    int          limits[$];
    longint      at[$];
    int          blocked[$];
    logic [63:0] word;
    logic [3:0]  flags;
    longint      departure;
    longint      first_slot;
    longint      slot;
    longint      offset[$];
    longint      earliest;
    longint      latest;
    int          gap;
    int          late;
    foreach (dests[i]) limits.push_back(int'(model.inflight[dests[i]]) + grants * FLIT_BYTES);
    enable_list(dests, rates, limits);
    foreach (dests[i]) wait_grant_count(dests[i], grants, (grants + 2) * 8192 / rates[i] * model.slot_cycles);
    wait_cycles(60);
    late = 0;
    foreach (dests[i]) begin
      probe(dests[i], 0, word, flags);
      model.check_rate_word(dests[i], word, cycle);
      gap       = gap_of(rates[i]);
      departure = longint'(word[DEP_LSB +: DEP_W]);
      at        = pace_history[dests[i]];
      blocked   = pace_blocked[dests[i]];
      if (at.size() != grants) begin
        bench_fail($sformatf("destination 0x%03x: %0d grants recorded, expected %0d", dests[i], at.size(), grants));
        continue;
      end

      // compare grant k + 1 (from 1) with the slot of departure k
      offset.delete();
      first_slot = floor_div(departure - longint'(grants - 1) * gap, 16);
      earliest   = -FAR;
      latest     = FAR;
      for (int k = 1; k < grants; k++) begin
        slot = floor_div(departure - longint'(grants - k) * gap, 16);
        offset.push_back(at[k] - (slot - first_slot) * model.slot_cycles);
        earliest = max2(earliest, offset[k - 1] - 1 - blocked[k]);
        latest   = min2(latest, offset[k - 1]);
      end
      foreach (offset[k]) if (offset[k] > latest) late++;
      if (earliest > latest) begin
        string list;
        list = "";
        foreach (offset[k]) list = {list, $sformatf(" %0d", offset[k] - offset[0])};
        bench_fail($sformatf("destination 0x%03x: grants %0d cycles off the pace of its departures (grant cycles against the departure slots, from the first:%s)",
                             dests[i], earliest - latest, list));
      end
    end
    note($sformatf("pacing to the cycle at SLOT_CYCLES %0d: %0d destinations with %0d grants each, %0d grants one cycle late",
                   model.slot_cycles, dests.size(), grants - 1, late));
  endtask

  // Write each value and read the register back. A rejected write must get
  // an error response and leave the value that was there.
  task automatic slot_cycles_range(input int values[10]);
    int kept;
    foreach (values[i]) begin
      kept = model.slot_cycles;
      set_slot_cycles(values[i]);
      if (model.slot_cycles_legal(values[i])) begin
        reg_check(NODE_SCHEDULER, SCHED_SLOT_CYCLES, values[i], $sformatf("SLOT_CYCLES after a write of %0d", values[i]));
      end else begin
        reg_check(NODE_SCHEDULER, SCHED_SLOT_CYCLES, kept,
                  $sformatf("SLOT_CYCLES after the rejected write of %0d", values[i]));
      end
    end
    note($sformatf("SLOT_CYCLES range: %0d values written, each read back", $size(values)));
  endtask

  task automatic test_slot_cycles();
    int     dests[$];
    int     rates[$];
    int     limits[$];
    int     heavy[$];
    int     heavy_rates[$];
    int     heavy_limits[$];
    int     settings[4];
    longint count_before[4];
    real    expected;
    longint grants_before;
    int     slowest[$];
    int     slowest_rates[$];
    int     slowest_limits[$];
    int     far[$];
    int     pace_dests[$];
    int     pace_rates[$];
    settings = '{2, 4, 8, 3};

    power_on(2.5);
    for (int s = 0; s < SLICES; s++) begin
      automatic int slice = s;
      config_jobs++;
      fork
        begin
          configure_slice(slice, 16, 11, 1023);
          config_jobs--;
        end
      join_none
    end
    wait (config_jobs == 0);
    start_grants();

    // pace lone destinations on four channels, with fractional gaps
    pace_dests = '{dest_of(0, 12), dest_of(1, 13), dest_of(2, 14), dest_of(3, 15)};
    pace_rates = '{100, 77, 90, 64};
    foreach (pace_dests[i]) pace_watch[pace_dests[i]] = 1;
    pacing_to_the_cycle(pace_dests, pace_rates, 8);
    foreach (pace_dests[i]) pace_watch[pace_dests[i]] = 0;

    dests  = '{dest_of(0, 6), dest_of(1, 7), dest_of(2, 8), dest_of(3, 9)};
    rates  = '{64, 128, 150, 100};
    limits = '{65536, 65536, 65536, 65536};
    enable_list(dests, rates, limits);
    ack_auto         = 1;
    ack_age          = 40;
    ack_generator_on = 1;

    foreach (settings[n]) begin
      if (settings[n] != model.slot_cycles) set_slot_cycles(settings[n]);
      wait_cycles(400);
      foreach (dests[i]) count_before[i] = grant_count[dests[i]];
      wait_cycles(2400);
      foreach (dests[i]) begin
        expected = 2400.0 * 16.0 / (real'(settings[n]) * real'(gap_of(rates[i])));
        note($sformatf("SLOT_CYCLES %0d: destination 0x%03x with gap %0d granted %0d times in 2400 cycles, paced for %0.1f",
                       settings[n], dests[i], gap_of(rates[i]), grant_count[dests[i]] - count_before[i], expected));
        if (real'(grant_count[dests[i]] - count_before[i]) < expected - 2.0 ||
            real'(grant_count[dests[i]] - count_before[i]) > expected + 2.0)
          bench_fail($sformatf("destination 0x%03x does not follow its rate at SLOT_CYCLES %0d", dests[i], settings[n]));
      end
    end

    // lowest rate: entries about 505 slots past the drain pointer, near the
    // far end of the wheel, then due again 512 slots on at two cycles a slot
    set_slot_cycles(8);
    for (int k = 0; k < 16; k++) begin
      slowest.push_back(dest_of(k % SLICES, 30 + k));
      slowest_rates.push_back(RATE_MIN);
      slowest_limits.push_back(65536);
    end
    enable_list(slowest, slowest_rates, slowest_limits);
    wait_cycles(200);
    set_slot_cycles(2);
    wait_cycles(1600);
    foreach (slowest[i])
      if (grant_count[slowest[i]] < 2)
        bench_fail($sformatf("destination 0x%03x at the lowest rate granted %0d times in 512 slots", slowest[i],
                             grant_count[slowest[i]]));
    foreach (slowest_limits[i]) slowest_limits[i] = 0;
    enable_list(slowest, slowest_rates, slowest_limits);

    // lowest rate at eight cycles a slot, each grant served in the slot of its
    // departure, so the next entry goes 509 or 510 slots past the drain
    // pointer, into a wheel slot that the drain has just left
    set_slot_cycles(8);
    far.delete();
    for (int k = 0; k < 8; k++) begin
      far.push_back(dest_of(k % SLICES, 60 + k));
      enable_dest(far[k], RATE_MIN, 65536);
    end
    foreach (far[i]) wait_grant_count(far[i], 3, 2 * 512 * 8 + 2000);
    foreach (far[i]) enable_dest(far[i], RATE_MIN, 0);

    // every value of SLOT_CYCLES from 0 to 9, the rejected ones first
    slot_cycles_range('{1, 0, 9, 2, 3, 4, 5, 6, 7, 8});

    // heavy load at four cycles a slot
    set_slot_cycles(4);
    for (int s = 0; s < SLICES; s++)
      for (int k = 20; k < 26; k++) begin
        heavy.push_back(dest_of(s, k));
        heavy_rates.push_back(4095);
        heavy_limits.push_back(65536);
      end
    enable_list(heavy, heavy_rates, heavy_limits);
    use_generator(heavy);
    model.record_latency_max = 64;
    model.notice_latency_max = 64;
    traffic_on(16, 48);
    wait_cycles(400);
    grants_before = grant_total;
    wait_cycles(1500);
    note($sformatf("SLOT_CYCLES 4 with 24 line-rate destinations: %0d grants per 1000 cycles",
                   (grant_total - grants_before) * 1000 / 1500));
    quiesce();
    foreach (heavy[i]) if (i % 3 == 0) dests.push_back(heavy[i]);
    final_checks(dests);
  endtask

  // Records and destinations

  task automatic test_records();
    int     first;
    int     second;
    int     third;
    int     fourth;
    int     fifth;
    int     sixth;
    int     seventh;
    int     eighth;
    int     audit[$];
    int     id;
    longint number;
    longint granted;
    longint previous;
    int     samples[6];
    bit     marks[6];
    logic [63:0] word;
    logic [3:0]  flags;
    int     ladder[$];
    int     ladder_rates[$];
    int     ladder_limits[$];

    power_on(2.5);
    configure_slice(0, 0, 11, 1023);
    configure_slice(1, 16, 2, 1023);
    configure_slice(2, 40, 2, 100);
    configure_slice(3, 255, 11, 1023);
    start_grants();
    model.record_latency_max = 80;

    // back-to-back records for one destination
    first = dest_of(0, 0);
    second = dest_of(0, 1);
    audit = '{first, second};
    enable_dest(first, 3000, 256);
    enable_dest(second, 1500, 256);
    wait_grant(first, -FAR, 2000, granted);
    wait_grant(second, -FAR, 2000, granted);
    wait_cycles(60);
    samples = '{100, 4000, 16, 30000, 0, 2048};
    marks   = '{1, 1, 0, 1, 0, 1};
    foreach (samples[i]) push_mark(first, samples[i], marks[i], 0, 1, id);
    wait_mark(id, number);
    wait_cycles(250);
    audit_dest(first);

    // interleaved records of two destinations
    for (int i = 0; i < 6; i++) push_mark((i % 2) ? second : first, 500 * i + 7, i % 3 != 0, 0, 1, id);
    wait_mark(id, number);
    wait_cycles(250);
    audit_dest(first);
    audit_dest(second);

    // two records of one destination behind a record of the other
    for (int i = 0; i < 8; i++) push_mark(((i + 1) % 4 < 2) ? second : first, 300 * i + 5, i % 3 == 1, 0, 1, id);
    wait_mark(id, number);
    wait_cycles(250);
    audit_dest(first);
    audit_dest(second);

    // RTT extremes: wrapped timestamps and saturation
    samples = '{'h800000, -5, 0, 15, 16, 16383};
    foreach (samples[i]) push_mark(second, samples[i], 0, 0, 1, id);
    wait_mark(id, number);
    wait_cycles(250);
    audit_dest(second);

    // mark fraction to its limit and the rate to its floor
    third = dest_of(0, 2);
    audit.push_back(third);
    enable_dest(third, 4095, 256);
    wait_grant(third, -FAR, 2000, granted);
    for (int i = 0; i < 40; i++) push_mark(third, 64, 1, 0, 1, id);
    wait_mark(id, number);
    wait_cycles(250);
    audit_dest(third);
    for (int i = 0; i < 20; i++) push_mark(third, 64, 0, 0, 1, id);
    wait_mark(id, number);
    wait_cycles(250);
    audit_dest(third);

    // increases counted modulo 32 periods
    model.record_latency_max = 16;
    fourth = dest_of(1, 0);
    fifth  = dest_of(1, 1);
    audit.push_back(fourth);
    audit.push_back(fifth);
    enable_dest(fourth, 100, 256);
    enable_dest(fifth, 4000, 256);
    wait_grant(fourth, -FAR, 2000, granted);
    wait_grant(fifth, -FAR, 2000, granted);
    wait_cycles(40);
    audit_dest(fourth);
    audit_dest(fifth);
    wait_cycles(36 * 4 * 2);
    send_mark(fourth, 100, 0, number);
    send_mark(fifth, 100, 0, number);
    wait_cycles(40);
    audit_dest(fourth);
    audit_dest(fifth);
    if (model.candidate_rate[fourth][0] >= 100 + 32 * 16)
      bench_fail("the increase was not counted modulo 32 periods");

    // increase withheld above the delay target
    sixth = dest_of(2, 0);
    audit.push_back(sixth);
    enable_dest(sixth, 1000, 256);
    wait_grant(sixth, -FAR, 2000, granted);
    wait_cycles(40);
    audit_dest(sixth);
    samples = '{16000, 0, 0, 0, 0, 0};
    for (int i = 0; i < 4; i++) begin
      // the fourth record brings the RTT average exactly to the delay target
      if (i == 3) samples[i] = 16 * (model.rtt[sixth] + 8 * (100 - model.rtt[sixth]));
      wait_cycles(40);
      send_mark(sixth, samples[i], 0, number);
      wait_cycles(30);
      audit_dest(sixth);
    end
    if (model.rtt[sixth] != 100) bench_fail($sformatf("RTT average %0d, the record meant to reach the target of 100", model.rtt[sixth]));
    model.record_latency_max = 80;

    // rate below the minimum
    seventh = dest_of(3, 0);
    audit.push_back(seventh);
    enable_dest(seventh, 5, 256);
    wait_grant(seventh, -FAR, 2000, granted);
    wait_cycles(40);
    audit_dest(seventh);

    // disable and enable again while the token is out
    eighth = dest_of(3, 1);
    audit.push_back(eighth);
    enable_dest(eighth, 32, 512);
    wait_grant(eighth, -FAR, 2000, granted);
    wait_cycles(40);
    disable_dest(eighth);
    probe(eighth, 0, word, flags);
    if (flags[1:0] != 2'b10) bench_fail($sformatf("flags 0x%x of a disabled destination whose token is out", flags));
    reg_write(4, SLICE_DEST_RATE, 4095);
    rate_shadow[3] = 4095;
    dest_command(eighth, 1);
    audit_dest(eighth);
    wait_grant(eighth, granted, 2000, granted);
    wait_cycles(40);
    disable_dest(eighth);
    send_ack(eighth, 512, number);
    wait_grant(eighth, granted, 2000, granted);
    wait_cycles(600);
    probe(eighth, 0, word, flags);
    if (flags[1:0] != 2'b00) bench_fail($sformatf("flags 0x%x after the token of a disabled destination came back", flags));
    model.check_flags(eighth, flags);
    previous = grant_count[eighth];
    enable_dest(eighth, 4095, 512);
    wait_cycles(100);
    if (grant_count[eighth] != previous + 1) bench_fail("a destination enabled again without a token got no new token");
    audit_dest(eighth);

    // gaps of the lowest rates, whose reciprocals are the longest, in every slice
    ladder.delete();
    ladder_rates.delete();
    ladder_limits.delete();
    for (int s = 0; s < SLICES; s++)
      for (int rate = RATE_MIN; rate <= 40; rate++) begin
        ladder.push_back(dest_of(s, 100 + rate - RATE_MIN));
        ladder_rates.push_back(rate);
        ladder_limits.push_back(FLIT_BYTES);
      end
    ring_period = 0.7;
    enable_list(ladder, ladder_rates, ladder_limits);
    audit_list(ladder);
    ring_period = 2.5;

    // send records around enables in progress
    enable_meets_records(0, 40, 24);

    final_checks(audit);
  endtask

  // Records that meet an enable in progress. Each trial enables a fresh
  // destination and sends three records for it, the first of them one cycle
  // later against the enable write in every trial, so the sweep moves them from
  // before the enable takes effect to the cycles in which the enable is in the
  // rate pipeline. A record taken before the enable is dropped, and one taken
  // after it waits for the enable and applies to its new word, so the records
  // applied are always the last ones sent.
  task automatic enable_meets_records(input int slice, input int first_index, input int trials);
    int           samples[3];
    bit           marks[3];
    int           delays[3];
    int           expect_alpha[4];
    int           expect_rtt[4];
    int           dest;
    int           id;
    int           applied;
    int           previous_applied;
    int           outcomes[4];
    longint       start;
    longint       numbers[3];
    logic [31:0]  value;
    logic [63:0]  word;
    logic [3:0]   flags;
    int           polls;
    ring_result_t result;
    samples = '{160, 800, 3200};
    marks   = '{1, 0, 1};
    delays  = '{0, 3, 7};
    outcomes = '{0, 0, 0, 0};
    previous_applied = -1;

    // predict each outcome by the number of records applied
    for (int count = 0; count < 4; count++) begin
      expect_alpha[count] = 0;
      expect_rtt[count]   = 0;
      for (int r = 3 - count; r < 3; r++) begin
        expect_alpha[count] = alpha_next(expect_alpha[count], marks[r]);
        expect_rtt[count]   = rtt_next(expect_rtt[count], samples[r], 0);
      end
    end

    ring_period = 0.7;
    if (rate_shadow[slice] != 64) begin
      reg_write(slice + 1, SLICE_DEST_RATE, 64);
      rate_shadow[slice] = 64;
    end
    if (limit_shadow[slice] != 512) begin
      reg_write(slice + 1, SLICE_DEST_LIMIT, 512);
      limit_shadow[slice] = 512;
    end

    for (int trial = 0; trial < trials; trial++) begin
      dest  = dest_of(slice, first_index + trial);
      start = cycle;
      foreach (delays[r]) push_mark(dest, samples[r], marks[r], start + 8 + delays[r], 1, id);
      pending_enable[dest]      = 1;
      pending_enable_from[dest] = cycle;
      wait_cycles(trials - trial);
      ring_access(slice + 1, 1, SLICE_DEST_CTRL, {22'd0, 2'd1, 8'(dest & 255)}, result);
      if (result.error || result.dropped) bench_fail($sformatf("enable of destination 0x%03x refused", dest));
      value = 32'h1;
      polls = 0;
      while (value[0] && polls < 8) begin
        reg_read(slice + 1, SLICE_DEST_CTRL, value);
        polls++;
      end
      if (value[0]) bench_fail($sformatf("enable of destination 0x%03x still pending", dest));
      if (pending_enable[dest]) confirm_enable(dest, cycle, rate_shadow[slice], limit_shadow[slice]);
      wait_mark(id, numbers[2]);
      for (int r = 0; r < 2; r++) numbers[r] = mark_number_of[(id - 2 + r) & 1023];
      wait_cycles(40);

      // check that the records applied are the last ones sent
      probe(dest, 0, word, flags);
      applied = -1;
      for (int count = 0; count < 4; count++)
        if (int'(word[ALPHA_LSB +: ALPHA_W]) == expect_alpha[count] && int'(word[RTT_LSB +: RTT_W]) == expect_rtt[count])
          applied = count;
      note($sformatf("enable of 0x%03x written in cycles %0d to %0d, records registered in cycles %0d, %0d and %0d: %0d applied",
                     dest, result.sent, result.answered, numbers[0], numbers[1], numbers[2], applied));
      if (applied < 0)
        bench_fail($sformatf("destination 0x%03x: mark fraction %0d and RTT average %0d match no outcome of the records sent around its enable",
                             dest, word[ALPHA_LSB +: ALPHA_W], word[RTT_LSB +: RTT_W]));
      else outcomes[applied]++;
      if (applied >= 0 && applied < previous_applied)
        bench_fail($sformatf("destination 0x%03x: %0d records applied, fewer than the %0d of an earlier trial whose records came sooner after the enable",
                             dest, applied, previous_applied));
      if (applied >= 0) previous_applied = applied;
      if (applied >= 0) model.drops_known(dest, applied < 3, cycle);
      model.check_rate_word(dest, word, cycle);
      model.check_flags(dest, flags);
    end
    note($sformatf("records around an enable: %0d trials with none applied, %0d with one, %0d with two, %0d with all three",
                   outcomes[0], outcomes[1], outcomes[2], outcomes[3]));
    if (outcomes[3] == 0) bench_fail("no trial applied every record that followed the enable");
    if (outcomes[0] + outcomes[1] + outcomes[2] == 0) bench_fail("no trial had a record taken before the enable");
    ring_period = 2.5;
  endtask

  // Grant and acknowledgment bursts

  // Wait until the model holds every destination of the list as due, with
  // its last notice long served, so each is eligible in the table
  task automatic wait_due(input int dests[$], input int margin);
    int     waited;
    bit     due;
    longint ready_at;
    waited = 0;
    due    = 0;
    while (!due && waited < 4000) begin
      due = 1;
      foreach (dests[i]) begin
        ready_at = model.cycle_of_slot(floor_div(model.departure_high[dests[i]], 16) + 2) + margin;
        if (ready_at < last_grant_cycle[dests[i]] + 2 * margin) ready_at = last_grant_cycle[dests[i]] + 2 * margin;
        if (!model.departure_known[dests[i]] || ready_at > cycle) due = 0;
      end
      if (!due) begin
        @(core_tick);
        waited++;
      end
    end
    if (!due) bench_fail("the destinations of a burst did not come due");
  endtask

  // Return one credit a cycle to a channel that has none while its
  // destinations wait, eligible with open windows. Each returned credit must
  // give a grant in the cycle it allows one, so the grants come one a cycle
  // and each destination is granted once.
  task automatic grant_burst(input int vc, input int dests[$]);
    int     waited;
    longint first;
    longint last;
    if (credit_model[vc] != 0) bench_fail($sformatf("VC %0d holds %0d credits before its burst", vc, credit_model[vc]));
    foreach (dests[i]) burst_member[dests[i]] = 1;
    burst_waiting     = dests.size();
    burst_channel     = vc;
    forced_pulses[vc] = dests.size();
    waited = 0;
    while (burst_waiting > 0 && waited < dests.size() + 40) begin
      @(core_tick);
      waited++;
    end
    if (burst_waiting > 0)
      bench_fail($sformatf("VC %0d: %0d of %0d waiting destinations not granted in its burst", vc, burst_waiting,
                           dests.size()));
    first = FAR;
    last  = -FAR;
    foreach (dests[i]) begin
      burst_member[dests[i]] = 0;
      first = min2(first, last_grant_cycle[dests[i]]);
      last  = max2(last, last_grant_cycle[dests[i]]);
    end
    burst_channel = -1;
    burst_waiting = 0;
    note($sformatf("VC %0d: %0d destinations granted in cycles %0d to %0d", vc, dests.size(), first, last));
    if (last - first != dests.size() - 1)
      bench_fail($sformatf("VC %0d: %0d grants took %0d cycles, expected one a cycle", vc, dests.size(), last - first + 1));
  endtask

  // Give one credit for each destination of the list and wait until each is granted once
  task automatic grant_each(input int dests[$], input longint counts[$]);
    foreach (dests[i]) forced_pulses[dests[i] & 7]++;
    foreach (dests[i]) wait_grant_count(dests[i], counts[i] + 1, 1500);
  endtask

  // Many window updates of one slice at once. Acknowledgments reopen the
  // closed windows of bank 0, whose channels have no credits, while grants in
  // bank 1 close windows. Enables of new destinations in bank 1 go in between
  // those grants, and each opens a window too. Every window opened must then
  // be granted once.
  task automatic window_queue_burst(input int slice, input int rounds, inout int audit[$]);
    int     opened[$];
    int     closing[$];
    int     everyone[$];
    int     rates[$];
    int     limits[$];
    int     fresh[$];
    int     added[$];
    longint counts[$];
    longint closing_counts[$];
    longint number;
    longint first;
    int     id;
    for (int local_id = 72; local_id < 128; local_id++) begin
      if ((local_id & 1) == 0 && opened.size() < 24) opened.push_back(slice * 256 + local_id);
      if ((local_id & 7) == 1 || (local_id & 7) == 3) closing.push_back(slice * 256 + local_id);
    end
    for (int local_id = 129; local_id < DESTS_PER_SLICE; local_id += 2)
      if (((local_id & 7) == 5 || (local_id & 7) == 7) && !model.ever_enabled[slice * 256 + local_id])
        fresh.push_back(slice * 256 + local_id);
    everyone = {opened, closing};
    foreach (everyone[i]) begin
      rates.push_back(4095);
      limits.push_back(int'(model.inflight[everyone[i]]) + FLIT_BYTES);
    end
    audit.push_back(opened[0]);
    audit.push_back(closing[closing.size() - 1]);
    enable_list(everyone, rates, limits);

    // close the windows of bank 0 with one grant each
    counts.delete();
    foreach (opened[i]) counts.push_back(grant_count[opened[i]]);
    wait_due(opened, 40);
    grant_each(opened, counts);

    for (int round = 0; round < rounds; round++) begin
      wait_due(everyone, 40);
      closing_counts.delete();
      foreach (closing[i]) closing_counts.push_back(grant_count[closing[i]]);
      first = cycle;
      added.delete();
      burst_jobs = 2;
      fork
        begin
          int     ack_id;
          longint ack_number;
          foreach (opened[i]) push_ack(opened[i], FLIT_BYTES, 0, 1, ack_id);
          wait_ack(ack_id, ack_number);
          burst_jobs--;
        end
        begin
          // two grants in every three cycles
          foreach (closing[i]) begin
            forced_pulses[closing[i] & 7]++;
            wait_cycles((i % 2) ? 2 : 1);
          end
          burst_jobs--;
        end
        begin
          wait_cycles(4);
          while (burst_jobs > 0 && fresh.size() > 0) begin
            added.push_back(fresh.pop_front());
            enable_dest(added[added.size() - 1], 4095, FLIT_BYTES);
          end
        end
      join
      note($sformatf("slice %0d: %0d windows reopened from cycle %0d while %0d closed, %0d destinations enabled meanwhile",
                     slice, opened.size(), first, closing.size(), added.size()));

      // every window opened is granted once
      foreach (closing[i]) wait_grant_count(closing[i], closing_counts[i] + 1, 1500);
      counts.delete();
      foreach (opened[i]) counts.push_back(grant_count[opened[i]]);
      grant_each(opened, counts);
      counts.delete();
      foreach (added[i]) counts.push_back(0);
      wait_due(added, 40);
      grant_each(added, counts);

      // reopen bank 1 for the next round
      if (round < rounds - 1) begin
        foreach (closing[i]) push_ack(closing[i], FLIT_BYTES, 0, 1, id);
        wait_ack(id, number);
      end
    end
  endtask

  // Disable destinations whose tokens wait in the scheduler and retire the
  // tokens with one credit each
  task automatic retire_waiting(input int dests[$]);
    longint counts[$];
    foreach (dests[i]) counts.push_back(grant_count[dests[i]]);
    for (int s = 0; s < SLICES; s++) begin
      automatic int slice = s;
      config_jobs++;
      fork
        begin
          foreach (dests[i]) if ((dests[i] >> 8) == slice) disable_dest(dests[i]);
          config_jobs--;
        end
      join_none
    end
    wait (config_jobs == 0);
    wait_due(dests, 40);
    foreach (dests[i]) forced_pulses[dests[i] & 7]++;
    foreach (dests[i]) wait_grant_count(dests[i], counts[i] + 1, 400);
  endtask

  // A full calendar slot holding two stale entries of one destination in its
  // second and fifth places, its newest entry two slots later. Four
  // destinations of one rate, enabled in one slot, are granted one a cycle
  // soon after their departure, so their inserts go one gap (33 slots) on and
  // fill the first four places of one slot. Two marked records then move the
  // second one's departure, the first by 13/16 of a slot within that slot and
  // the second by 33/16 more. The drain of the shared slot must leave that
  // destination waiting, so the drain of its newest entry finds it waiting too
  // and the scheduler STATUS stays 0.
  task automatic stale_pair_in_full_slot();
    int          four[$];
    int          rates[$];
    int          limits[$];
    int          deps[$];
    int          id;
    longint      number;
    longint      granted;
    logic [63:0] word;
    logic [3:0]  flags;
    int          locals[5];
    bit          aligned;
    locals = '{184, 176, 160, 144, 128};
    aligned = 0;
    configure_slice(1, 0, PERIOD_SHIFT_RESET, DELAY_TARGET_RESET);
    set_slot_cycles(8);
    for (int attempt = 0; attempt < 5 && !aligned; attempt++) begin
      four.delete();
      rates.delete();
      limits.delete();
      for (int s = 0; s < SLICES; s++) begin
        four.push_back(s * 256 + locals[attempt] + s);
        rates.push_back(124);
        limits.push_back(65536);
      end
      enable_list(four, rates, limits);

      // Grant them in the order of slices 0, 1, 2 and 3, one a cycle. Probes
      // wait until after the records, because a grant more than a gap after
      // the departure would clamp the next departure to the slot count.
      wait_due(four, 40);
      for (int s = 0; s < SLICES; s++) begin
        forced_pulses[four[s] & 7] = 1;
        wait_cycles(1);
      end
      wait_grant(four[3], -FAR, 100, granted);
      for (int s = 1; s < SLICES; s++)
        if (last_grant_cycle[four[s]] != last_grant_cycle[four[s - 1]] + 1)
          bench_fail($sformatf("destination 0x%03x granted in cycle %0d, expected one cycle after 0x%03x in cycle %0d",
                               four[s], last_grant_cycle[four[s]], four[s - 1], last_grant_cycle[four[s - 1]]));
      granted = last_grant_cycle[four[1]];
      push_mark(four[1], 100, 1, granted + 8, 1, id);
      push_mark(four[1], 100, 1, granted + 24, 1, id);
      wait_mark(id, number);

      // check the layout from the departures
      deps.delete();
      foreach (four[i]) begin
        probe(four[i], 0, word, flags);
        deps.push_back(int'(word[DEP_LSB +: DEP_W]));
      end
      aligned = (deps[0] % 16 == 0) && (deps[0] == deps[2]) && (deps[0] == deps[3]) && (deps[1] == deps[0] + 46);
      note($sformatf("four destinations granted in cycles %0d to %0d, departures now %0d, %0d, %0d and %0d",
                     last_grant_cycle[four[0]], last_grant_cycle[four[3]], deps[0], deps[1], deps[2], deps[3]));
      if (!aligned) retire_waiting(four);
    end
    if (!aligned) begin
      bench_fail("no four destinations could be placed in one slot");
      set_slot_cycles(2);
      return;
    end

    // the shared slot leaves the destination waiting for its newest entry
    wait_until_cycle(model.cycle_of_slot(floor_div(model.departure_high[four[1]], 16) + 4));
    reg_check(NODE_SCHEDULER, SCHED_STATUS, 0, "scheduler STATUS after two stale entries in a full slot");
    audit_dest(four[1]);
    retire_waiting(four);
    configure_slice(1, AI_STEP_RESET, PERIOD_SHIFT_RESET, DELAY_TARGET_RESET);
    set_slot_cycles(2);
  endtask

  // A window bank at its reservation limit. Grants close a window of bank 1
  // in every cycle, so no status update leaves the slice while acknowledgments
  // reopen windows of bank 0, until the queue of updates and the operations
  // that may still add to it reach the limit. An enable of a destination in
  // bank 1 is written in the middle of the grant burst. When the burst ends,
  // the waiting acknowledgment and the enable take their banks in one cycle.
  // Every window change must still reach the scheduler, so each reopened
  // window and the enabled destination are granted once their channels get a
  // credit, and no closed window is granted.
  task automatic reservation_limit(input int slice, inout int audit[$]);
    int           opened[$];
    int           closing[$];
    int           rates[$];
    int           limits[$];
    int           target;
    int           single[$];
    int           id;
    longint       counts[$];
    longint       closing_counts[$];
    longint       start;
    longint       number;
    ring_result_t result;

    // give bank 0 (VC 0) and bank 1 (VC 1) one flit of window each
    for (int local_id = 0; local_id < DESTS_PER_SLICE; local_id += 8) begin
      opened.push_back(slice * 256 + local_id);
      closing.push_back(slice * 256 + local_id + 1);
    end
    target = -1;
    for (int local_id = 3; local_id < DESTS_PER_SLICE && target < 0; local_id += 8)
      if (!model.ever_enabled[slice * 256 + local_id]) target = slice * 256 + local_id;
    if (target < 0) begin
      bench_fail($sformatf("slice %0d has no destination on VC 3 left to enable", slice));
      return;
    end
    foreach (opened[i]) begin
      rates.push_back(4095);
      limits.push_back(int'(model.inflight[opened[i]]) + FLIT_BYTES);
    end
    enable_list(opened, rates, limits);
    rates.delete();
    limits.delete();
    foreach (closing[i]) begin
      rates.push_back(4095);
      limits.push_back(int'(model.inflight[closing[i]]) + FLIT_BYTES);
    end
    enable_list(closing, rates, limits);
    if (rate_shadow[slice] != 4095) begin
      reg_write(slice + 1, SLICE_DEST_RATE, 4095);
      rate_shadow[slice] = 4095;
    end
    if (limit_shadow[slice] != int'(model.inflight[target]) + FLIT_BYTES) begin
      reg_write(slice + 1, SLICE_DEST_LIMIT, int'(model.inflight[target]) + FLIT_BYTES);
      limit_shadow[slice] = int'(model.inflight[target]) + FLIT_BYTES;
    end

    // close the windows of bank 0 with one grant each
    foreach (opened[i]) counts.push_back(grant_count[opened[i]]);
    wait_due(opened, 40);
    grant_each(opened, counts);
    wait_due(opened, 40);
    wait_due(closing, 40);

    // reopen bank 0 while grants close bank 1, and enable in between
    foreach (closing[i]) closing_counts.push_back(grant_count[closing[i]]);
    start = cycle;
    foreach (opened[i]) push_ack(opened[i], FLIT_BYTES, start + 2, 1, id);
    fork
      grant_burst(1, closing);
      begin
        wait_cycles(8);
        pending_enable[target]      = 1;
        pending_enable_from[target] = cycle;
        ring_access(slice + 1, 1, SLICE_DEST_CTRL, {22'd0, 2'd1, 8'(target & 255)}, result);
        if (result.error || result.dropped) bench_fail($sformatf("enable of destination 0x%03x refused", target));
      end
    join
    wait_ack(id, number);
    note($sformatf("slice %0d: %0d grants closed bank 1 windows from cycle %0d, %0d acknowledgments reopened bank 0 windows by cycle %0d, enable of 0x%03x written in cycles %0d to %0d",
                   slice, closing.size(), start, opened.size(), number, target, result.sent, result.answered));
    reg_check(slice + 1, SLICE_DEST_CTRL, 0, "DEST_CTRL pending bit after the enable at the reservation limit");
    if (pending_enable[target]) confirm_enable(target, cycle, rate_shadow[slice], limit_shadow[slice]);

    // grant each reopened window and the enabled destination once
    counts.delete();
    foreach (opened[i]) counts.push_back(grant_count[opened[i]]);
    wait_due(opened, 40);
    grant_each(opened, counts);
    single.push_back(target);
    counts.delete();
    counts.push_back(grant_count[target]);
    wait_due(single, 40);
    grant_each(single, counts);
    foreach (closing[i]) count_grants(closing[i], closing_counts[i] + 1, "window closed at the reservation limit");
    audit.push_back(opened[0]);
    audit.push_back(closing[closing.size() - 1]);
    audit.push_back(target);
    single.push_back(opened[opened.size() - 1]);
    single.push_back(closing[0]);
    audit_list(single);
  endtask

  // Notice order

  // The slice's copy of the slot count trails the scheduler's count by this
  // many cycles, so a turn read back as a slot falls in the cycles of that
  // slot moved on by exactly this many.
  localparam int SLOT_COPY_LAG = 1;

  // Where the notice pointer goes from local ID from (-1 for a pointer with
  // nothing pending yet) when it moves in cycle moment. With nothing pending
  // then it stays, and moves in the cycle of the next arrival.
  function automatic int pointer_target(int from, int remaining[$], int locals[$], longint arrivals[$],
                                        longint moment);
    int     pending[$];
    int     above;
    int     lowest;
    longint soonest;
    foreach (remaining[k]) if (arrivals[remaining[k]] <= moment) pending.push_back(remaining[k]);
    if (pending.size() == 0) begin
      soonest = FAR;
      foreach (remaining[k]) soonest = min2(soonest, arrivals[remaining[k]]);
      foreach (remaining[k]) if (arrivals[remaining[k]] == soonest) pending.push_back(remaining[k]);
    end
    above  = -1;
    lowest = -1;
    foreach (pending[k]) begin
      if (from >= 0 && locals[pending[k]] > from && (above < 0 || locals[pending[k]] < locals[above])) above = pending[k];
      if (lowest < 0 || locals[pending[k]] < locals[lowest]) lowest = pending[k];
    end
    return (above >= 0) ? above : lowest;
  endfunction

  // Hold the turns of one slice's grant notices to the notice pointer rule.
  // Each notice is pending from the second cycle after its grant, and its
  // turn is known from the slot that its departure was clamped to. A notice
  // that arrived within the cycles of the last turn's slot may or may not
  // have been pending when the pointer moved on, so either outcome passes.
  // Returns the number of moves in which notices below and above the
  // pointer were surely pending together.
  function automatic int check_notice_order(input string what, input int locals[$], input longint arrivals[$],
                                            input longint slots[$]);
    int     remaining[$];
    int     ties[$];
    int     allowed[$];
    int     chosen;
    int     target;
    int     previous;
    int     between;
    bit     above_seen;
    bit     below_seen;
    longint least;
    longint first;
    longint last;
    string  order;
    string  expected;
    string  pending;

    foreach (locals[i]) remaining.push_back(i);
    previous = -1;
    first    = -FAR;
    last     = -FAR;
    between  = 0;
    order    = "";
    while (remaining.size() > 0) begin

      // outcomes of the rule over the cycles of the last turn
      allowed.delete();
      for (longint moment = first; moment <= last; moment++) begin
        target = pointer_target(previous < 0 ? -1 : locals[previous], remaining, locals, arrivals, moment);
        if (!(target inside {allowed})) allowed.push_back(target);
        if (previous < 0) break;
      end

      // notices taken in one slot can be in either order
      least = FAR;
      foreach (remaining[k]) least = min2(least, slots[remaining[k]]);
      ties.delete();
      foreach (remaining[k]) if (slots[remaining[k]] == least) ties.push_back(remaining[k]);
      chosen = -1;
      foreach (ties[k]) if (chosen < 0 && (ties[k] inside {allowed})) chosen = ties[k];
      if (chosen < 0) begin
        chosen   = ties[0];
        expected = "";
        pending  = "";
        foreach (allowed[k]) expected = {expected, (k > 0) ? " or " : "", $sformatf("%0d", locals[allowed[k]])};
        foreach (remaining[k]) if (arrivals[remaining[k]] <= last)
          pending = {pending, $sformatf(" %0d", locals[remaining[k]])};
        if (previous < 0)
          bench_fail($sformatf("%s: the first grant notice taken was local %0d in slot %0d, expected local %s, the first to arrive",
                               what, locals[chosen], slots[chosen], expected));
        else
          bench_fail($sformatf("%s: local %0d was taken in slot %0d after local %0d, expected local %s from the pointer at %0d with locals%s pending by cycle %0d",
                               what, locals[chosen], slots[chosen], locals[previous], expected, locals[previous],
                               pending, last));
      end

      // notices surely pending on both sides of the pointer
      if (previous >= 0) begin
        above_seen = 0;
        below_seen = 0;
        foreach (remaining[k]) if (arrivals[remaining[k]] <= first) begin
          if (locals[remaining[k]] > locals[previous]) above_seen = 1;
          if (locals[remaining[k]] < locals[previous]) below_seen = 1;
        end
        if (above_seen && below_seen) between++;
      end

      // cycles in which the chosen notice can have been taken
      first = max2(max2(model.cycle_of_slot(slots[chosen]) + SLOT_COPY_LAG, arrivals[chosen]), first + 1);
      last  = model.cycle_of_slot(slots[chosen] + 1) - 1 + SLOT_COPY_LAG;
      if (first > last)
        bench_fail($sformatf("%s: local %0d arrived in cycle %0d but was taken in slot %0d, which ends before it",
                             what, locals[chosen], arrivals[chosen], slots[chosen]));
      order = {order, $sformatf(" %0d (pending from cycle %0d, slot %0d)", locals[chosen], arrivals[chosen], slots[chosen])};
      foreach (remaining[k]) if (remaining[k] == chosen) begin
        remaining.delete(k);
        break;
      end
      previous = chosen;
    end
    note($sformatf("%s: taken in the order%s", what, order));
    return between;
  endfunction

  // Grant each destination once, one a cycle in the order given, each alone on its VC
  task automatic grant_in_order(input int dests[$], output longint granted[$]);
    longint last_seen[$];
    longint at;
    foreach (dests[i]) last_seen.push_back(last_grant_cycle[dests[i]]);
    foreach (dests[i]) begin
      forced_pulses[dests[i] & 7] = 1;
      wait_cycles(1);
    end
    granted.delete();
    foreach (dests[i]) begin
      wait_grant(dests[i], last_seen[i], 100, at);
      granted.push_back(at);
      if (i > 0 && at != granted[i - 1] + 1)
        bench_fail($sformatf("destination 0x%03x granted in cycle %0d, expected one cycle after 0x%03x in cycle %0d",
                             dests[i], at, dests[i - 1], granted[i - 1]));
    end
  endtask

  // Read back the slot of each notice's turn. Each destination waited long
  // past its departure, so its notice clamped the departure to that slot.
  task automatic turn_slots(input int dests[$], input longint arrivals[$], output longint slots[$]);
    logic [63:0] word;
    logic [3:0]  flags;
    int          departure;
    longint      base;
    slots.delete();
    foreach (dests[i]) begin
      probe(dests[i], 0, word, flags);
      model.check_rate_word(dests[i], word, cycle);
      model.check_flags(dests[i], flags);
      departure = int'(word[DEP_LSB +: DEP_W]);
      base      = model.slot_at(arrivals[i] - SLOT_COPY_LAG) - 1;
      slots.push_back(base + positive_mod((departure >> 4) - base, 4096));
      if ((departure & 15) != 0 || slots[i] > model.slot_at(arrivals[i] + model.notice_latency_max - SLOT_COPY_LAG))
        bench_fail($sformatf("destination 0x%03x departure %0d is not a slot from its grant notice on, so its turn cannot be read",
                             dests[i], departure));
    end
  endtask

  // Grant notices pile up in slice 1 while records of twelve other
  // destinations take every second turn. Five IDs above 125 arrive in
  // ascending order, then 125 and 111, so the pointer climbs past 125 while
  // its notice waits and wraps to 111 at the top. Two trials of opposite
  // cycle parity.
  task automatic notice_order_pile();
    int     burst[$];
    int     fillers[$];
    int     everyone[$];
    int     rates[$];
    int     limits[$];
    int     locals[$];
    longint granted[$];
    longint arrivals[$];
    longint slots[$];
    int     between;
    int     waited;
    string  what;

    burst   = '{256 + 136, 256 + 145, 256 + 154, 256 + 163, 256 + 172, 256 + 125, 256 + 111};
    fillers = '{256 + 6, 256 + 14, 256 + 22, 256 + 30, 256 + 38, 256 + 46, 256 + 54, 256 + 62, 256 + 134, 256 + 142,
                256 + 150, 256 + 158};
    everyone = burst;
    foreach (fillers[i]) everyone.push_back(fillers[i]);
    foreach (everyone[i]) begin
      rates.push_back(4095);
      limits.push_back(65536);
    end
    foreach (burst[i]) locals.push_back(burst[i] & 255);
    if (!model.time_exact) bench_fail("the notice order stage needs the slot count known to the cycle");
    enable_list(everyone, rates, limits);
    wait_due(everyone, 40);

    // unmarked records at the full rate send no message and keep the rate
    use_generator(fillers);
    generator_slice_mask  = 4'b0010;
    generator_ce_permille = 0;
    mark_generator_on     = 1;
    wait_cycles(48);
    between = 0;
    for (int trial = 0; trial < 2; trial++) begin
      what = $sformatf("slice 1 notices behind records, trial %0d", trial);
      wait_due(burst, 40);
      while ((cycle & 1) != trial) wait_cycles(1);
      grant_in_order(burst, granted);
      arrivals.delete();
      foreach (burst[i]) arrivals.push_back(granted[i] + 2);
      wait_cycles(48);
      turn_slots(burst, arrivals, slots);
      between += check_notice_order(what, locals, arrivals, slots);
    end
    mark_generator_on = 0;
    waited = 0;
    while ((mark_busy || mark_queue.size() > 0) && waited < 400) begin
      @(core_tick);
      waited++;
    end
    generator_slice_mask  = 4'hf;
    generator_ce_permille = 125;
    note($sformatf("slice 1 notices behind records: %0d moves with notices pending below and above the pointer", between));
    if (between == 0)
      bench_fail("slice 1 notices behind records: no move of the pointer had notices pending on both sides of it");
    retire_waiting(everyone);
  endtask

  // The slot that a lone grant notice reads, to the cycle. Its insert is
  // written 12 cycles after the notice is taken, and the destination waited
  // long past its departure, so the notice clamped the departure to the slot
  // count that the slice's copy held in the cycle of its turn.
  task automatic lone_notice_slot(input int dest, input int trial, output longint taken);
    int          single[$];
    longint      granted[$];
    logic [31:0] dest_stamp;
    logic [31:0] time_stamp;
    logic [63:0] word;
    logic [3:0]  flags;
    longint      expected;
    int          departure;
    single = '{dest};
    taken  = -1;
    wait_due(single, 40);
    while ((cycle & 1) != trial) wait_cycles(1);
    grant_in_order(single, granted);
    wait_until_cycle(granted[0] + 24);
    reg_read(NODE_SCHEDULER, SCHED_STAMP_DEST, dest_stamp);
    reg_read(NODE_SCHEDULER, SCHED_STAMP_TIME, time_stamp);
    taken = longint'(time_stamp) - (GRANT_TO_INSERT - 2);
    if (!dest_stamp[12] || dest_stamp[10] || dest_stamp[9:0] != dest[9:0] || taken < granted[0] + 2 ||
        taken > granted[0] + 3) begin
      bench_fail($sformatf("STAMP_DEST 0x%04x and STAMP_TIME %0d after the grant of 0x%03x in cycle %0d, expected its insert 14 or 15 cycles later",
                           dest_stamp, time_stamp, dest, granted[0]));
      taken = -1;
      return;
    end
    probe(dest, 0, word, flags);
    model.check_rate_word(dest, word, cycle);
    model.check_flags(dest, flags);
    departure = int'(word[DEP_LSB +: DEP_W]);
    expected  = positive_mod(model.slot_at(taken - SLOT_COPY_LAG), 4096);
    note($sformatf("grant notice of 0x%03x taken in cycle %0d (slot %0d), departure slot %0d", dest, taken,
                   positive_mod(model.slot_at(taken), 4096), departure >> 4));
    if ((departure & 15) != 0 || (departure >> 4) != expected)
      bench_fail($sformatf("grant notice of 0x%03x taken in cycle %0d set departure %0d, expected slot %0d, the slot count of cycle %0d",
                           dest, taken, departure, expected, taken - SLOT_COPY_LAG));
  endtask

  // A wrap to local 41 with local 40 arriving one cycle behind it. The
  // pointer rests at 100, so 41 is taken first and 40 in the next cycle. Two
  // trials of opposite cycle parity, so that in one of them the two turns
  // fall in different slots.
  task automatic notice_order_wrap();
    int     pair[$];
    int     setter[$];
    int     everyone[$];
    int     rates[$];
    int     limits[$];
    int     locals[$];
    longint granted[$];
    longint arrivals[$];
    longint slots[$];
    int     seen;
    longint taken;
    int     firsts;
    int     seconds;

    pair     = '{256 + 41, 256 + 40};
    setter   = '{256 + 100};
    everyone = '{256 + 100, 256 + 41, 256 + 40};
    foreach (everyone[i]) begin
      rates.push_back(4095);
      limits.push_back(65536);
    end
    enable_list(everyone, rates, limits);
    foreach (pair[i]) locals.push_back(pair[i] & 255);
    seen = 0;
    for (int trial = 0; trial < 2; trial++) begin
      wait_due(everyone, 40);
      grant_in_order(setter, granted);
      wait_cycles(24);
      while ((cycle & 1) != trial) wait_cycles(1);
      grant_in_order(pair, granted);
      arrivals.delete();
      foreach (pair[i]) arrivals.push_back(granted[i] + 2);
      wait_cycles(40);
      turn_slots(pair, arrivals, slots);
      void'(check_notice_order($sformatf("slice 1 wrap to 41, trial %0d", trial), locals, arrivals, slots));
      if (slots[0] != slots[1]) seen++;
    end
    if (seen == 0) bench_fail("slice 1 wrap to 41: both notices were taken in one slot in every trial, so their order was not seen");

    // lone notices taken in the first and in the second cycle of a slot
    firsts  = 0;
    seconds = 0;
    for (int trial = 0; trial < 4 && (firsts == 0 || seconds == 0); trial++) begin
      lone_notice_slot(setter[0], trial % 2, taken);
      if (taken >= 0 && model.cycle_of_slot(model.slot_at(taken)) == taken) firsts++;
      else if (taken >= 0) seconds++;
    end
    if (firsts == 0 || seconds == 0)
      bench_fail($sformatf("lone grant notices: %0d taken in the first cycle of a slot and %0d in the second, expected both",
                           firsts, seconds));
    retire_waiting(everyone);
  endtask

  task automatic test_bursts();
    int layout_slice[8];
    int layout_group[8];
    int layout_members[8];
    int channel[VCS][$];
    int everyone[$];
    int rates[$];
    int limits[$];
    int audit[$];

    // Groups of eight places of each channel's picker, with the places taken.
    // The last group holds place 4 alone, so a picker that moves into it
    // from the group before must find its first place in the upper half.
    layout_slice   = '{0, 1, 2, 3, 0, 2, 3, 1};
    layout_group   = '{0, 1, 2, 0, 2, 0, 2, 0};
    layout_members = '{'h03, 'h11, 'h20, 'hc0, 'h08, 'h94, 'h22, 'h10};

    power_on(2.5);
    for (int v = 0; v < VCS; v++) set_init_credit(v, 0);
    ring_period = 0.7;
    packer_hold = 1;
    start_grants();
    notice_order_pile();
    notice_order_wrap();
    stale_pair_in_full_slot();

    for (int v = 0; v < VCS; v++)
      foreach (layout_slice[g])
        for (int m = 0; m < 8; m++)
          if (layout_members[g][m]) begin
            channel[v].push_back(layout_slice[g] * 256 + layout_group[g] * 64 + m * 8 + v);
            everyone.push_back(channel[v][channel[v].size() - 1]);
            rates.push_back(4095);
            limits.push_back(65536);
          end
    enable_list(everyone, rates, limits);
    check_credits();
    note($sformatf("%0d destinations on every channel wait without credits", channel[0].size()));

    // one channel at a time, with the pickers starting from where the last burst left them
    for (int round = 0; round < 3; round++)
      for (int v = 0; v < VCS; v++) begin
        automatic int vc = (v + 3 * round) % VCS;
        wait_due(channel[vc], 40);
        grant_burst(vc, channel[vc]);
      end
    for (int v = 0; v < VCS; v++) audit.push_back(channel[v][0]);
    audit_list(audit);
    check_credits();

    // retire those destinations, then many window updates in each slice
    retire_waiting(everyone);
    check_credits();
    for (int s = SLICES - 1; s >= 0; s--) window_queue_burst(s, 3, audit);
    check_credits();
    for (int s = SLICES - 1; s >= 0; s--) reservation_limit(s, audit);
    check_credits();
    ring_period = 2.5;
    packer_hold = 0;
    quiesce();
    final_checks(audit);
  endtask

  // Slice STATUS bit 1

  // Read a slice's STATUS against the value that the test expects, and
  // against the model
  task automatic expect_status(input int slice, input logic [31:0] expected, input string what);
    ring_result_t result;
    ring_access(slice + 1, 0, SLICE_STATUS, 0, result);
    if (result.error || result.dropped) begin
      bench_fail($sformatf("%s: read of slice %0d STATUS failed", what, slice));
      return;
    end
    if (result.data !== expected)
      bench_fail($sformatf("%s: slice %0d STATUS reads 0x%08x, expected 0x%08x", what, slice, result.data, expected));
    model.check_status(slice, result.data, result.sent, result.answered, what);
  endtask

  // Send one record for a destination that is not enabled, and give the
  // rate pipeline time to take it
  task automatic drop_one(input int dest);
    longint number;
    send_mark(dest, 100, 1, number);
    wait_until_cycle(number + 16);
  endtask

  // A STATUS access of a slice, and one record for the destination
  // registered the given number of cycles after the cycle in which the
  // access's frame enters the ring
  task automatic access_with_drop(input int slice, input bit write, input logic [31:0] data, input int dest,
                                  input int offset, output ring_result_t result, output bit on_time);
    longint sent;
    longint number;
    int     id;
    fork
      ring_access(slice + 1, write, SLICE_STATUS, data, result);
      begin
        #0.001;
        wait (ring.queue.size() == 0);
        sent = cycle;
        push_mark(dest, 100, 1, sent + offset - 1, 1, id);
        wait_mark(id, number);
      end
    join
    on_time = (sent == result.sent) && (number == sent + offset) && !result.error && !result.dropped;
    if (!on_time)
      bench_fail($sformatf("slice %0d STATUS %s: frame sent in cycle %0d (%0d), record registered in cycle %0d, expected %0d",
                           slice, write ? "write" : "read", sent, result.sent, number, sent + offset));
    wait_until_cycle(number + 16);
  endtask

  // A drop and a clearing write in one cycle. The ring clock is held at two
  // core cycles, so every frame enters the ring at one phase of the core
  // clock and reaches the slice's core side a fixed number of cycles later,
  // reads and writes alike. Reads swept against records find the record that
  // the rate pipeline takes in the read's own cycle: the records before it
  // show, and it does not. A clearing write sent in its place then meets that
  // drop, and the bit must stay set, while the write clears the drop one
  // cycle earlier.
  localparam int MEET_FIRST = 3;
  localparam int MEET_LAST  = 16;

  task automatic drop_meets_clear(input int slice, input int dest);
    ring_result_t result;
    bit           on_time;
    bit           shown[$];
    int           last_shown;
    int           changes;
    real          ring_kept;
    logic [31:0]  expected;
    string        list;
    string        what;

    ring_kept   = ring_period;
    ring_period = 2.0 * core_period;
    wait_cycles(20);

    // reads swept against records
    last_shown = -1;
    changes    = 0;
    list       = "";
    for (int offset = MEET_FIRST; offset <= MEET_LAST; offset++) begin
      access_with_drop(slice, 0, 0, dest, offset, result, on_time);
      model.check_status(slice, result.data, result.sent, result.answered, "read near a drop");
      if (result.data[1]) last_shown = offset;
      if (shown.size() > 0 && result.data[1] != shown[shown.size() - 1]) changes++;
      shown.push_back(result.data[1]);
      list = {list, $sformatf(" %0d", result.data[1])};
      expect_status(slice, 2, "after a drop near a read");
      write_slice_status(slice, 2);
      expect_status(slice, 0, "after a write of 2");
    end
    note($sformatf("slice %0d: reads of STATUS with a record %0d to %0d cycles after their frame show bit 1 as%s",
                   slice, MEET_FIRST, MEET_LAST, list));
    if (!shown[0] || shown[shown.size() - 1] || changes != 1) begin
      bench_fail($sformatf("slice %0d: reads swept against drops did not show each early drop and no late one", slice));
      ring_period = ring_kept;
      return;
    end
    note($sformatf("slice %0d: a record %0d cycles after the frame is taken in the cycle in which the access reaches the core side",
                   slice, last_shown + 1));

    // clearing writes at that cycle and around it
    for (int offset = last_shown - 1; offset <= last_shown + 2; offset++) begin
      drop_one(dest);
      expect_status(slice, 2, "before a clearing write near a drop");
      access_with_drop(slice, 1, 2, dest, offset, result, on_time);
      model.write_status(slice, 2, result.sent, result.answered);
      expected = (offset > last_shown) ? 2 : 0;
      if (offset == last_shown + 1) what = "after a drop in the cycle of a clearing write";
      else if (offset > last_shown) what = "after a drop one cycle after a clearing write";
      else what = $sformatf("after a drop %0d cycles before a clearing write", last_shown + 1 - offset);
      expect_status(slice, expected, what);
      if (expected[1]) write_slice_status(slice, 2);
    end
    note($sformatf("slice %0d: a drop and a clearing write met in one cycle, with records registered %0d cycles after the write's frame",
                   slice, last_shown + 1));
    ring_period = ring_kept;
    wait_cycles(20);
  endtask

  task automatic test_status();
    int          never[SLICES];
    int          live[$];
    int          everyone[$];
    int          rates[$];
    int          limits[$];
    int          out_dest;
    int          retired;
    int          id;
    longint      number;
    logic [63:0] word;
    logic [3:0]  flags;

    power_on(2.5);
    model.record_latency_max = 16;
    model.notice_latency_max = 16;
    for (int v = 0; v < VCS; v++) set_init_credit(v, 0);
    packer_hold = 1;
    start_grants();

    // destinations of slice 2 on channels of their own, whose tokens wait
    // in the scheduler without credits
    live     = '{dest_of(2, 0), dest_of(2, 1), dest_of(2, 2), dest_of(2, 3)};
    out_dest = dest_of(2, 4);
    retired  = dest_of(2, 5);
    everyone = live;
    everyone.push_back(out_dest);
    everyone.push_back(retired);
    foreach (everyone[i]) begin
      rates.push_back(1000 + 500 * i);
      limits.push_back(65536);
    end
    for (int s = 0; s < SLICES; s++) never[s] = dest_of(s, 60 + s);
    enable_list(everyone, rates, limits);

    // records of enabled destinations are applied and never set bit 1
    for (int i = 0; i < 12; i++) push_mark(everyone[i % 6], 300 * i + 7, i % 3 == 0, 0, 1, id);
    wait_mark(id, number);
    wait_until_cycle(number + 40);
    for (int s = 0; s < SLICES; s++) expect_status(s, 0, "after records of enabled destinations");
    audit_list(everyone);

    // a destination never enabled, in each slice, sets bit 1 of its own slice
    for (int s = 0; s < SLICES; s++) begin
      drop_one(never[s]);
      for (int t = 0; t < SLICES; t++)
        expect_status(t, (t == s) ? 2 : 0, $sformatf("after a record of 0x%03x, never enabled", never[s]));
      write_slice_status(s, 2);
      expect_status(s, 0, "after a write of 2");
    end

    // a destination disabled while its token is out
    disable_dest(out_dest);
    probe(out_dest, 0, word, flags);
    if (flags[1:0] != 2'b10) bench_fail($sformatf("flags 0x%x of a disabled destination whose token is out", flags));
    model.check_flags(out_dest, flags);
    drop_one(out_dest);
    expect_status(2, 2, "after a record of a destination disabled while its token is out");
    write_slice_status(2, 2);
    expect_status(2, 0, "after a write of 2");

    // a destination disabled, then its token retired
    retire_waiting('{retired});
    probe(retired, 0, word, flags);
    if (flags[1:0] != 2'b00) bench_fail($sformatf("flags 0x%x after the token of a disabled destination came back", flags));
    model.check_flags(retired, flags);
    drop_one(retired);
    expect_status(2, 2, "after a record of a destination whose token was retired");

    // each bit cleared alone, and a write of 0
    send_ack(live[0], 300, number);
    wait_until_cycle(number + 20);
    if (!model.slice_clamped[2]) bench_fail("the acknowledgment of 300 bytes did not clamp in the model");
    expect_status(2, 3, "after a clamp with bit 1 set");
    write_slice_status(2, 0);
    expect_status(2, 3, "after a write of 0");
    write_slice_status(2, 1);
    expect_status(2, 2, "after a write of 1, which clears bit 0");
    send_ack(live[1], 300, number);
    wait_until_cycle(number + 20);
    expect_status(2, 3, "after a second clamp");
    write_slice_status(2, 2);
    expect_status(2, 1, "after a write of 2, which clears bit 1");
    write_slice_status(2, 3);
    expect_status(2, 0, "after a write of 3");

    // a drop and a clearing write in one cycle
    drop_meets_clear(2, never[2]);

    // a core reset clears both bits
    drop_one(never[1]);
    drop_one(never[3]);
    send_ack(live[2], 300, number);
    wait_until_cycle(number + 20);
    expect_status(1, 2, "before a core reset");
    expect_status(2, 1, "before a core reset");
    expect_status(3, 2, "before a core reset");
    core_reset_assert();
    wait_cycles(12);
    core_reset_release();
    wait_ready();
    for (int s = 0; s < SLICES; s++) expect_status(s, 0, "after a core reset");
    check_statuses();
  endtask
