R014: M1 doglegs, the ECO stage's second route, the top's global route, and release 1.1
=======================================================================================

Release 1.0 (R013, commit ba9ba69) left two items open: one DRC marker of
the top's deck inside the scheduler, and 13 tracks of overflow in the top's
last global route. This run found the cause of each, fixed it in the flow,
and signed every level off again from a clean checkout.

The ECO stage's open nets
-------------------------

R013 had tried to mend the marker by routing its net (``_15174_``) again in
the scheduler's ECO stage. The top, rebuilt on the scheduler's new views,
then resized two port buffers in its own ECO stage (``rebuffer431`` and
``rebuffer446``, on ``ring_in_data[17]`` and ``ring_in_data[30]``), and both
detailed routes of the stage left four nets open, at (27.09, 76.28),
(26.82, 92.20), (26.71, 107.59) and (27.68, 65.20), each where the router's
log found more nets than tracks for them.

Each point is a pin of a buffer in the chain that carries a ring input from
the die's north edge down the east side of the west column, where hold
buffers stand close together. The stage takes up only the wires of the nets
that it changed, and an incremental detailed route keeps every other wire,
so a changed net can find the tracks to a pin held by its neighbours.

The stage now reads the router's report when violations remain after its
second route, takes up the wires of every net named there and of every net
on a cell within 1.5 um of a violation, and routes them again, for up to
three rounds (commit 0ceeea9). On the same database (the scratch clone of
R013, commit fa77d04 with this change) one round took up 127 nets, and the
stage ended with no violation and its checks passed::

  eco: 4 violations left, routing again
  eco: 4 violations left, routing 127 nets around them again
  eco: 0 cells added, 0 removed, 2 resized, 0 moved, 127 nets routed again

The cause of the V0.M1.AUX.3 markers
------------------------------------

Every V0.M1.AUX.3 marker so far, one in the slice (R006) and two in the
scheduler (R013), sat where the detailed router had laid a short M1 dogleg
with M1 patches across a cell pin. The router's own rules allow it, the deck
does not, and the deck runs on a sample of windows, so a marker shows only
when a draw takes its window. Naming each net for a new route (R013) mends
one marker at a time.

Detailed routing, its checks and the ECO stage's routes now start at the
first signal layer, M2, at every level (commit 5b4213d), so no wire is laid
on M1 and cell pins are reached by vias from M2. The scheduler's list of nets
to route again was retired with it. A trial detailed route of the
scheduler's routed database of that commit:

.. list-table::
   :header-rows: 1

   * - Detailed route of the scheduler
     - Wire on M1
     - Violations left
     - Setup SS / hold FF after the route (ps)
     - Wire / vias
   * - From M1 (as in release 1.0)
     - 323 um
     - 0
     - +34.9 / +14.9
     - 241,142 um / 378,039
   * - From M2
     - 0 um
     - 0
     - +35.6 / +10.8
     - 241,280 um / 379,260

The ECO stage then takes hold back to its margin. On commit 5b4213d whole
sign-offs of the slice and the scheduler passed, 28 checks each with DRC on
36 of 84 and 36 of 120 windows. Those two runs stand as a trial only: the
partitions of release 1.1 have the same hand-off files (every size and
checksum in ``files.txt`` alike) and were signed off again below.

The top's global route
----------------------

The top's last global route (after the repair stage, a full route with every
round against congestion) ended 13 tracks over the adjusted capacity on
commit 5b4213d, as on release 1.0: 5 tracks on M2 and 8 on M4, on 13 edges
of the spine between x = 147 and 212 um and y = 8.5 and 14.8 um, under slices
1 and 2. The congestion report gives each edge's capacity and use. A free
edge of the spine holds 26 tracks; the overflowing ones held 9 to 23, and
every one of them lay on or within 0.4 um of an M5 supply strap of the top,
three of them also in a row crossed by a pair of its M6 straps.

The top's grid had the partitions' pitch, M5 and M6 straps every 5.4 um. An
M5 strap joins every rail below it by a stack of vias (every 0.27 um), whose
landing pads take M3 and M4 tracks beside it, and a pair of M6 straps takes
about a dozen M6 tracks. The spine holds the top's own logic (the ingress
queues: 2,726 of its 3,004 flops stand under slices 0 to 2), its hold
buffers and the repeaters that the repair after global routing adds at the
partitions' edges for the buses (2,465 buffers in that stage on commit
5b4213d), so most
horizontal routes cross such a column every 5.4 um. The top's own cells draw
about 1.4 mW (65.31 mW of the top's run in R013 less its partitions' power),
so they need far less grid than the partitions.

The top's M5 straps now stand every 21.6 um and its M6 straps every 10.8 um
in the spine and the west column (commit a3d52d0). The partitions' grids,
the M7 straps and the M8 and M9 mesh are unchanged. Each try below ran from
the stage it changed to the end of global routing; a draw is a value of the
global placer's random seed, and the flow uses the placer's default draw (1). The tries ran on 2 or 4 threads and the flow's builds on 8;
with the new grid, draw 1 gave the same figure on both. The figure is the total of the final congestion table of
the last global route. The congestion report file can hold older markers
when that route stores none, so the table is read, not the file.

