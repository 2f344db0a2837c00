grebe-ccu design review
=======================

The plan was reviewed before any design work by working concrete cases
through it, with its budgets recomputed. Every fault below was shown with a
failing case and is fixed in the plan or in the interface specification. The
last column names the testbench run (``test=NAME``) or the layout report
that shows the fix holds.

Plan review
-----------

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At four or more cycles a slot the wheel drains at most 1.25 entries a cycle, less than the 1.5 inserts a cycle of the sustained workload. From five cycles a slot even grants alone cannot keep one a cycle, and room left in a drained slot is lost for good.
     - serious
     - ``SLOT_CYCLES`` resets to 2 (2.5 entries a cycle) and full grant rate is specified only up to 2. The drain reads one slot a cycle while it lags the time base.
     - ``test=workload``, ``test=slot_cycles``
   * - R2
     - The SRAMs hold random contents after power-up, scan shift or a core reset. A window word that reads as nearly full blocks its destination for good, and a stale calendar word drains as a second token.
     - serious
     - Every core reset is followed by one 128-cycle sweep that clears all twenty SRAMs in parallel, and the block stays in reset until it ends.
     - ``test=core_reset``
   * - R3
     - Grant and due notices had no flow control. Sixteen busy destinations in one slice send it a notice every cycle, and once its scheduler credits run out the rate pipeline stops, a notice queue overflows and a token is lost. Records for that slice starve as well.
     - serious
     - The slice keeps one pending bit per destination and kind, and its rate pipeline takes notices and records in turn. Each window bank has its own pipeline. The plan states the per-slice load that full rate assumes.
     - ``test=one_slice``, ``test=bursts``
   * - R4
     - A reset of one domain clears only one toggle of a ring node's handshake. A core reset alone makes the node perform a held write a second time, and a ring reset alone makes the core perform whatever the holding register contains.
     - serious
     - During a core reset the node's acknowledge toggle follows its request toggle, so an outstanding access is answered with an error and never performed. A ring reset is held for three ring cycles after it ends and brought into the core domain before the request toggle is cleared, so the core side never sees a false request. Clearing both toggles on either reset was rejected, because a core reset shorter than one ring cycle is invisible to the ring side, which then sees a cleared toggle as a new request.
     - ``test=core_reset``, ``test=ring_reset``
   * - R5
     - A core reset alone reloads the credit counters while the packer still holds granted flits, so its returns push a channel past the packer's buffer. Bytes in flight cleared by the reset underflow when the far end acknowledges them.
     - serious
     - The packer's credit state restarts with the core reset (integration notes). ``credit_return`` is ignored in reset and until ``START``, and bytes in flight clamp at zero and set a status bit.
     - ``test=core_reset``, ``test=credits``, ``test=window``
   * - R6
     - A reschedule that reads a waiting state in the cycle in which the drain makes it eligible writes a deferral over it and leaves no entry. A reschedule and a pick in one cycle send both a grant and a due notice, which doubles the token.
     - serious
     - Every table update reads and writes its flops in one cycle. Events on one destination in one cycle take effect in the order drain, pick, insert, reschedule, and the interface specification lists each meeting.
     - ``test=collisions``
   * - R7
     - An insert for a fast destination that arrives after the drain has passed its slot waits a full turn of 512 slots. An insert and a drain on one slot lose an ID or bring drained IDs back. A 9-bit last departure aliases after a long closed window.
     - serious
     - An entry is placed no earlier than the slot after the drain pointer, judged when it is written, and the drain clears its slot through the write port. The departure is kept in 16 bits of 1/16 slot.
     - ``test=collisions``, ``test=slot_cycles``
   * - R8
     - The mark bound ended at a deferral flag. A waiting destination's new entry was written only when its old one drained, up to a turn later, and an eligible one's after 26 cycles.
     - serious
     - A reschedule carries its slot and the scheduler writes the new entry at once. Up to three older entries are counted stale and the drain accepts only the last. A fourth move falls back to a deferral, which counts as contention.
     - ``test=latency``
   * - R9
     - Two marked records for one destination on consecutive cycles need the new rate at once. Increase, multiply and clamp then form a one-cycle loop of about 1.25 ns against about 1.0 ns available at the slow corner with derate.
     - serious
     - A record waits while an earlier record or enable of its destination is in the rate pipeline, so two such records are at least the pipeline depth apart.
     - ``test=collisions``
   * - R10
     - At the utilization targets of 53% and 50% the first outlines were too small. The scheduler's destination table alone is about 1,900 um2 of scan flops, which leaves too little room in 64 x 104 um.
     - serious
     - Outlines are set from the first synthesis with scan flops counted. The first cut is 66 x 104 um for a slice, 80 x 104 um for the scheduler and about 400 x 130 um for the die.
     - the utilization script on the placed partitions
   * - R11
     - The rate word could not hold its fields. The last departure, the last increase and a 24-bit RTT average left 15 bits for rate, gap and mark fraction.
     - serious
     - The fields are 12, 13, 8, 10, 16 and 5 bits wide, 64 in all, with the RTT average in units of 16 ticks and the departure wide enough not to alias within the clamp (plan, section "Word formats").
     - ``test=workload``
   * - R12
     - The kit's SRAM view carries 1.345 pJ a clock edge on both of its clocks, about 4.5 mW at 830 MHz, and the power check adds the 2 mW of the requirements, so the drop analysis would count about 6.5 mW a SRAM.
     - minor
     - Fixed: make builds a copy of the view without internal power and leakage, which the sign-off configurations name as the SRAM's typical view, so that the analysis counts 2 mW a SRAM. The slice's power under the workload fell from 30.65 mW (R006) to 12.26 mW and its drop from 0.78% to 0.65% (R008).
     - the power and drop reports of each level

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A destination with two entries in one slot, a stale one and its newest, lost its token when the drain handled the two one at a time against the same stale count.
     - serious
     - The drain counts all entries of a destination in the slot together as one drain of ``k`` entries.
     - ``test=collisions``, ``test=bursts``
   * - S2
     - The credit counters were loaded at reset, when every ``INIT_CREDIT`` register still holds its reset value, so a programmed initial credit never reached them.
     - serious
     - Writing 1 to ``START`` loads the counters from ``INIT_CREDIT`` once. Later writes of ``INIT_CREDIT`` change nothing until the next core reset and start.
     - ``test=credits``, ``test=ring``
   * - S3
     - The slices were sent a core cycle count and could not turn it into a slot, because ``SLOT_CYCLES`` is a scheduler register that can change at run time.
     - serious
     - The scheduler broadcasts its own 16-bit slot count, and the slices compute departures from it.
     - ``test=slot_cycles``
   * - S4
     - A 9-bit slot could not tell an overdue departure from one nearly a turn ahead, so a destination back from a long closed window could wait a whole turn.
     - serious
     - Slices clamp departures to the range from ``now`` to ``now + gap`` and send a 16-bit slot count. The scheduler places an entry for slot ``s`` at ``N + min(max(s - N, 1), 511)``.
     - ``test=window``, ``test=slot_cycles``
   * - S5
     - A mark for an out destination took two passes through the rate pipeline, once for the record and once for the pending notice, and missed the 15-cycle bound.
     - serious
     - A record is merged with its destination's pending notice into one operation, and a record does not wait for a notice of its destination that is already in the pipeline.
     - ``test=latency``
   * - S6
     - Nothing created or retired tokens, so no destination could start after a core reset and none could be taken out of service.
     - serious
     - Each destination is enabled and disabled through ``DEST_CTRL`` (interface specification, section "Destinations").
     - ``test=records``
