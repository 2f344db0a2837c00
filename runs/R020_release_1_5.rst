R020: release 1.5, full rate under the sustained workload
=========================================================

Under the plan's sustained workload (one mark, one acknowledgment and one
grant in every cycle, one reschedule for about every second mark, records
spread over the slices) release 1.4 held marks back with ``mark_ready``: the
new ``test=workload`` gave 800 to 943 marks in the worst 1,000-cycle window
on nine of ten seeds (Verilator, the sign-off command's simulator), while
grants and acknowledgments ran at 1,000. Release 1.5 changes the scheduler's
RTL so that the block takes a mark and an acknowledgment and makes a grant in
every cycle of that workload, lays the scheduler out anew with release 1.4's
pins, and keeps release 1.4's slice and top. Every level was built and
signed off from a clean checkout of commit 275d3ec with an empty
``build/`` (``make signoff``, then ``make release``), and that commit is
release 1.5.

The workload run
----------------

``test=workload`` now runs the workload that the plan defines, as a
testbench run written from the specification by someone other than the
RTL's author: 128 destinations at rate 4,095, 32 in each slice and four of
each slice on each VC, ``AI_STEP`` 200, ``PERIOD_SHIFT`` 4, ``DELAY_TARGET``
1000, ``INIT_CREDIT`` 64, a mark in every cycle for the next destination of a
round robin that interleaves the slices, ``ce`` in half of the records at
random, an acknowledgment in every cycle and each credit back 6 to 14 cycles
after its grant. It measures cycles 3,001 to 13,000 after ``START`` and
reports the worst 1,000-cycle window of each stream, sliding by one cycle;
any below 1,000 fails the run. The reference model's estimate puts the mix at
0.44 to 0.48 reschedules per mark. The earlier, lighter mix stays as
``test=light_load``, in none of the sign-off's runs.

.. list-table:: Worst 1,000-cycle window, seeds 1 to 10 (Verilator)
   :header-rows: 1

   * - RTL
     - Grants
     - Marks
     - Acknowledgments
   * - release 1.4
     - 1,000 (seed 7: 987)
     - 800 to 943 on nine seeds, 1,000 on seed 5
     - 1,000
   * - lane offsets alone (commit e746e00)
     - 1,000 on nine seeds, 990 on seed 4
     - 1,000
     - 1,000
   * - release 1.5
     - 1,000
     - 1,000
     - 1,000

Cause and mend
--------------

Scratch counters in the scheduler (not committed) showed the chain that the
report on the refused marks describes. Almost every destination is overdue,
so its slice clamps the departure to the present slot and the insert lane
places the entry in the slot after the drain pointer. The four insert lanes
and the drain share one read a bank a cycle, so the lanes queued on one or
two of the four banks, their entry registers stayed full, the scheduler's
queues and the slices' credits ran out, and ``mark_ready`` fell.

* ``ccu_insert_lane`` now places an entry from slice ``k`` no nearer than
  ``1 + k`` slots after the drain pointer (one slot further while a drain is
  planned). The four lanes' nearest slots lie in four banks, so entries that
  are already due no longer queue on one bank. A departure further ahead
  keeps its slot, and no entry goes before its departure slot. With this
  alone, marks held at 1,000, but on seed 4 grants fell to 990 in the worst
  window: the drain now took 1.4 entries a cycle, and the grouping stage held
  each drained slot until the busiest slice's table lane had taken its last
  group, so the drain kept pace with the slot count only half the time, its
  lag grew to 55 slots and the eligible destinations ran out.
* ``ccu_drain_groups`` now passes each slice's groups, one a cycle as before,
  into a queue of three, whose head is the group that the slice's table lane
  takes. A slot then waits only for a full queue. With four places the drain
  never fell more than one slot behind on seeds 1 to 8, with three up to 24
  slots on seeds 9 to 40, which the eligible destinations cover. Four places
  brought the scheduler's outline to 51.1% utilization from its synthesized
  area, outside a point of the 50% target (first clean run, below), so the
  queue has three. A table lane that takes a message and a drained group in
  one cycle was tried too: it passed, but it added 6,000 cells to the
  scheduler, changed the load rules of one slice and needed the lane
  offsets as well, so it was not taken.

No station or cycle was added: ``test=latency`` still gives 15 cycles from
mark to updated calendar entry and 5 from grant to window update. The
interface specification states the placement rule and the queue (section
"Calendar rules"), and the plan its corrected load and memory port tables
(the table lane is busy in about 72% of cycles, against the 0.55 it gave and
the 0.75 that the specification's rule gives; the calendar's reads and
writes spread over the four banks at about 0.49 and 0.48 a bank a cycle).
The insert lane of slice 2 loses its bank on about 11% of its reads, the
others on under 3%, because slice 2's nearest slot shares the bank that a
planned drain reads.

The reference model needed one correction: it took a grant notice to follow
every record already applied, where the specification lets the notice be
taken ahead of a record or together with it. ``test=collisions`` had passed
on release 1.4 only because the grant fell inside the model's window of
uncertainty after the record. The one-slot-early calendar fault was written
again against the new insert lane, and still fails ``test=collisions``.

The layout
----------

The scheduler is laid out anew from its RTL through the flow's own stages.
Placed by the pin placer, 313 of its 372 signal pins moved, which would have
moved every bus of the top. The pin stage now places them from
``flow/settings/ccu_sched_pins.tcl``, which ``scripts/def_pins.py`` writes
from release 1.4's scheduler DEF, and ``make handoff`` checks that the
scheduler's LEF is release 1.4's byte for byte. The top's layout is then
release 1.4's, which is release 1.3's, byte for byte. The scheduler's
placement density went from 0.62 to 0.60, because at 0.62 the last global
route left one M4 edge a track over, in a different place in each of two
layouts.

Clean runs
----------

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Cause and fix
   * - 70282f4
     - ``make signoff`` stopped at the layout counts: the scheduler's outline at 51.1% from its synthesized area (4,393.3 um2), target 50% within a point
     - queues of three places (2bbd601): 50.7% in R020
   * - 2bbd601
     - flat timing missed setup by 25.4 ps, ``credit_return[7]`` into ``u_inject.returned[7]``
     - the top takes 135.3 ps on that bit (an input buffer and three hold buffers of release 1.3's layout), against the 30 ps that the scheduler's budget left it; the scheduler now keeps 250 ps on ``credit_return`` and leaves the top 170 (275d3ec)
   * - 275d3ec
     - ``make signoff`` passed (59 min, 01:11 to 02:10), then ``make release`` (45 min)
     -

From the clean checkout of 275d3ec with an empty ``build/`` on this machine,
``make signoff`` built release 1.4 from its commit and compared its hand-off
files with ``runs/release_1_4`` (0 files differ; release 1.4's tree found
release 1.3's the same), checked the scheduler's pin places against release
1.4's layout, laid out the scheduler, found its LEF and the top's layout
release 1.4's byte for byte, and ran the project's own checks, flat timing,
the clock report, the recorded sign-off of each level and the top's other
placement draws. Every step passed. ``make release`` then passed the release
bars on the same build. The hand-off lists of ``runs/release_1_5`` were
written from that build.

::

   SIGNOFF PASS ccu_slice: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS ccu_sched: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS grebe_ccu: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat timing: func slow setup WNS 36.8 ps, TNS 0.0 ps: met
   flat timing: func fast hold WNS 6.7 ps, TNS 0.0 ps: met
   flat timing: shift slow setup WNS 3102.3 ps, TNS 0.0 ps: met
   route_overflow: PASS: 4 of 4 routes without overflow, the first route and at least 2 of the other 3 needed
   layout_counts: ccu_sched: pass: outline at 50.7% utilization from the synthesized area, target 50% within 1 point
   release 1.5: the scheduler's abstract is release 1.4's, byte for byte
   release 1.5: the top's layout is release 1.4's, byte for byte
   SIGNOFF PASS ccu_slice: 31 passed (release bars)
   SIGNOFF PASS ccu_sched: 31 passed (release bars)
   SIGNOFF PASS grebe_ccu: 31 passed (release bars)

.. list-table:: Release 1.4 (R019) against release 1.5 (R020)
   :header-rows: 1

   * - Figure
     - R019
     - R020
   * - ``test=workload``, worst window of grants, marks, acknowledgments
     - 1,000 each in the lighter mix (2,000 cycles); 1,000, 904 and 1,000 under the plan's workload on release 1.4's RTL
     - 1,000 each (10,000 cycles)
   * - Scheduler setup / hold (FF)
     - +41.4 / +16.7 ps
     - +30.9 / +15.9 ps
   * - Top setup / hold (FF)
     - +74.7 / +9.8 ps
     - +45.2 / +9.8 ps
   * - Flat functional setup, hold SS / FF
     - +34.3, +39.2 / +8.1 ps
     - +36.8, +38.4 / +6.7 ps
   * - Scheduler cells synthesized
     - 28,892 (R018)
     - 29,171 (35,516 placed with buffers, clock tree, taps and spares)
   * - Scheduler outline utilization from synthesis
     - 50.1%
     - 50.7%
   * - Scheduler clock arrival at port registers, ``core_clk`` / ``ring_clk`` (SS)
     - 260.6 / 197.4 ps (R018)
     - 283.5 / 163.7 ps
   * - Power, slice / scheduler / top (estimate)
     - 12.20 / 15.63 / 66.26 mW, lighter mix
     - 12.74 / 16.38 / 69.98 mW, the plan's workload
   * - Static drop VDD / VSS, scheduler and top
     - 0.22 / 0.20%, 0.81 / 0.73% (R018)
     - 0.37 / 0.45%, 0.96 / 0.85%
   * - Coverage lines / branches, scheduler
     - 99.0 / 97.9%
     - 99.0 / 98.0%
   * - Mutants caught, slice / scheduler / top (of 30)
     - 96.7 / 100 / 96.7% (R018)
     - 96.7 / 90.0 / 96.7%
   * - Crosstalk findings (``make crosstalk``, outside sign-off)
     - 29, flat worst -272.5 ps
     - 32, flat worst -282.0 ps (``time_out`` to slice 0)

Survivors of the mutant draw (the sign-off and the release run drew the same):
the slice's 17 (as in R019), the scheduler's 1 (the group count of a drained
slot stuck at four or more), 23 (lane 1's moved entry one slot off) and 30
(VC 0's picker choosing the wrong member of a group), and the top's 5 and 107
(control). Tests for the scheduler's three were added after 275d3ec (commits
1b99bc3, 7b58e73 and d2a8147, README, Known weaknesses). With them, ``signoff
run --only bench,gatesim,coverage,mutants`` (and ``faults`` at the partitions)
on this build passed at every level, with no survivor at the scheduler and the
same survivors as above at the slice and the top; those runs are not recorded.

Not run or not checked: ``make release_1_2_handoff``, ``make signoff_1_1``
and ``make signoff_1_2``; the DRC deck's windows that its draw did not pick;
glitches on the buses, which the router does not report. ``make crosstalk``
ran once on this build and fails, as in R019 (README, Open items). The
scheduler's figures from scratch counters in this record come from
simulations outside the repository, on the RTL of the commits named.
