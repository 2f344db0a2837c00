R021: release 1.6, the token loop of one destination in every slice
===================================================================

Release 1.5 made the block take a mark and an acknowledgment and make a
grant in every cycle of the plan's sustained workload, by sending every
entry that is already due from slice ``k`` to the slot ``1 + k`` after the
drain pointer. That rule held whatever the load on the calendar's banks, so
a destination alone in slice ``k`` waited ``2k`` more cycles at
``SLOT_CYCLES`` 2 for each grant, and destinations of different slices got
different peak rates. Release 1.6 changes the scheduler's RTL so that a due
entry takes the slot after the drain pointer unless another lane's message
or waiting entry stands in its way in that cycle, lays the scheduler out anew with release
1.4's pins, and keeps release 1.4's slice and top. Every level was built and
signed off from a clean checkout of commit 9750c56 with an empty ``build/``
(``make signoff``, then ``make release``), and that commit is release 1.6.

The new runs
------------

Two testbench runs, written from the specification separately from the RTL
change, measure the token loop. Both follow a core reset and the
clear sweep at ``SLOT_CYCLES`` 2, give every VC ``INIT_CREDIT`` 255, enable
destinations at ``DEST_RATE`` 4095 with ``DEST_LIMIT`` 2^20 - 1, acknowledge
every granted byte, return each credit 3 to 12 cycles after its grant and
send no mark, and measure cycles 2,000 to 6,000 after ``START``.
``test=token_loop`` has one destination in each slice, on VCs 0, 2, 4 and 6,
and fails a slice whose mean gap between grants exceeds 22.5 cycles (the
plan's 22). ``test=full_rate`` has six destinations in each slice, three on
every VC, and fails below 1,000 grants in the worst 1,000-cycle window. The
first joins the run ``test=credits,token_loop`` and the second the run
``test=core_reset,full_rate``, so that the runs that the fault patches name
keep their names.

.. list-table:: Simulator runs of the RTL (seeds 1 to 3 give the same figures)
   :header-rows: 1

   * - RTL
     - ``test=token_loop``, cycles between grants, slices 0 to 3
     - ``test=full_rate``, grants a cycle (worst window)
   * - release 1.5
     - 22.0, 24.1, 26.0, 28.0
     - 0.876 (860)
   * - marks that hold every bank a lane may read, spills included (6e36b68)
     - 22.0 in every slice
     - 0.943 (938)
   * - release 1.6
     - 22.0 in every slice (22 to 22)
     - 1.000 (1,000), 24.00 cycles for every destination

Cause and mend
--------------

``ccu_insert_lane`` set the nearest slot of lane ``k`` to the drain pointer
plus ``1 + k`` (one further while a drain is planned), and every entry due or
less than ``1 + k`` slots ahead went there. The four lanes' nearest slots
then lay in four banks, which is what kept full rate under the sustained
workload, but under lighter load it only delayed entries.

* Each insert lane now marks the banks that it may read in the cycle, from
  its registers alone: the bank of each waiting entry and that of the slot
  that a new message carries, and in lane 0 the nearest slot's bank for any
  new message.
* A due entry of slice 0 goes to the slot after the drain pointer, as
  before release 1.5. A due entry of slice ``k`` from 1 to 3 goes there too
  when no other lane marks that bank and no other of lanes 1 to 3 ahead in
  the cycle's rotating order takes a new message; otherwise it goes ``k``
  slots further, as in release 1.5. An entry that waited on its bank until
  the drain overtook it still moves one slot past its lane's further slot.
* A first version ranked the due entries of each cycle over consecutive
  slots from the slot after the drain pointer. Waiting entries then
  collided with new due ones of other lanes, and the sustained workload
  lost marks on 24 of 40 seeds (935 to 999 in the worst window). A second
  version also marked the bank after each entry that the lane was writing,
  for a possible spill; in the cycle after each read that mark fell on the
  nearest slot's bank whenever the drain had moved, so under 24 destinations
  slices 1 to 3 still fell back to their further slots (938 grants in the
  worst window). A spill is now not marked, because only the slot's count in
  the SRAM tells it; spills are rare, and when one meets a due entry on a
  bank, one of the two reads waits a cycle. A third version took the marks
  and offers from the lanes' slot compares (a new message marked only when
  it was not due); synthesis put the choice on the lanes' timing path and
  the scheduler's outline rose to 51.1% of its synthesized area (The
  layout, below), so the choice now compares no slots.
