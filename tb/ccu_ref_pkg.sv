// grebe-ccu reference model

package ccu_ref_pkg;

  import ccu_pkg::*;

  localparam int     DESTS          = SLICES * 256;
  localparam int     MAX_CANDIDATES = 16;
  localparam int     MAX_CHOICES    = 8;
  localparam longint FAR            = 64'sd1 << 40;
  localparam int     GAP_MIN        = 16;
  localparam int     GAP_MAX        = 8191;
  localparam int     DRAIN_TO_GRANT = 6;
  localparam int     GRANT_TO_INSERT = 14;
  localparam int     SLOT_CYCLES_MIN = 2;
  localparam int     SLOT_CYCLES_MAX = 8;

  typedef enum int {TOKEN_NONE, TOKEN_PRESENT, TOKEN_MAYBE} token_state_t;

  // A record that the rate pipeline takes and drops somewhere from cycle
  // first to cycle last. A drop that is not sure may also have been applied.
  typedef struct {
    int     dest;
    longint first;
    longint last;
    bit     sure;
  } drop_event_t;

  // Integer helpers

  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b) != 0 && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  function automatic longint positive_mod(longint a, longint b);
    return a - floor_div(a, b) * b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // Record arithmetic

  function automatic int gap_of(int rate);
    if (rate <= 0) return 0;
    return GAP_DIVIDEND / rate;
  endfunction

  function automatic int rtt_next(int rtt, int rx_ts, int tx_ts);
    int sample;
    sample = ((rx_ts - tx_ts) & 'hFFFFFF) >> 4;
    if (sample > 1023) sample = 1023;
    return rtt + ((sample - rtt) >>> 3);
  endfunction

  function automatic int alpha_next(int alpha, bit ce);
    return alpha + (((ce ? 256 : 0) - alpha) >>> 4);
  endfunction

  function automatic int rate_next(int rate, int last_inc, int rtt_new, int alpha_new, bit ce,
                                   int period, int ai_step, int delay_target);
    int count;
    int value;
    count = (period - last_inc) & 31;
    value = rate;
    if (rtt_new <= delay_target) begin
      value = rate + count * ai_step;
      if (value > RATE_MAX) value = RATE_MAX;
    end
    if (ce) begin
      value = value - ((value * alpha_new) >> 9);
      if (value < RATE_MIN) value = RATE_MIN;
    end
    return value;
  endfunction

  // Latest turn of a grant notice after its grant, for a slice in which the
  // given number of destinations hold tokens
  function automatic int notice_wait_bound(int tokens);
    return 4 * tokens + 9;
  endfunction

  // Departure clamp

  // Departures and the present time are kept unwrapped in 1/16 slot units.
  // Only the difference taken as a signed 16-bit value decides, as in the
  // design, so a departure far in the past can read as one in the future.
  function automatic longint clamp_departure(longint x, longint now, int gap);
    longint difference;
    int     difference16;
    difference   = x - now;
    difference16 = int'($signed(difference[15:0]));
    if (difference16 < 0) return now;
    if (difference16 > gap) return now + gap;
    return now + difference16;
  endfunction

  // Bound the clamp over ranges of departure, present time and gap. The
  // clamp is monotone while every difference stays inside the signed range,
  // otherwise only the clamp window itself is known.
  function automatic void clamp_interval(longint x_low, longint x_high, longint now_low, longint now_high,
                                         int gap_low, int gap_high,
                                         output longint result_low, output longint result_high);
    longint shift;
    shift  = floor_div(x_low - now_high + 32768, 65536) * 65536;
    x_low  = x_low - shift;
    x_high = x_high - shift;
    if (x_high - now_low <= 32767 && x_high >= x_low) begin
      result_low  = clamp_departure(x_low, now_low, gap_low);
      result_high = clamp_departure(x_high, now_high, gap_high);
    end else begin
      result_low  = now_low;
      result_high = now_high + gap_high;
    end
  endfunction

  // Destination state and checks

  class ccu_model;

    int     errors;
    int     dests_per_slice;

    // slot count T as the bench sees it, T = base_slot + (cycle - base_cycle) / slot_cycles
    int     slot_cycles;
    longint base_cycle;
    longint base_slot;

    // T is known to the cycle from a core reset until SLOT_CYCLES is written
    bit     time_exact;
    int     drain_to_grant;
    longint pace_earliest[DESTS];
    bit     pace_exact[DESTS];

    // offset from the bench slot count to the design's slot count
    bit     offset_known;
    longint offset_low;
    longint offset_high;

    // operation latencies in core cycles, from the event to the rate pipeline
    int     record_latency_min;
    int     record_latency_max;
    int     notice_latency_max;
    int     pace_tolerance;

    // slice configuration
    int     ai_step[SLICES];
    int     period_shift[SLICES];
    int     delay_target[SLICES];

    // enable and token
    bit           ever_enabled[DESTS];
    bit           word_touched[DESTS];
    bit           enabled[DESTS];
    token_state_t token[DESTS];
    longint       disable_until[DESTS];

    // rate word
    int     candidate_count[DESTS];
    int     candidate_rate[DESTS][MAX_CANDIDATES];
    int     candidate_last[DESTS][MAX_CANDIDATES];
    bit     ewma_known[DESTS];
    int     alpha[DESTS];
    int     rtt[DESTS];
    int     ewma_extra[DESTS];
    int     alpha_extra[DESTS][MAX_CHOICES];
    int     rtt_extra[DESTS][MAX_CHOICES];
    int     previous_gap_low[DESTS];
    int     previous_gap_high[DESTS];
    longint previous_gap_until[DESTS];
    bit     departure_known[DESTS];
    longint departure_low[DESTS];
    longint departure_high[DESTS];
    longint unsettled_low[DESTS];
    longint unsettled_until[DESTS];
    longint notice_first_low[DESTS];
    int     reschedules[DESTS];

    // applied records by what they did to the gap, over every outcome held;
    // unknown counts marked records whose rate the model has lost
    longint records_grown;
    longint records_maybe_grown;
    longint records_flat;
    longint records_unknown;

    // rate state as if every record reached the rate pipeline at the
    // shortest latency, and how often a probe found it
    int     nominal_rate[DESTS];
    int     nominal_last[DESTS];
    int     nominal_alpha[DESTS];
    int     nominal_rtt[DESTS];
    longint nominal_grown;
    longint nominal_probed;
    longint nominal_matched;

    // window word
    bit     window_known[DESTS];
    longint inflight[DESTS];
    int     limit[DESTS];
    longint open_since[DESTS];

    // grants and liveness
    longint grants[DESTS];
    longint last_grant[DESTS];
    longint live_from[DESTS];
    int     active_list[$];
    bit     listed[DESTS];
    longint overrun_grants;
    bit     slice_clamped[SLICES];

    // slice STATUS bit 1: the values it may hold once the settled drops are
    // counted, and the drops whose cycle may still be ahead of an access
    bit          drop_may_be_clear[SLICES];
    bit          drop_may_be_set[SLICES];
    drop_event_t drops[SLICES][$];

    function new();
      dests_per_slice    = DESTS_PER_SLICE;
      record_latency_min = 2;
      record_latency_max = 32;
      notice_latency_max = 32;
      pace_tolerance     = 0;
      drain_to_grant     = DRAIN_TO_GRANT;
      records_grown       = 0;
      records_maybe_grown = 0;
      records_flat        = 0;
      records_unknown     = 0;
      nominal_grown       = 0;
      nominal_probed      = 0;
      nominal_matched     = 0;
      reset(0);
    endfunction

    function void fail(string text);
      errors++;
      $display("[%0t] ERROR model: %s", $time, text);
    endfunction

    // Core reset

    function void reset(longint cycle);
      slot_cycles  = SLOT_CYCLES_RESET;
      base_cycle   = SWEEP_CYCLES;
      base_slot    = 0;
      time_exact   = 1;
      offset_known = 1;
      offset_low   = 0;
      offset_high  = 0;
      overrun_grants = 0;
      active_list.delete();
      for (int s = 0; s < SLICES; s++) begin
        ai_step[s]       = AI_STEP_RESET;
        period_shift[s]  = PERIOD_SHIFT_RESET;
        delay_target[s]  = DELAY_TARGET_RESET;
        slice_clamped[s] = 0;
        drop_may_be_clear[s] = 1;
        drop_may_be_set[s]   = 0;
        drops[s].delete();
      end
      for (int d = 0; d < DESTS; d++) begin
        ever_enabled[d]       = 0;
        word_touched[d]       = 0;
        enabled[d]            = 0;
        token[d]              = TOKEN_NONE;
        disable_until[d]      = 0;
        candidate_count[d]    = 0;
        ewma_known[d]         = 0;
        alpha[d]              = 0;
        rtt[d]                = 0;
        ewma_extra[d]         = 0;
        previous_gap_low[d]   = GAP_MIN;
        previous_gap_high[d]  = GAP_MAX;
        previous_gap_until[d] = -FAR;
        departure_known[d]    = 0;
        departure_low[d]      = 0;
        departure_high[d]     = 0;
        unsettled_low[d]      = 0;
        unsettled_until[d]    = -FAR;
        notice_first_low[d]   = 0;
        reschedules[d]        = 0;
        window_known[d]       = 1;
        inflight[d]           = 0;
        limit[d]              = 0;
        open_since[d]         = cycle;
        grants[d]             = 0;
        last_grant[d]         = -FAR;
        live_from[d]          = cycle;
        listed[d]             = 0;
        pace_earliest[d]      = -FAR;
        pace_exact[d]         = 0;
      end
    endfunction

    // Time base

    function longint slot_at(longint cycle);
      if (time_exact && cycle < base_cycle) return base_slot;
      return base_slot + floor_div(cycle - base_cycle, slot_cycles);
    endfunction

    // Slots of slack on either side of a time read from slot_at
    function int time_slack();
      return time_exact ? 0 : 1;
    endfunction

    function longint cycle_of_slot(longint slot);
      return base_cycle + (slot - base_slot) * slot_cycles;
    endfunction

    // A write of SLOT_CYCLES outside 2 to 8 is rejected and changes nothing
    function bit slot_cycles_legal(int cycles);
      return cycles >= SLOT_CYCLES_MIN && cycles <= SLOT_CYCLES_MAX;
    endfunction

    // The change of SLOT_CYCLES falls somewhere between first and last.
    // Relative times across it are then uncertain by the returned number of
    // slots, which widens every departure the model holds.
    function longint change_slot_cycles(int cycles, longint first, longint last);
      longint slot_then;
      longint error_slots;
      slot_then   = slot_at(last);
      error_slots = floor_div((last - first) * (cycles > slot_cycles ? cycles - slot_cycles : slot_cycles - cycles),
                              slot_cycles * cycles) + 2;
      base_cycle  = last;
      base_slot   = slot_then;
      slot_cycles = cycles;
      time_exact  = 0;
      for (int d = 0; d < DESTS; d++) begin
        departure_low[d]  = departure_low[d] - 16 * error_slots;
        departure_high[d] = departure_high[d] + 16 * error_slots;
        notice_first_low[d] = notice_first_low[d] - 16 * error_slots;
      end
      offset_low  = offset_low - error_slots;
      offset_high = offset_high + error_slots;
      return error_slots;
    endfunction

    // TIME_NOW read back as value at some cycle from first to last
    function bit calibrate(int value, longint first, longint last);
      longint low;
      longint high;
      longint shift;
      low  = value - slot_at(last) - time_slack();
      high = value - slot_at(first) + time_slack();
      if (!offset_known) begin
        offset_known = 1;
        offset_low   = low;
        offset_high  = high;
        return 1;
      end
      shift = floor_div((offset_low + offset_high) / 2 - low + 32768, 65536) * 65536;
      low   = low + shift;
      high  = high + shift;
      if (high < offset_low || low > offset_high) begin
        fail($sformatf("slot count %0d read between cycles %0d and %0d lies outside the expected offset %0d..%0d",
                       value, first, last, offset_low, offset_high));
        return 0;
      end
      offset_low  = max2(offset_low, low);
      offset_high = min2(offset_high, high);
      return 1;
    endfunction

    // Periods (T >> PERIOD_SHIFT) mod 32 that an operation between two cycles can see
    function void periods(int slice, longint first, longint last, output int list[$]);
      longint t;
      longint t_end;
      int     period;
      int     shift;
      bit     seen;
      list.delete();
      shift = period_shift[slice];
      t     = slot_at(first) + offset_low - 1;
      t_end = slot_at(last) + offset_high + 1;
      while (t <= t_end && list.size() < 32) begin
        period = int'((positive_mod(t, 65536) >> shift) & 31);
        seen   = 0;
        foreach (list[i]) if (list[i] == period) seen = 1;
        if (!seen) list.push_back(period);
        t = (floor_div(t, longint'(1) << shift) + 1) << shift;
      end
    endfunction

    // Gap ranges

    function void gap_range(int dest, output int low, output int high);
      if (candidate_count[dest] == 0) begin
        low  = GAP_MIN;
        high = GAP_MAX;
        return;
      end
      low  = GAP_MAX;
      high = GAP_MIN;
      for (int i = 0; i < candidate_count[dest]; i++) begin
        int g;
        g = gap_of(candidate_rate[dest][i]);
        if (g < low) low = g;
        if (g > high) high = g;
      end
    endfunction

    function void gap_range_at(int dest, longint cycle, output int low, output int high);
      gap_range(dest, low, high);
      if (cycle <= previous_gap_until[dest] + 1) begin
        if (previous_gap_low[dest] < low) low = previous_gap_low[dest];
        if (previous_gap_high[dest] > high) high = previous_gap_high[dest];
      end
    endfunction

    // Enable and disable

    function void list_dest(int dest);
      if (!listed[dest]) begin
        listed[dest] = 1;
        active_list.push_back(dest);
      end
    endfunction

    function void enable(int dest, longint first, longint last, int rate_register, int limit_register);
      int plist[$];
      bit was_open;
      list_dest(dest);
      was_open        = window_known[dest] && enabled[dest] && inflight[dest] < limit[dest];
      ever_enabled[dest] = 1;
      enabled[dest]   = 1;
      limit[dest]     = limit_register;
      live_from[dest] = max2(live_from[dest], last);
      if (window_known[dest] && !was_open && inflight[dest] < limit[dest]) open_since[dest] = last;
      case (token[dest])
        TOKEN_NONE: begin
          periods(dest >> 8, first, last, plist);
          candidate_count[dest] = 0;
          foreach (plist[i]) begin
            if (candidate_count[dest] < MAX_CANDIDATES) begin
              candidate_rate[dest][candidate_count[dest]] = (rate_register < RATE_MIN) ? RATE_MIN : rate_register;
              candidate_last[dest][candidate_count[dest]] = plist[i];
              candidate_count[dest]++;
            end
          end
          if (!offset_known) candidate_count[dest] = 0;
          ewma_known[dest]         = 1;
          nominal_rate[dest]       = (rate_register < RATE_MIN) ? RATE_MIN : rate_register;
          nominal_last[dest]       = period_of(dest >> 8, last);
          nominal_alpha[dest]      = 0;
          nominal_rtt[dest]        = 0;
          alpha[dest]              = 0;
          rtt[dest]                = 0;
          ewma_extra[dest]         = 0;
          word_touched[dest]       = 1;
          previous_gap_until[dest] = -FAR;
          departure_known[dest]    = 1;
          departure_low[dest]      = 16 * (slot_at(first) - time_slack());
          departure_high[dest]     = 16 * (slot_at(last) + time_slack());
          unsettled_until[dest]    = -FAR;
          reschedules[dest]        = 0;
          token[dest]              = TOKEN_PRESENT;
        end
        TOKEN_PRESENT: begin
        end
        default: begin
          candidate_count[dest] = 0;
          ewma_known[dest]      = 0;
          departure_known[dest] = 0;
          token[dest]           = TOKEN_PRESENT;
        end
      endcase
    endfunction

    function void disable_dest(int dest);
      enabled[dest]       = 0;
      disable_until[dest] = FAR;
    endfunction

    function void disable_done(int dest, longint cycle);
      disable_until[dest] = cycle;
    endfunction

    // Feedback record registered at the given cycle number. A record that
    // may have met its destination's enable or disable in progress is either
    // dropped or applied, so the model keeps both outcomes (maybe).
    function void record(int dest, int rx_ts, int tx_ts, bit ce, longint cycle, bit maybe = 0);
      int     slice;
      longint first;
      longint last;
      int     plist[$];
      int     new_count;
      int     new_rate[MAX_CANDIDATES];
      int     new_last[MAX_CANDIDATES];
      bit     overflow;
      bit     any_up;
      bit     any_flat;
      bit     any_shrink;
      int     up_low;
      int     up_high;
      int     new_gap_low;
      int     new_gap_high;
      int     old_gap_low;
      int     old_gap_high;
      int     choice_alpha[$];
      int     choice_rtt[$];
      int     next_alpha[$];
      int     next_rtt[$];
      longint old_low;
      longint old_high;
      longint now_low;
      longint now_high;
      longint result_low;
      longint result_high;

      // drop a record for a destination that is not enabled
      if (!enabled[dest]) begin
        if (cycle >= disable_until[dest]) return;
        maybe = 1;
      end

      slice = dest >> 8;
      first = cycle + record_latency_min;
      last  = cycle + record_latency_max;
      word_touched[dest] = 1;
      gap_range(dest, old_gap_low, old_gap_high);

      // mark fraction and RTT average of every outcome still open
      choice_alpha.push_back(alpha[dest]);
      choice_rtt.push_back(rtt[dest]);
      for (int k = 0; k < ewma_extra[dest]; k++) begin
        choice_alpha.push_back(alpha_extra[dest][k]);
        choice_rtt.push_back(rtt_extra[dest][k]);
      end
      foreach (choice_alpha[c]) add_choice(next_alpha, next_rtt, alpha_next(choice_alpha[c], ce),
                                           rtt_next(choice_rtt[c], rx_ts, tx_ts));
      if (maybe) foreach (choice_alpha[c]) add_choice(next_alpha, next_rtt, choice_alpha[c], choice_rtt[c]);

      // rate, last increase and gap for every outcome, candidate and period
      any_up      = 0;
      any_flat    = 0;
      any_shrink  = 0;
      up_low      = GAP_MAX;
      up_high     = 0;
      new_gap_low = GAP_MAX;
      new_gap_high = GAP_MIN;
      new_count   = 0;
      overflow    = 0;
      if (candidate_count[dest] > 0 && ewma_known[dest] && offset_known) begin
        periods(slice, first, last, plist);
        foreach (choice_alpha[c]) begin
          int rtt_new;
          int alpha_new;
          rtt_new   = rtt_next(choice_rtt[c], rx_ts, tx_ts);
          alpha_new = alpha_next(choice_alpha[c], ce);
          for (int i = 0; i < candidate_count[dest]; i++) begin
            foreach (plist[j]) begin
              int  rate_value;
              int  change;
              rate_value = rate_next(candidate_rate[dest][i], candidate_last[dest][i], rtt_new, alpha_new, ce,
                                     plist[j], ai_step[slice], delay_target[slice]);
              change = gap_of(rate_value) - gap_of(candidate_rate[dest][i]);
              if (change > 0) begin
                any_up = 1;
                if (change < up_low) up_low = change;
                if (change > up_high) up_high = change;
              end else begin
                any_flat = 1;
              end
              if (change < 0) any_shrink = 1;
              if (gap_of(rate_value) < new_gap_low) new_gap_low = gap_of(rate_value);
              if (gap_of(rate_value) > new_gap_high) new_gap_high = gap_of(rate_value);
              add_candidate(new_count, new_rate, new_last, overflow, rate_value, plist[j]);
            end
          end
        end
        if (maybe)
          for (int i = 0; i < candidate_count[dest]; i++)
            add_candidate(new_count, new_rate, new_last, overflow, candidate_rate[dest][i], candidate_last[dest][i]);
      end else begin
        overflow = 1;
      end

      // count the record by its gap change; without ce the rate never falls
      if (!maybe) begin
        if (!ce) records_flat++;
        else if (overflow) records_unknown++;
        else if (any_up && !any_flat) records_grown++;
        else if (any_up) records_maybe_grown++;
        else records_flat++;
        nominal_record(dest, rx_ts, tx_ts, ce, cycle);
      end

      // keep the departure from before every record that a grant notice can still overtake
      if (previous_gap_until[dest] < cycle + 2) notice_first_low[dest] = departure_low[dest];
      else notice_first_low[dest] = min2(notice_first_low[dest], departure_low[dest]);

      previous_gap_low[dest]   = old_gap_low;
      previous_gap_high[dest]  = old_gap_high;
      previous_gap_until[dest] = last;
      if (overflow) begin
        candidate_count[dest] = 0;
      end else begin
        candidate_count[dest] = new_count;
        for (int k = 0; k < new_count; k++) begin
          candidate_rate[dest][k] = new_rate[k];
          candidate_last[dest][k] = new_last[k];
        end
      end
      if (ewma_known[dest]) begin
        if (next_alpha.size() > MAX_CHOICES + 1) begin
          ewma_known[dest] = 0;
          ewma_extra[dest] = 0;
        end else begin
          alpha[dest]      = next_alpha[0];
          rtt[dest]        = next_rtt[0];
          ewma_extra[dest] = next_alpha.size() - 1;
          for (int k = 1; k < next_alpha.size(); k++) begin
            alpha_extra[dest][k - 1] = next_alpha[k];
            rtt_extra[dest][k - 1]   = next_rtt[k];
          end
        end
      end

      // departure; a pick may still see the entry from before this record
      if (departure_known[dest]) begin
        old_low  = departure_low[dest];
        old_high = departure_high[dest];
        if (cycle > unsettled_until[dest]) unsettled_low[dest] = departure_low[dest];
        else unsettled_low[dest] = min2(unsettled_low[dest], departure_low[dest]);
        unsettled_until[dest] = last + 8;
        now_low  = 16 * (slot_at(first) - time_slack());
        now_high = 16 * (slot_at(last) + time_slack());
        if (overflow) begin
          departure_low[dest]  = min2(departure_low[dest], now_low + GAP_MIN);
          departure_high[dest] = max2(departure_high[dest], now_high + GAP_MAX);
          reschedules[dest]++;
        end else begin
          if (any_up) begin
            clamp_interval(departure_low[dest] + up_low, departure_high[dest] + up_high, now_low, now_high,
                           new_gap_low, new_gap_high, result_low, result_high);
            if (any_flat) begin
              result_low  = min2(result_low, departure_low[dest]);
              result_high = max2(result_high, departure_high[dest]);
            end
            departure_low[dest]  = result_low;
            departure_high[dest] = result_high;
            reschedules[dest]++;
          end
          if (any_shrink) departure_low[dest] = min2(departure_low[dest], now_low + new_gap_low);
        end
        if (maybe) begin
          departure_low[dest]  = min2(departure_low[dest], old_low);
          departure_high[dest] = max2(departure_high[dest], old_high);
        end
      end
    endfunction

    // Period that an operation entering the rate pipeline in the cycle after
    // the given one sees, through the slice's copy of the slot count
    function int period_of(int slice, longint cycle);
      return int'((positive_mod(slot_at(cycle) + offset_low, 65536) >> period_shift[slice]) & 31);
    endfunction

    function void nominal_record(int dest, int rx_ts, int tx_ts, bit ce, longint cycle);
      int slice;
      int value;
      slice = dest >> 8;
      nominal_alpha[dest] = alpha_next(nominal_alpha[dest], ce);
      nominal_rtt[dest]   = rtt_next(nominal_rtt[dest], rx_ts, tx_ts);
      value = rate_next(nominal_rate[dest], nominal_last[dest], nominal_rtt[dest], nominal_alpha[dest], ce,
                        period_of(slice, cycle + record_latency_min - 1), ai_step[slice], delay_target[slice]);
      if (gap_of(value) > gap_of(nominal_rate[dest])) nominal_grown++;
      nominal_rate[dest] = value;
      nominal_last[dest] = period_of(slice, cycle + record_latency_min - 1);
    endfunction

    function void add_choice(ref int alphas[$], ref int rtts[$], input int alpha_value, input int rtt_value);
      foreach (alphas[k]) if (alphas[k] == alpha_value && rtts[k] == rtt_value) return;
      alphas.push_back(alpha_value);
      rtts.push_back(rtt_value);
    endfunction

    function void add_candidate(inout int count, inout int rates[MAX_CANDIDATES], inout int lasts[MAX_CANDIDATES],
                                inout bit overflow, input int rate_value, input int last_value);
      for (int k = 0; k < count; k++) if (rates[k] == rate_value && lasts[k] == last_value) return;
      if (count < MAX_CANDIDATES) begin
        rates[count] = rate_value;
        lasts[count] = last_value;
        count++;
      end else begin
        overflow = 1;
      end
    endfunction

    // Slice STATUS

    // Every record that reaches its slice, registered at the given cycle. A
    // record of an enabled destination never sets bit 1. One that meets an
    // enable or a disable in progress may be dropped or applied.
    function void record_seen(int dest, longint cycle, bit enable_pending);
      bit sure;
      if (enabled[dest]) return;
      sure = !enable_pending && cycle >= disable_until[dest];
      drops[dest >> 8].push_back('{dest: dest, first: cycle + record_latency_min, last: cycle + record_latency_max,
                                   sure: sure});
    endfunction

    // The bench learned whether the records of a destination that met its
    // enable were dropped, all of them taken before the given cycle
    function void drops_known(int dest, bit dropped, longint cycle);
      int slice;
      bit found;
      slice = dest >> 8;
      found = 0;
      for (int i = drops[slice].size() - 1; i >= 0; i--) begin
        if (drops[slice][i].dest == dest && !drops[slice][i].sure) begin
          found = 1;
          drops[slice].delete(i);
        end
      end
      if (found && dropped) drops[slice].push_back('{dest: dest, first: cycle - 1, last: cycle - 1, sure: 1});
    endfunction

    // Count the drops taken before the given cycle into the bit
    function void settle_drops(int slice, longint from_cycle);
      for (int i = 0; i < drops[slice].size(); i++) begin
        if (drops[slice][i].last < from_cycle) begin
          if (drops[slice][i].sure) drop_may_be_clear[slice] = 0;
          drop_may_be_set[slice] = 1;
          drops[slice].delete(i);
          i--;
        end
      end
    endfunction

    // A read of STATUS that reached the core side in a cycle from first to
    // last. A drop shows from the cycle after it. Bit 0 is compared only
    // where the bench knows it.
    function void check_status(int slice, logic [31:0] value, longint first, longint last, string what,
                               bit clamp_known = 1);
      bit    may_be_set;
      string clamp_text;
      string drop_text;
      settle_drops(slice, first);
      may_be_set = drop_may_be_set[slice];
      foreach (drops[slice][i]) if (drops[slice][i].first < last) may_be_set = 1;
      if (value[31:2] != 0 || (clamp_known && value[0] != slice_clamped[slice]) ||
          (value[1] && !may_be_set) || (!value[1] && !drop_may_be_clear[slice])) begin
        clamp_text = clamp_known ? $sformatf("%0d", slice_clamped[slice]) : "either";
        drop_text  = (may_be_set && drop_may_be_clear[slice]) ? "either" : $sformatf("%0d", may_be_set);
        fail($sformatf("%s: slice %0d STATUS reads 0x%08x between cycles %0d and %0d, expected bit 0 %s and bit 1 %s",
                       what, slice, value, first, last, clamp_text, drop_text));
      end
      drop_may_be_clear[slice] = !value[1];
      drop_may_be_set[slice]   = value[1];
      if (!clamp_known) slice_clamped[slice] = value[0];
    endfunction

    // A write of STATUS that reached the core side in a cycle from first to
    // last. A drop in the cycle of a clearing write wins, so a drop that may
    // fall before the write may as well have been cleared.
    function void write_status(int slice, logic [31:0] data, longint first, longint last);
      if (data[0]) slice_clamped[slice] = 0;
      if (!data[1]) return;
      settle_drops(slice, first);
      drop_may_be_clear[slice] = 1;
      drop_may_be_set[slice]   = 0;
      foreach (drops[slice][i]) if (drops[slice][i].first < last) drops[slice][i].sure = 0;
    endfunction

    // Grant seen at the given cycle number
    function void grant(int dest, longint cycle);
      int     gap_low;
      int     gap_high;
      longint slot;
      longint earliest;
      longint result_low;
      longint result_high;

      // token
      if (token[dest] == TOKEN_NONE)
        fail($sformatf("cycle %0d: grant for destination 0x%03x, which holds no token", cycle, dest));
      if (!enabled[dest]) begin
        if (cycle > disable_until[dest]) token[dest] = TOKEN_NONE;
        else token[dest] = TOKEN_MAYBE;
      end

      // window
      if (window_known[dest]) begin
        if (inflight[dest] > limit[dest])
          fail($sformatf("cycle %0d: destination 0x%03x granted with %0d bytes in flight against a limit of %0d, so it overruns by more than one flit",
                         cycle, dest, inflight[dest], limit[dest]));
        if (inflight[dest] >= limit[dest]) overrun_grants++;
      end

      // pacing: with T known to the cycle, no grant comes before the drain
      // of its departure slot plus the drain-to-grant latency
      slot = slot_at(cycle);
      pace_exact[dest]    = 0;
      pace_earliest[dest] = -FAR;
      if (departure_known[dest]) begin
        earliest = departure_low[dest];
        if (cycle <= unsettled_until[dest]) earliest = min2(earliest, unsettled_low[dest]);
        earliest = floor_div(earliest, 16) - pace_tolerance;
        if (time_exact) begin
          pace_earliest[dest] = cycle_of_slot(earliest) + drain_to_grant;
          pace_exact[dest]    = (departure_low[dest] == departure_high[dest]) && (cycle > unsettled_until[dest]);
          if (cycle < pace_earliest[dest]) begin
            gap_range(dest, gap_low, gap_high);
            fail($sformatf("cycle %0d: destination 0x%03x granted before cycle %0d, the drain of its earliest departure slot %0d plus %0d (departure %0d..%0d, gap %0d..%0d, last grant at cycle %0d)",
                           cycle, dest, pace_earliest[dest], earliest, drain_to_grant, departure_low[dest],
                           departure_high[dest], gap_low, gap_high, last_grant[dest]));
          end
        end else if (slot < earliest) begin
          gap_range(dest, gap_low, gap_high);
          fail($sformatf("cycle %0d: destination 0x%03x granted at slot %0d, before its earliest departure slot %0d (gap %0d..%0d, last grant at cycle %0d)",
                         cycle, dest, slot, earliest + pace_tolerance, gap_low, gap_high, last_grant[dest]));
        end
      end

      // next departure
      if (token[dest] == TOKEN_PRESENT && departure_known[dest]) begin
        gap_range_at(dest, cycle, gap_low, gap_high);
        clamp_interval(departure_low[dest] + gap_low, departure_high[dest] + gap_high,
                       16 * (slot - time_slack()), 16 * (slot_at(cycle + notice_latency_max) + time_slack()),
                       gap_low, gap_high, result_low, result_high);

        // A notice pending from cycle + 2 can be taken ahead of a record that
        // is not yet in the rate pipeline, or together with it. It then moves
        // the departure from before that record, by the old or the new gap.
        if (cycle + 2 <= previous_gap_until[dest]) begin
          longint first_low;
          longint first_high;
          clamp_interval(notice_first_low[dest] + gap_low, departure_high[dest] + gap_high,
                         16 * (slot - time_slack()), 16 * (slot_at(cycle + notice_latency_max) + time_slack()),
                         gap_low, gap_high, first_low, first_high);
          result_low = min2(result_low, first_low);
        end
        departure_low[dest]    = result_low;
        departure_high[dest]   = result_high;
        notice_first_low[dest] = result_low;
      end else if (token[dest] == TOKEN_MAYBE) begin
        departure_known[dest] = 0;
      end
      reschedules[dest] = 0;

      grants[dest]++;
      last_grant[dest] = cycle;
      if (window_known[dest]) begin
        inflight[dest] = inflight[dest] + FLIT_BYTES;
        if (inflight[dest] > (1 << INFLIGHT_W) - 1) inflight[dest] = (1 << INFLIGHT_W) - 1;
      end
    endfunction

    // Acknowledgment registered at the given cycle number
    function void ack(int dest, int bytes, longint cycle);
      bit was_open;
      if (!window_known[dest]) return;
      was_open = inflight[dest] < limit[dest];
      if (bytes > inflight[dest]) begin
        inflight[dest]          = 0;
        slice_clamped[dest >> 8] = 1;
      end else begin
        inflight[dest] = inflight[dest] - bytes;
      end
      if (!was_open && inflight[dest] < limit[dest]) open_since[dest] = cycle;
    endfunction

    function bit window_open(int dest);
      return window_known[dest] && inflight[dest] < limit[dest];
    endfunction

    function void set_inflight(int dest, longint bytes, longint cycle);
      bit was_open;
      was_open          = window_open(dest);
      window_known[dest] = 1;
      inflight[dest]    = bytes;
      if (!was_open && window_open(dest)) open_since[dest] = cycle;
    endfunction

    // Liveness: an enabled destination with a token, an open window and
    // credits on its channel is granted again within the allowance after its
    // latest possible departure.
    function void check_liveness(longint cycle, longint channel_ready_since[VCS], longint base_allowance);
      int     per_channel[VCS];
      int     total;
      longint due;
      longint start;
      longint allowance;
      for (int v = 0; v < VCS; v++) per_channel[v] = 0;
      total = 0;
      foreach (active_list[i]) begin
        int d;
        d = active_list[i];
        if (enabled[d] && token[d] == TOKEN_PRESENT && window_open(d)) begin
          per_channel[d & 7]++;
          total++;
        end
      end
      foreach (active_list[i]) begin
        int d;
        d = active_list[i];
        if (!enabled[d] || token[d] != TOKEN_PRESENT || !departure_known[d] || !window_open(d)) continue;
        due = cycle_of_slot(floor_div(departure_high[d], 16) + 2);
        if (reschedules[d] >= 4) due = due + 64 * slot_cycles;
        start = max2(max2(due, live_from[d]), max2(open_since[d], channel_ready_since[d & 7]));
        start = max2(start, last_grant[d]);
        allowance = base_allowance + 16 * per_channel[d & 7] + 2 * total + 8 * slot_cycles;
        if (cycle > start + allowance) begin
          fail($sformatf("cycle %0d: destination 0x%03x not granted since cycle %0d although due from cycle %0d with an open window and credits (allowance %0d)",
                         cycle, d, last_grant[d], start, allowance));
          live_from[d] = cycle;
        end
      end
    endfunction

    // Probe checks

    function void check_rate_word(int dest, logic [63:0] word, longint probe_cycle);
      int     rate_read;
      int     gap_read;
      int     alpha_read;
      int     rtt_read;
      int     departure_read;
      int     last_read;
      int     match;
      longint low;
      longint high;
      longint unwrapped;
      string  list;

      rate_read      = int'(word[RATE_LSB +: RATE_W]);
      gap_read       = int'(word[GAP_LSB +: GAP_W]);
      alpha_read     = int'(word[ALPHA_LSB +: ALPHA_W]);
      rtt_read       = int'(word[RTT_LSB +: RTT_W]);
      departure_read = int'(word[DEP_LSB +: DEP_W]);
      last_read      = int'(word[LAST_INC_LSB +: LAST_INC_W]);

      if (!ever_enabled[dest]) begin
        if (!word_touched[dest] && word != 64'd0)
          fail($sformatf("destination 0x%03x was never enabled but its rate word reads 0x%016x", dest, word));
        return;
      end

      // gap follows rate
      if (rate_read < RATE_MIN || rate_read > RATE_MAX)
        fail($sformatf("destination 0x%03x rate %0d outside 8..4095", dest, rate_read));
      else if (gap_read != gap_of(rate_read))
        fail($sformatf("destination 0x%03x gap %0d but rate %0d gives %0d", dest, gap_read, rate_read, gap_of(rate_read)));

      // mark fraction and RTT average, one of the outcomes still open
      if (ewma_known[dest]) begin
        match = (alpha_read == alpha[dest] && rtt_read == rtt[dest]) ? 0 : -1;
        list  = $sformatf(" %0d/%0d", alpha[dest], rtt[dest]);
        for (int k = 0; k < ewma_extra[dest]; k++) begin
          if (alpha_read == alpha_extra[dest][k] && rtt_read == rtt_extra[dest][k]) match = k + 1;
          list = {list, $sformatf(" %0d/%0d", alpha_extra[dest][k], rtt_extra[dest][k])};
        end
        if (match < 0)
          fail($sformatf("destination 0x%03x mark fraction/RTT average %0d/%0d, model one of%s", dest, alpha_read,
                         rtt_read, list));
      end
      ewma_known[dest] = 1;
      ewma_extra[dest] = 0;
      alpha[dest]      = alpha_read;
      rtt[dest]        = rtt_read;

      // rate and last increase
      if (candidate_count[dest] > 0) begin
        match = -1;
        list  = "";
        for (int i = 0; i < candidate_count[dest]; i++) begin
          if (candidate_rate[dest][i] == rate_read && candidate_last[dest][i] == last_read) match = i;
          list = {list, $sformatf(" %0d/%0d", candidate_rate[dest][i], candidate_last[dest][i])};
        end
        if (match < 0)
          fail($sformatf("destination 0x%03x rate %0d with last increase %0d, model rate/last increase is one of%s",
                         dest, rate_read, last_read, list));
      end
      candidate_count[dest]   = 1;
      candidate_rate[dest][0] = rate_read;
      candidate_last[dest][0] = last_read;
      nominal_probed++;
      if (nominal_rate[dest] == rate_read && nominal_last[dest] == last_read) nominal_matched++;
      nominal_rate[dest]  = rate_read;
      nominal_last[dest]  = last_read;
      nominal_alpha[dest] = alpha_read;
      nominal_rtt[dest]   = rtt_read;

      // departure, within the model's range shifted by the slot count offset
      if (departure_known[dest] && offset_known) begin
        low  = departure_low[dest] + 16 * offset_low;
        high = departure_high[dest] + 16 * offset_high;
        if (reschedules[dest] >= 4) high = max2(high, 16 * (slot_at(probe_cycle) + offset_high + time_slack()));
        if (high - low < 65536) begin
          unwrapped = low + positive_mod(departure_read - low, 65536);
          if (unwrapped > high) begin
            fail($sformatf("destination 0x%03x departure %0d (slot %0d), model range %0d..%0d (slots %0d..%0d)",
                           dest, departure_read, departure_read >> 4, positive_mod(low, 65536), positive_mod(high, 65536),
                           positive_mod(low, 65536) >> 4, positive_mod(high, 65536) >> 4));
          end else begin
            departure_low[dest]  = max2(departure_low[dest], unwrapped - 16 * offset_high);
            departure_high[dest] = min2(departure_high[dest], unwrapped - 16 * offset_low);
          end
        end
      end
    endfunction

    function void check_window_word(int dest, logic [63:0] word);
      longint inflight_read;
      int     limit_read;
      bit     open_read;
      inflight_read = longint'(word[INFLIGHT_LSB +: INFLIGHT_W]);
      limit_read    = int'(word[LIMIT_LSB +: LIMIT_W]);
      open_read     = word[OPEN_BIT];
      if (window_known[dest]) begin
        if (inflight_read != inflight[dest])
          fail($sformatf("destination 0x%03x bytes in flight %0d, model %0d", dest, inflight_read, inflight[dest]));
        if (limit_read != limit[dest])
          fail($sformatf("destination 0x%03x window limit %0d, model %0d", dest, limit_read, limit[dest]));
      end
      if (open_read != (inflight_read < limit_read))
        fail($sformatf("destination 0x%03x window open bit %0d with %0d bytes in flight against %0d",
                       dest, open_read, inflight_read, limit_read));
      window_known[dest] = 1;
      inflight[dest]     = inflight_read;
      limit[dest]        = limit_read;
    endfunction

    function void check_flags(int dest, logic [3:0] flags);
      if (flags[0] != enabled[dest])
        fail($sformatf("destination 0x%03x enabled flag %0d, model %0d", dest, flags[0], enabled[dest]));
      if (token[dest] == TOKEN_MAYBE) begin
        token[dest] = flags[1] ? TOKEN_PRESENT : TOKEN_NONE;
        if (!flags[1]) departure_known[dest] = 0;
      end else if (flags[1] != (token[dest] == TOKEN_PRESENT)) begin
        fail($sformatf("destination 0x%03x token flag %0d, model %0d", dest, flags[1], token[dest] == TOKEN_PRESENT));
      end
      if (flags[2])
        fail($sformatf("destination 0x%03x has a grant notice pending in a quiet slice", dest));
      if (flags[3] && reschedules[dest] < 4)
        fail($sformatf("destination 0x%03x has a due notice pending without a deferral", dest));
    endfunction

  endclass

endpackage
