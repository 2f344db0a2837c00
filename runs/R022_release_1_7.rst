R022: release 1.7, the scheduler's stages on the slice buses against coupling
============================================================================

Releases 1.5 and 1.6 laid the scheduler out anew under release 1.4's pins
and kept release 1.4's slice and top, and with each new layout the buses
between the scheduler and the slices missed setup under coupling by more
than in release 1.4 (R019). Release 1.7 changes neither the RTL nor the
other levels: the scheduler is laid out again from release 1.6's RTL, with
the flow's new port aims on the six buses to and from the slices
(``flow/port_aims.tcl``, commit 37485ce). Every level was built and signed
off from a clean checkout of commit 0ac1f0b with an empty ``build/`` (``make
signoff``, then ``make release``), and that commit is release 1.7.

The regression
--------------

``make crosstalk`` times every bit of the six buses with the router's
coupling-aware sign-off timing (README, Open items). At the slow corner in
functional mode, with coupling:

.. list-table:: Figures as each run record gives them
   :header-rows: 1

   * -
     - Release 1.4 (R019)
     - Release 1.6 (R021)
     - Release 1.7 (R022)
   * - Findings
     - 29
     - 28
     - 20
   * - Buses and slices missing, flat
     - 12 of 24
     - 10 of 24
     - 9 of 24
   * - Worst, flat
     - -272.5 ps (credit return to slice 0)
     - -343.2 ps (``time_out`` to slice 0)
     - -187.0 ps (``sched_out_*`` from slice 0)
   * - ``time_out`` to slice 0, flat
     - -237.1 ps (R018's session; -238.8 in the session below)
     - -343.2 ps
     - -121.6 ps
   * - Worst, top from its database
     - -141.9 ps (grant bus to slice 0)
     - -184.9 ps (``time_out`` to slice 0)
     - -97.6 ps (grant bus to slice 0)
   * - Buses and slices missing, top from its database
     - 9 of 24
     - 10 of 24
     - 6 of 24
   * - Least hold with coupling, flat, fast corner
     - 67.7 ps
     - 60.8 ps
     - 48.9 ps (``sched_out_*`` from slice 3)

For a like-for-like comparison bus by bus, the crosstalk sessions of this
tree (``scripts/crosstalk.tcl``, ``tools/crosstalk.tcl`` and the table and
judge scripts, the same files as in release 1.4's tree) were run once more on
release 1.4's build as ``make signoff`` rebuilds it
(``build/release_1_4/src/build``), by a scratch shell loop that gave each
session the same variables as make does. They gave 29 findings, as in
R019, within 1.7 ps of R019's figures. The worst slice of each bus:

.. list-table:: Worst setup slack with coupling of each bus (ps), slow corner, functional mode
   :header-rows: 1

   * - Bus
     - Flat: 1.4 / 1.6 / 1.7
     - Top from its database: 1.4 / 1.6 / 1.7
     - Top from its netlist: 1.4 / 1.6 / 1.7
   * - ``sched_in_credit`` to ``sched_out_credit``
     - -272.5 / -172.3 / -20.4
     - -89.3 / -107.3 / +14.3
     - -63.4 / -52.6 / +51.7
   * - ``sched_out_*`` to ``sched_in_*``
     - -193.7 / -162.7 / -187.0
     - -107.5 / -90.4 / -74.5
     - -91.9 / -69.6 / -74.3
   * - ``slice_due_*`` to ``due_in_*``
     - -125.4 / -149.2 / -64.4
     - -112.7 / -149.8 / -78.4
     - -53.6 / -79.0 / -22.3
   * - ``slice_grant_*`` to ``grant_in_*``
     - -114.6 / -125.7 / -75.2
     - -141.8 / -177.7 / -97.6
     - -82.2 / -104.6 / -47.4
   * - ``time_out`` to ``time_in``
     - -238.8 / -343.2 / -121.6
     - -136.0 / -184.9 / -63.6
     - -120.6 / -172.6 / -41.0
   * - ``window_out_*`` to ``window_in_*``
     - -60.6 / -55.3 / -32.7
     - -40.6 / -45.9 / -7.4
     - -9.4 / -15.3 / +19.4

Of the 72 figures of bus, slice and scope, 71 are at least as good as
release 1.4's; the one that is not still meets timing (flat, due bus to
slice 3: +340.3 against +341.5 ps). Hold with coupling is met on every bus,
but with less to spare than in release 1.4 (least 48.9 against 67.7 ps
flat, 78.4 against 87.8 in the top from its database): the outputs now
leave the scheduler sooner, and the paths from ``sched_in_slot`` and
``sched_in_local`` carry 0.2 hold buffers on average (release 1.4: 1.0).

The cause
---------

The scheduler's own port paths were read with the router on each release's
final database, SPEF and hand-off SDC at the slow corner (scratch sessions,
not committed): for each bus, the latest arrival at an output pin from the
clock's source, and the latest arrival at an input pin that still meets
setup.

.. list-table:: Scheduler port paths, slow corner (ps, from the clock at the scheduler's pin)
   :header-rows: 1

   * - Ports
     - Release 1.4
     - Release 1.6
     - Release 1.7
   * - ``time_out``, latest arrival
     - 561.8
     - 645.1
     - 476.0
   * - ``slice_due_local``, latest arrival
     - 493.1
     - 538.2
     - 457.6
   * - ``slice_grant_local``, latest arrival
     - 479.3
     - 514.1
     - 440.0
   * - ``slice_grant_valid``, latest arrival
     - 424.2
     - 474.1
     - 412.5
   * - ``sched_in_credit``, latest arrival
     - 589.9
     - 572.8
     - 463.6
   * - ``sched_in_slot``, latest allowed arrival
     - 1,198.0
     - 1,204.0
     - 1,215.8
   * - ``sched_in_valid``, latest allowed arrival
     - 1,041.0
     - 1,069.7
     - 1,163.0
   * - ``window_in_local``, latest allowed arrival
     - 1,210.2
     - 1,222.8
     - 1,234.7
   * - ``window_in_valid``, latest allowed arrival
     - 1,131.5
     - 1,143.4
     - 1,162.0

In release 1.6 ``time_out`` left its register 83 ps later than in release
1.4: the clock tree had one level more (path depth 5 to 6 against 4 to 5,
mean arrival at the placement estimate 294.1 against 261.1 ps), and the slot
count register reached its output buffer through three INVx1 stages that
also fed the calendar's logic. The plan's port budgets leave these paths
hundreds of ps of slack before coupling, so no repair shortened them, and
each new layout left them where placement put them. The inputs' setup, in
turn, is bound mostly by hold: with the constraints' input delay of 0 for
hold, most input paths carry one to three hold buffers in front of their
registers (release 1.6: 1.1 to 2.8 on average on each bus's paths, none on
``sched_in_valid``'s), and the tree's depth moves both directions at once, a later tree
helping the inputs and hurting the outputs.

The mend
--------

``flow/port_aims.tcl`` lets a level's settings name ports whose stages the
placement and repair stages (global placement, electrical repair, the
repairs after the tree and after global routing) aim further than the
constraints. The constraints themselves, the hand-off SDC, the timing views,
the ECO on the routed database and sign-off keep the plan's budgets. The
scheduler's settings name its slice buses:

* outputs (``time_out``, ``slice_due_*``, ``slice_grant_*``,
  ``sched_in_credit``): 200 ps inside their share of the cycle, against a
  load of 15 fF; on ``time_out`` repair then gave the slot count register
  an LVT flop, an INVx3, a BUFx3 and a BUFx4f output buffer, 194 ps from its
  clock pin to the port;
* inputs: BUFx4 port buffers, 15 ps of hold credited during repair for the
  top's own wires and repeaters (the flat timing of R022 gives these buses
  at least 145.9 ps of hold at the fast corner without coupling), and the
  valid bits, which gate a lane's logic, 100 ps inside their share.

The trials that led there ran on scratch builds with release 1.4's slice
and top held, the scheduler laid out and ``make crosstalk`` after it, each
in about three minutes:

* Output aims alone gave every output bus a better figure than release 1.4,
  but the inputs from slices 0 and 1 stayed up to 22 ps worse.
* An input aim of 100 ps on every input made the slot, local and kind
  inputs worse still: their latest allowed arrival fell up to 68 ps short of
  release 1.4's.
* With the hold credit, the BUFx4 port buffers and a setup aim on the valid
  bits alone (the worst bit of the window bus from slice 1 is
  ``window_in_valid[1]``), every input bus came out ahead of release 1.4's.
* The tree's depth changed from one trial to the next as placement changed
  (4 to 5 or 5 to 6 levels), which moves the outputs' arrivals by about
  30 ps; 200 ps on the outputs, where 150 ps was tried first, keeps them
  ahead of release 1.4's with the deeper tree too. A cap of 25 sinks on the
  tree's leaf clusters gave an earlier tree on two earlier placements, but
  not on the placement of the final settings, and was not kept.
* Thread counts 4 and 8 gave the same layout byte for byte.
* Placement densities of 0.58 and 0.59, in place of 0.60, ended the
  scheduler's last global route without overflow (below), but left the
  window bus from slice 0 worse than release 1.4's with coupling (flat
  -62.3 and -69.0 against -60.6 ps), so 0.60 stays.

The scheduler of the clean run is the last trial's byte for byte (its DEF
compared equal), and its ``make crosstalk`` table is the same file.