* The sign-off's mutant run, which reads the RTL with the synthesis front
  end and randomizes undefined values, found ``test=token_loop`` failing in
  slices 1 and 2 on a scratch build of commit 83d9089: the lane numbers of the
  nearest-slot choice were size casts of ``int`` sums, which stay signed, so
  lanes 2 and 3 became indices -2 and -1 and their marks undefined. They are
  now unsigned variables (843e1b0). The simulator had taken the indices as
  unsigned but, by the scratch counters, compared the places as signed
  numbers, so every simulator run above was repeated on the mended RTL.

No station or cycle was added: ``test=latency`` still gives 15 cycles from
mark to updated calendar entry and 5 from grant to window update, and no
entry is placed before its departure slot. Under the sustained workload
(``test=workload``, seeds 1 to 40) the block still takes 1,000 marks and
1,000 acknowledgments and makes 1,000 grants in every 1,000-cycle window.
Scratch counters in the calendar (not committed) give 0.48 to 0.50 reads
and 0.47 to 0.48 writes per bank a cycle in that run. The insert lanes lose
their bank on up to 11% of their reads, mostly for entries that already
wait, and the lane of slice 2, whose further slot shares the bank of a
planned drain's read, on 8 to 16% (seeds 1 to 3), against about 11% and
under 3% in release 1.5. The interface specification states the new placement rule
(section "Calendar rules"), and the plan the token loop from grant to grant
(section "Token loop and the rate of one destination"), whose old table left
out the 6 cycles from the drain's read to the grant. The one-slot-early
calendar fault was written again for the new lane and still fails
``test=collisions``.

The layout
----------

The scheduler is laid out anew from its RTL through the flow's own stages,
with release 1.4's pin places (``flow/settings/ccu_sched_pins.tcl``), so its
LEF is release 1.4's byte for byte and the top's layout stays release 1.4's,
which is release 1.3's. The flow of release 1.5 serves unchanged under a new
name (``flow/release_1_6.mk``). The second clean run stopped at the layout
counts: the scheduler's outline stood at 51.1% of its synthesized area,
outside a point of the 50% target, because synthesis put the nearest-slot
choice, then fed by the lanes' slot compares, on the lanes' timing path
(worst slack at synthesis -247.8 ps against -197.7 ps in release 1.5) and
grew the scheduler by about 550 cells. The choice now comes from registers
alone and the slots after the drain's are counted once for every lane
(c75e060): 29,299 cells synthesized, 50.8%.

Clean runs
----------

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Cause and fix
   * - 83d9089
     - stopped by hand during the slice's sign-off, after the sign-off command's mutant run on a scratch build of the same RTL failed its run without mutants
     - the signed lane numbers of the nearest-slot choice (843e1b0)
   * - 843e1b0
     - ``make signoff`` stopped at the layout counts: the scheduler's outline at 51.1% of its synthesized area (4,402.8 um2), target 50% within a point
     - the nearest-slot choice from registers alone (c75e060): 50.8%
   * - 9750c56
     - ``make signoff`` passed (66 min, 06:01 to 07:07); ``make release`` passed the slice and the scheduler, and failed the top with opens, shorts and a SPEF that it could not read
     - ``make crosstalk``, started beside the release run, found the slice's synthesis out of date (the bench runs in ``designs/ccu_slice.json`` had changed) and laid the slice out again in the same build; the slice was copied again from release 1.4's build as ``make handoff`` does, its files matched the lists written before (0 differ), and the top's release run was repeated