.. list-table:: Tracks over the adjusted capacity in the top's last global route
   :header-rows: 1

   * - Try
     - Draw 1 (the flow's)
     - Other draws
   * - Grid at 5.4 um (commit 5b4213d)
     - 13
     - 20 (draw 2), 11 (draw 3)
   * - Grid with M5 every 21.6 um and M6 every 10.8 um (commit a3d52d0)
     - 0
     - 3 (draw 2), 1 (draw 3), 3 (draw 4)
   * - Buses between partitions held on M6 and M7 (a layer range on each net), grid at 5.4 um
     - 2
     - 675 (draw 2), 1 (draw 3)
   * - The same with the new grid
     - 0
     - 0, 0, 0 (draws 2 to 4), 1 (draw 5)
   * - Padding of 1, 2 or 3 sites on the cells that the repair adds (views of release 1.0, 8 tracks there without it)
     - 9, 15 and 22
     - not run

Holding the buses on M6 and M7 took the most overflow away, but the
repeaters' nets inherit the range, and detailed routing (draw 1, new grid)
then left 3,570 violations, most of them shorts on M6 at the top rows of the spine where
every bus comes down to its repeater, so that change was dropped. The
padding spread the new cells but did not thin the crossings.

With the new grid the top's draw 1 ends without overflow, and detailed
routing and the ECO stage are clean. The other draws end with 1 to 3 tracks,
against 11 to 20 before, so a later change that moves the placement may
bring single tracks back. The slice and the scheduler end their last global
route without overflow on this commit (draw 1); two other draws of the
scheduler gave 2 and 0 tracks.

.. list-table:: Last global route, tracks over the adjusted capacity
   :header-rows: 1

   * - Level
     - R009
     - Release 1.0 (R013)
     - Release 1.1 (this run)
   * - ``ccu_slice``
     - 16
     - 0
     - 0
   * - ``ccu_sched``
     - 24
     - 0
     - 0
   * - ``grebe_ccu``
     - 132
     - 13
     - 0

Release 1.1 from a clean checkout
---------------------------------

A clean clone of commit a3d52d0, with an empty ``build/``, built every level
to GDS with its views (``make handoff``, 11.5 minutes on 8 threads), and its
partitions' hand-off files came out identical to those of the trial above.
``make signoff`` then ran the project's own checks and the recorded whole
sign-off of each level, one at a time on 8 cores, partitions first. Before
the top's run the clone took commit c6cf60b, which only removes the top's
DRC row from ``signoff/pending``; the layouts are those of a3d52d0. The
figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Verdict
     - Setup (SS) / hold (FF)
     - Power, drop (VDD / VSS)
     - Coverage, mutants
     - Run time
   * - ``ccu_slice``
     - a3d52d0
     - SIGNOFF PASS, 28 checks passed
     - +67.4 / +16.4 ps
     - 12.08 mW, 0.27% / 0.23%
     - 100% / 98.8%, 93.3% of 30 and 100% of 20
     - 24 minutes
   * - ``ccu_sched``
     - a3d52d0
     - SIGNOFF PASS, 28 checks passed
     - +44.9 / +17.6 ps
     - 15.62 mW, 0.18% / 0.19%
     - 99.0% / 97.9%, 100% of 30 and 100% of 20
     - 29 minutes
   * - ``grebe_ccu``
     - c6cf60b (layouts of a3d52d0)
     - SIGNOFF PASS, 29 checks passed
     - +84.7 / +17.7 ps
     - 65.27 mW with the partitions, 0.59% / 0.62%
     - 99.5% / 98.2%, 93.3% of 30 and 95% of 20
     - 32 minutes

The deck ran on 36 of the slice's 84 windows, 36 of the scheduler's 120 and
118 of the top's 588, and found no marker in a judged rule at any level::

  PASS  drc          3 of 3 items passed, 1850 s
        note: the deck ran on 118 of the die's 588 windows; --seed draws others
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS grebe_ccu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's drop rose from 0.42% / 0.41% (R013) to 0.59% / 0.62%, the cost of the
wider pitch of its own M5 and M6 straps, with the worst point at a clock
buffer of the spine, (123.12, 8.91). The worst total over the levels is
0.86% on VDD and 0.85% on VSS (the top's worst plus the worse partition's), against the requirements' 3%. Every area goal passed:
7,239.1, 11,260.9 and 57,606.7 um2. The surviving mutants are those of R010: 4, 26 and the
control 106 at the top, 7 and 17 in the slice.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

On the same layouts: scan shift through every chain at every level (the
top's five chains of 5,555, 5,559, 5,555, 5,559 and 609 flops), the
four-state reset simulation, the bus plan against the netlist and the routed
top, SLVT share 0% and utilization passed (``make signoff_scripts``). Flat
timing of the routed levels: functional setup +32.7 ps (SS), hold +48.9 ps (SS) and +16.1 ps (FF); shift setup +3,098.2 ps, hold as functional; every bus met with at least 32.7 ps. Clock report: ``core_clk`` mean 502.0 ps at the top's port registers, spread 17.5 ps; ``ring_clk`` 421.1 ps, spread 9.6 ps.

The ECO stage changed little on these layouts: one cell added and one
resized in the slice, three added in the scheduler, two added and four
resized at the top, and none of them needed the round around violations.

Release bars
~~~~~~~~~~~~

The clone's ``make signoff`` took 88 minutes: the own checks about 3, then
the three recorded runs (24, 29 and 32 minutes). ``make release`` then ran
each level under the release bars on commit c6cf60b, one at a time on 8
cores, and each compared its figures with the record::

  SIGNOFF PASS ccu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ccu_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS grebe_ccu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The three runs took 17, 28 and 34 minutes, 79 in all. Beside them ran two
DRC draws of the deck alone (``--seed 2``, not part of the record), which
drew 36 of the scheduler's windows and 118 of the top's anew; both passed. Nothing failed in these runs, and nothing was left out of
them but the checks that the command finds not applicable (frozen views,
antenna rules, which the kit lacks, rebuilt views and listed faults).

Pictures
~~~~~~~~

``runs/img/grebe_ccu_routed.png``, ``runs/img/ccu_slice_routed.png`` and
``runs/img/ccu_sched_routed.png`` show the layouts of this run, as written by
the flow's picture stage (``make image``).