Clean run
---------

From the clean checkout of 0ac1f0b with an empty ``build/`` on this machine,
``make signoff`` (49 min) built release 1.4 from its commit and compared its
hand-off files with ``runs/release_1_4`` (0 files differ; release 1.4's tree
found release 1.3's the same), checked the scheduler's pin places against
release 1.4's layout, laid out the scheduler, found its LEF and the top's
layout release 1.4's byte for byte, and ran the project's own checks, flat
timing, the clock report, the recorded sign-off of each level and the top's
other placement draws. Every step passed. ``make release`` (39 min) then
passed the release bars on the same build, and ``make crosstalk
HELD_LEVELS="ccu_slice grebe_ccu"`` ran after it, alone, and laid nothing
out again.

::

   SIGNOFF PASS ccu_slice: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS ccu_sched: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS grebe_ccu: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat timing: func slow setup WNS 34.6 ps, TNS 0.0 ps: met
   flat timing: func fast hold WNS 11.1 ps, TNS 0.0 ps: met
   flat timing: shift slow setup WNS 3132.7 ps, TNS 0.0 ps: met
   route_overflow: PASS: 4 of 4 routes without overflow, the first route and at least 2 of the other 3 needed
   layout_counts: ccu_sched: pass: outline at 50.8% utilization from the synthesized area, target 50% within 1 point
   release 1.7: the scheduler's abstract is release 1.4's, byte for byte
   release 1.7: the top's layout is release 1.4's, byte for byte
   SIGNOFF PASS ccu_slice: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ccu_sched: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS grebe_ccu: 31 passed; not applicable: antenna, rebuilt, faults
   crosstalk: FAIL: 20 findings in build/crosstalk/crosstalk.rpt

The hand-off lists of ``runs/release_1_7`` were written from that build.
Against release 1.6's lists, the slice's files are the same (its stream
differs only in its dates), every file of the scheduler differs, and the top
differs in its GDS and its three Liberty views.

.. list-table:: Release 1.6 (R021) against release 1.7 (R022)
   :header-rows: 1

   * - Figure
     - R021
     - R022
   * - Scheduler setup / hold (FF)
     - +23.4 / +17.2 ps
     - +44.9 / +9.5 ps (hold: ``sched_in_slot[12]`` into a queue register)
   * - Top setup / hold (FF)
     - +29.8 / +5.8 ps
     - +78.6 / +9.8 ps
   * - Flat functional setup, hold SS / FF
     - +35.1 (``time_out``), +39.2 / +8.0 ps
     - +34.6 (``credit_return[7]`` into the scheduler), +39.2 / +11.1 ps
   * - Flat setup through the slice buses, least
     - 35.1 ps (``time_out``)
     - 190.9 ps (``sched_out_*`` to ``sched_in_*``)
   * - Scheduler clock arrival at port registers, ``core_clk`` / ``ring_clk`` (SS), mean
     - 297.1 / 198.9 ps
     - 284.8 / 229.5 ps
   * - Scheduler placed cells (logic, buffers, clock tree, taps, spares)
     - 35,194
     - 35,270 (29,229, 3,886, 252, 1,403, 500)
   * - Placed cells with every partition instance, logic + buffers + clock tree
     - 119,781
     - 119,857 (97,070 + 21,527 + 1,260); 136,054 in all
   * - Power, scheduler / top (estimate)
     - 16.50 / 70.10 mW
     - 16.22 / 69.82 mW
   * - Static drop VDD / VSS, scheduler
     - 0.34 / 0.35%
     - 0.37 / 0.35%
   * - Worst total drop over the levels, VDD / VSS
     - 1.30 / 1.20%
     - 1.33 / 1.19%
   * - Scheduler's last global route, tracks over the adjusted capacity (final report)
     - 0
     - 1, on one M4 edge (free tracks remain there); detailed routing 0 violations
   * - Crosstalk findings (``make crosstalk``, outside sign-off)
     - 28
     - 20

Unchanged from R021: the slice (+52.8 / +13.6 ps, 12.74 mW, drop 0.27% /
0.18%), the top's drop (0.96% / 0.85%), synthesized cells (15,427, 29,299,
5,960), the scheduler's outline (50.8% of its synthesized area), the scan
chains (5,583, 5,587, 5,587, 5,587 and 609 flops), the benches' figures
(``test=workload`` 1,000 each, ``test=full_rate`` 1,000, ``test=latency``
15 and 5), coverage (scheduler 99.1% / 98.1%) and the mutant draws
(96.7% at every level; survivors slice 17, scheduler 30, top 5 and control
107, as in R021).

Open and not checked
--------------------

* ``make crosstalk`` still fails: 9 of the 24 buses and slices miss setup
  with coupling in the flat design, by up to 187.0 ps, 6 in the top from its
  database, by up to 97.6 ps. Inside the partitions the same timing finds
  setup misses (the whole flat design's worst with coupling is -199.8 ps)
  and hold misses (-57.8 ps at the fast corner), away from the buses.
* The scheduler's last global route leaves one track over the capacity that
  the flow keeps back (a quarter of each layer) on one M4 edge; the edge
  still has free tracks, and detailed routing ended with 0 violations, but
  the project's target of no overflow is missed at this level.
* Hold at the scheduler's input ports is now its worst hold (+9.5 ps at the
  fast corner against the constraints' input delay of 0), since the repair
  counts 15 ps of the top's wires and the ECO mends to 5 ps.
* The tree's depth depends on placement; the output aims cover one level
  more, not two.
* Not run: ``make release_1_2_handoff``, ``make signoff_1_1`` and ``make
  signoff_1_2``. The sign-off command's frozen table on the top was not tried
  again. Glitches on the buses are not analysed, as before.