From the clean checkout of 9750c56 with an empty ``build/`` on this machine,
``make signoff`` built release 1.4 from its commit and compared its hand-off
files with ``runs/release_1_4`` (0 files differ; release 1.4's tree found
release 1.3's the same), checked the scheduler's pin places against release
1.4's layout, laid out the scheduler, found its LEF and the top's layout
release 1.4's byte for byte, and ran the project's own checks, flat timing,
the clock report, the recorded sign-off of each level and the top's other
placement draws. Every step passed. ``make release`` then passed the release
bars on the same build, the top's in a second run (above). The hand-off lists of ``runs/release_1_6`` were
written from that build; against release 1.5's lists, the slice's files are
the same (its stream differs only in its dates), every file of the
scheduler differs, and the top differs in its GDS and its three Liberty
views.

::

   SIGNOFF PASS ccu_slice: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS ccu_sched: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS grebe_ccu: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat timing: func slow setup WNS 35.1 ps, TNS 0.0 ps: met
   flat timing: func fast hold WNS 8.0 ps, TNS 0.0 ps: met
   flat timing: shift slow setup WNS 3137.6 ps, TNS 0.0 ps: met
   route_overflow: PASS: 4 of 4 routes without overflow, the first route and at least 2 of the other 3 needed
   layout_counts: ccu_sched: pass: outline at 50.8% utilization from the synthesized area, target 50% within 1 point
   release 1.6: the scheduler's abstract is release 1.4's, byte for byte
   release 1.6: the top's layout is release 1.4's, byte for byte
   SIGNOFF PASS ccu_slice: 31 passed (release bars)
   SIGNOFF PASS ccu_sched: 31 passed (release bars)
   SIGNOFF FAIL grebe_ccu (release bars, first run): routing, power, ir, lvs, ... with the slice laid out again beside it
   release_files: PASS: 0 files differ (after the slice was copied again from release 1.4's build)
   SIGNOFF PASS grebe_ccu: 31 passed (release bars, second run)

.. list-table:: Release 1.5 (R020) against release 1.6 (R021)
   :header-rows: 1

   * - Figure
     - R020
     - R021
   * - ``test=token_loop``, cycles between grants of one destination, slices 0 to 3
     - 22.0, 24.1, 26.0, 28.0 on release 1.5's RTL (the run came after R020)
     - 22.0 in every slice
   * - ``test=full_rate``, worst window of grants
     - 860 on release 1.5's RTL
     - 1,000
   * - ``test=workload``, worst window of grants, marks, acknowledgments
     - 1,000 each
     - 1,000 each
   * - Scheduler setup / hold (FF)
     - +30.9 / +15.9 ps
     - +23.4 / +17.2 ps
   * - Top setup / hold (FF)
     - +45.2 / +9.8 ps
     - +29.8 / +5.8 ps
   * - Flat functional setup, hold SS / FF
     - +36.8, +38.4 / +6.7 ps
     - +35.1, +39.2 / +8.0 ps
   * - Scheduler cells synthesized
     - 29,171
     - 29,299 (35,194 placed with buffers, clock tree, taps and spares)
   * - Scheduler outline utilization from synthesis
     - 50.7%
     - 50.8%
   * - Scheduler clock arrival at port registers, ``core_clk`` / ``ring_clk`` (SS)
     - 283.5 / 163.7 ps
     - 297.1 / 198.9 ps
   * - Power, slice / scheduler / top (estimate)
     - 12.74 / 16.38 / 69.98 mW
     - 12.74 / 16.50 / 70.10 mW
   * - Static drop VDD / VSS, scheduler and top
     - 0.37 / 0.45%, 0.96 / 0.85%
     - 0.34 / 0.35%, 0.96 / 0.85%
   * - Coverage lines / branches, scheduler
     - 99.0 / 98.0%
     - 99.1 / 98.1%
   * - Mutants caught, slice / scheduler / top (of 30)
     - 96.7 / 90.0 / 96.7%
     - 96.7 / 96.7 / 96.7%
   * - Crosstalk findings (``make crosstalk``, outside sign-off)
     - 32, flat worst -282.0 ps (``time_out`` to slice 0)
     - 28, flat worst -343.2 ps (``time_out`` to slice 0)

The top's hold at the fast corner fell from +9.8 to +5.8 ps against the
partitions' views, with the new scheduler's views under the top's unchanged
layout (the scheduler's clock reaches its port registers 13.6 ps later at
the slow corner than in R020); flat timing gives +8.0 ps. The path was not
traced further.

``make crosstalk HELD_LEVELS="ccu_slice grebe_ccu"`` ran once on this build
after the release runs and fails, as in R020 (README, Open items): 28
findings, 10 buses and slices missing setup with coupling in the flat design
(worst -343.2 ps, ``time_out`` to slice 0), 10 in the top's layout from its
database (worst -184.9 ps) and 8 against the partitions' views (worst
-172.6 ps); no bus misses hold. The first ``make crosstalk`` on this build,
without the held levels, timed a slice laid out again from the tree, and its
figures (31 findings) are not release 1.6's. The sign-off command's frozen
table was tried again on the top with release 1.4's final layout, byte for
byte the top's, as its start (``--only frozen``): "frozen.start is the final
layout itself", the same refusal as before.

Survivors of the mutant draw (the sign-off and the release run drew the same):
the slice's 17 and the top's 5 and 107 (control), as in R020, and the
scheduler's 30, the calendar's bank arbiter giving a bank that several
insert lanes read in one cycle to the last of them in the cycle's order
instead of the first. Both orders rotate, and the interface specification
does not say which lane reads a contended bank first, so no test was added
(README, Known weaknesses).

Not run or not checked: ``make release_1_2_handoff``, ``make signoff_1_1``
and ``make signoff_1_2``; the DRC deck's windows that its draw did not pick;
glitches on the buses, which the router does not report. The drain's lag
behind the slot count under the queues of three was not measured again on
release 1.6's RTL.
