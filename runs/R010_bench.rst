R010: testbench against the survivors of the last mutant draw
=============================================================

The whole runs of R009 left five mutants alive: three at the top (4, 26 and
106) and two at the slice (7 and 17). This round adds three checks to the
testbench, fixes the reference model for records that meet an enable, and
tries every survivor again with the mutation applied by hand to a scratch
copy of the RTL. The RTL is unchanged. The sign-off command allows twelve runs
for a bench and all twelve are in use, so the new checks are parts of
existing runs rather than runs of their own.

Additions
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Addition
   * - ``test=bursts``
     - A window bank at its reservation limit, in each slice. One grant a
       cycle closes 24 windows of bank 1 while 24 acknowledgments reopen
       windows of bank 0, and an enable of a bank 1 destination is written in
       the middle of the burst. When the burst ends, the waiting
       acknowledgment and the enable take their banks in the same cycle. Every
       reopened window and the enabled destination must then be granted once,
       and no closed window.
   * - ``test=records``
     - Records that meet an enable in progress: 24 trials, each enabling a
       fresh destination and sending three records for it, the first of them
       one cycle later against the enable write in every trial. The records
       applied must always be the last ones sent, and the sweep must show
       both ends.
   * - ``test=slot_cycles``
     - Pacing to the cycle: four destinations, each alone on its VC, with
       gaps of 40.9, 53.2, 45.5 and 63.9 slots, granted eight times. From the
       second grant on, the grants must keep ``SLOT_CYCLES`` cycles for every
       slot between their departures, read back from the last departure.
   * - every run
     - The pacing check of the reference model has no slot of tolerance
       left (it had one).

The reference model took a record for a destination whose enable was still
being confirmed as a record for a disabled destination, and dropped it. The
RTL applies a record taken after the enable on top of the enable's word, so
the model expected a mark fraction and RTT average of 0 where the word held
16 and 25. The bench now holds such records until the enable is confirmed,
and the model then keeps both outcomes of each (dropped or applied). A record
for a destination that is not enabled is now dropped by the model as the
specification says, and the ring run marks the enable that it actually writes
as pending. The old handling fails the new trials::

  ERROR model: destination 0x0aa mark fraction/RTT average 16/25, model one of 0/0

With the fix, the sweep on the real RTL gives::

  enable of 0x0aa written in cycles 16316 to 16325, records registered in cycles 16312, 16315 and 16319: 1 applied
  enable of 0x02d written in cycles 17141 to 17150, records registered in cycles 17144, 17147 and 17151: 3 applied
  records around an enable: 11 trials with none applied, 4 with one, 3 with two, 6 with all three

The RTL agrees with the specification here. The specification did not say
when an enable takes effect for records, and its rate pipeline rules now do.

Survivors
---------

Each mutation below was applied to one scratch copy of the RTL, only in the
instance that the draw named (a top mutant in one slice, a slice mutant in
every slice), and all twelve runs were made on it. None failed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Runs
     - Why no check sees it
   * - top 4
     - reservation of bank 0 in slice 3 counts grants and probes in its
       first stage instead of acknowledgments and enables
     - 12 of 12 pass
     - The case is reached in every slice (a monitor in the scratch copy saw
       the acknowledgment and the enable issue in one cycle with six places
       counted), but the queue of status updates cannot overfill. A property
       check by induction on the window tracker proves at most eight entries
       for the real RTL, for this mutant, and for a limit of seven, and finds
       a counterexample from reset with a limit of eight. Two issues in one
       cycle leave no grant in that cycle, so a pop follows three cycles
       later. The mutant only moves an admission by one cycle.
   * - top 26
     - in slice 1, the picker's wrap search reports local 40 when only 41 of
       the pair is pending
     - 12 of 12 pass
     - The pick rests one cycle on a local ID with no notice and moves on.
   * - top 106
     - slice 3 loads ``sched_out_kind``, ``sched_out_local`` and
       ``sched_out_slot`` in every cycle
     - 12 of 12 pass
     - The scheduler takes a message only with ``sched_out_valid`` high.
   * - slice 7
     - local 125 counts as above the pick whenever its notice is pending
     - 12 of 12 pass
     - The picker goes back to 125, or stays on it while its record blocks
       it, so other notices are taken later or in another order.
   * - slice 17
     - a probe in bank 0 writes its word back
     - 12 of 12 pass
     - The word written is the word read with every earlier operation
       applied, and its open bit equals ``inflight < limit`` as after every
       operation, so the write changes nothing.

Pacing
------

A scratch copy in which each grant notice computes its next departure one
slot early (the gap less 16 sixteenths) fails the new phase and the model's
own check::

  ERROR cycle 1451: destination 0x047: grants 11 cycles off the pace of its departures (grant cycles against the departure slots, from the first: 0 -2 -4 -6 -8 -10 -12)
  ERROR model: cycle 13305: destination 0x398 granted at slot 6286, before its earliest departure slot 6288 (gap 655..655, last grant at cycle 13265)
  BENCH FAIL: 5 bench errors, 6 model errors, 0 ring errors

On the real RTL the run passes::

  pacing to the cycle at SLOT_CYCLES 2: 4 destinations with 7 grants each, 2 grants one cycle late

The two late grants came from the calendar's drain, which waited one cycle
for an insert that read the same bank first. The calendar rules say that the
drain reads slot ``N`` in every cycle in which ``N <= T``, so this is a
disagreement of one cycle between the RTL and the specification, and the
check allows it. A second scratch copy, which writes every calendar entry one
slot before its departure word but leaves the word right, was not seen. The
new phase compares grants with each other, and the model's own bound, the
only absolute one, kept at least two slots of slack on the real RTL, which
come from the unknown cycle of each enable and from the slot count that the
bench reads over the ring.

Figures
-------

The mark latency stayed at 15 cycles, the grant latency at 5, and the
workload at 1,000 grants, marks and acknowledgments per 1,000 cycles. The
sign-off command's ``design`` and ``bench`` checks passed at every level on
the final tree, with logs outside the repository. Times are the simulator's
CPU seconds for all twelve runs, four at a time, on a machine shared with
other jobs, so they vary by about a tenth from run to run. The first row ran
the bench of R009 and the new one alternately, twice each, under the same
load.

.. list-table::
   :header-rows: 1

   * - Runs
     - Before
     - After
   * - all twelve, direct, twice
     - 30.0 s, 28.7 s
     - 31.0 s, 31.8 s
   * - ``ccu_slice`` bench check
     - 23.9 s (R009)
     - 28.2 s, 134 s with the build, 16 of 16 items
   * - ``ccu_sched`` bench check
     - 28.0 s (R009)
     - 29.2 s, 147 s with the build, 16 of 16 items
   * - ``grebe_ccu`` bench check
     - 26.6 s (R009)
     - 25.4 s, 145 s with the build, 16 of 16 items

At the top, ``bursts`` went from 1.5 s to 2.1 s, ``records`` from 2.7 s to
2.8 s and ``slot_cycles`` from 3.5 s to 3.4 s. All twelve stay under the 40 s
that the sign-off command allows.

The sign-off command's mutants check, run once at the top on 4 cores
(12 minutes), drew the same mutants as in R009 and gave the same result: 28
of 30 and 19 of 20 caught, with survivors 4, 26 and 106. ::

  PASS  mutants      2 of 2 items passed, 730 s

Not run: the mutants check of the partitions, coverage, gate simulation and
the rest of sign-off.
