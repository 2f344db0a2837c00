R018: release 1.3 without global-route overflow at the top
==========================================================

Release 1.3's first build (commit 9e148e7, run R017) signed off every level,
but the top's last global route ended over capacity at the flow's own
placement draw (5 tracks) and at two of three other draws (2 and 2), so the
robustness check that release 1.3 asked for (the flow's draw and two others
without overflow) failed. Commit 875a14a changes two settings of the top
and nothing else: its clock trees route on M4 and M5 instead of M4 to M7,
and its repair keeps a hold margin of 10 ps instead of 20. Every level was
then built and signed off again from a clean checkout of 875a14a with an
empty ``build/`` (``make signoff``, then ``make release``), and that commit is
release 1.3.

No RTL, testbench, specification, partition setting or locked limit changed
between R017 and R018. The partitions' layouts are rebuilt from the same
sources and settings.

Where the top overflowed
------------------------

``scripts/route_overflow.py`` reads the last congestion table of each draw
(``make route_draws`` builds draws 2, 3 and 4 with the placer seeded). The
router's congestion report of R017 gives each edge over capacity with the
nets through it:

.. list-table:: Edges over capacity after the top's last global route, R017
   :header-rows: 1

   * - Draw
     - Tracks over
     - Edges (layer, gcell at x, y in um, tracks over)
   * - 1, the flow's own
     - 5
     - M6 at (131.67, 17.10), 3; M6 at (327.18, 17.10) and (327.75, 17.10), 1 each
   * - 2
     - 0
     -
   * - 3
     - 2
     - M4 at (327.18, 17.10), 1; M7 at (259.92, 15.96), 1
   * - 4
     - 2
     - M4 at (173.85, 9.12), 1; M6 at (131.67, 17.10), 1

Two kinds of edge overflow:

* The gcell row at y = 17.10 to 17.67 um straddles the south edges of the
  partitions (y = 17.28 um) and has 11 M6 tracks against 19 to 24 in the
  spine. At x = 131.7 um slice 1 has ``core_rst_n``, ``slice_id[0:1]`` and
  ``core_clk`` within 1.8 um, and at x = 327.3 um the scheduler has
  ``core_clk``, ``core_rst_n``, ``scan_en`` and ``test_mode``. Every such edge
  carries a leaf net of the top's ``core_clk`` tree on its way to the
  partition's clock pin, beside bus nets held on M6. Those leaf nets, one
  to each partition's ``core_clk`` pin, carry the tree builder's
  non-default rule of double width and spacing (read from the database), so
  each takes more than one track there.
* Edges inside the spine (y under 17.28 um) carry 7 to 19 nets of the top's
  own cells. The repair puts a hold buffer on nearly every scan link of the
  top's stream queues, which stand in the spine under their slices: at the
  flow's draw 2,630 hold buffers, 2,439 of them in the spine, and 84 of the
  280 cells in the patch x = 147 to 158 um, y = 3 to 10 um, where two
  draws of the trials below overflowed. Two such links read at the clock
  tree stage had 12.2 and 14.4 ps of fast hold slack before repair (10 ps of
  uncertainty counted), so the margin of 20 ps asked for one buffer on
  each.

The fix and the draws
---------------------

The two causes were taken one at a time and together, in a working build of
the same tree with only these settings changed, each through the last
global route at the flow's draw and draws 2, 3 and 4:

.. list-table:: Tracks over capacity after the top's last global route
   :header-rows: 1

   * - Draw
     - R017 (clock M4 to M7, hold margin 20 ps)
     - Clock on M4 and M5 alone
     - Hold margin 10 ps alone
     - Both (commit 875a14a, R018)
   * - 1, the flow's own
     - 5
     - 1 (M2 in the spine at (152.19, 6.27))
     - 1 (M4 at slice 1's clock pin, (131.67, 17.10))
     - 0
   * - 2
     - 0
     - 0
     - 0
     - 0
   * - 3
     - 2
     - 0
     - 0
     - 0
   * - 4
     - 2
     - 1 (M2 in the spine at (152.19, 8.55))
     - 4 (M6 at (131.67, 17.10), 3; M6 in the spine, 1)
     - 0

.. list-table:: The flow's draw at its last global route
   :header-rows: 1

   * - Figure
     - R017
     - Clock on M4 and M5 alone
     - Hold margin 10 ps alone
     - Both (R018)
   * - Hold buffers at the top
     - 2,630
     - 3,352
     - 1,921
     - 2,306
   * - Cells in the spine, of them hold buffers
     - 10,808, 2,439
     - 11,406, 3,050
     - 10,099, 1,793
     - 10,451, 2,095
   * - Cells at x = 147 to 158, y = 3 to 10 um, of them hold buffers
     - 280, 84
     - 308, 93
     - 256, 60
     - 268, 53
   * - Setup, hold SS, hold FF by the flow's timing (ps)
     - +96.3, +57.5, +18.9
     - +70.7, +52.0, +13.3
     - +109.0, +38.5, +10.7
     - +70.4, +39.4, +9.6
   * - The top's own cell area (um2)
     - 2,066.7
     - 2,130.2
     - 1,997.8
     - 2,052.3

With the clock on M4 and M5, no edge of the pin row is over capacity at any
draw, but with the tree on other layers the repair put in 722 more hold
buffers, and the spine's M2 then overflowed at two draws. With the margin
alone, the spine sheds hold buffers, but the clock's wires still meet the buses at slice 1's
pins. Together, no draw overflows. With the clock on M4 and M5 the flow's
draw has about 26 ps less setup slack at this stage (+70.4 against +96.3);
the path behind that was not traced, and sign-off keeps +74.7 ps (below).

The margin of 10 ps keeps the flow's own hold at +9.6 ps at global route and
+9.3 ps in the final layout, and the ECO stage's 5 ps stays in place for the
difference from sign-off's extraction. Sign-off gave the top +9.8 ps of
hold (below), flat timing +8.1 ps.

These rows are four draws of one flow, a robustness check and not a proof:
another draw may still end over capacity.

Sign-off of release 1.3
-----------------------

``make signoff`` took 91 minutes on the clean checkout: every level to GDS,
the project's own checks, flat timing, the clock report, the three recorded
sign-offs and the top's other draws. The sign-off command (version 1.6d)
gave::

  SIGNOFF PASS ccu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ccu_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS grebe_ccu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks passed (``signoff_scripts: PASS``): scan shift
through every chain of each level (5 chains of up to 879, 1,318 and 5,559
flops, as in R017), the four-state reset simulation, the bus plan, SLVT
share, utilization, placed cells by kind and the spare plan. Flat timing met
in both modes, and ``make route_draws`` passed, so ``make signoff`` ended
with exit code 0::

  route_overflow: PASS: 4 of 4 routes without overflow, the first route and at least 2 of the other 3 needed

The clean build's top reproduced the working build's figures above to the
last digit (+70.4, +39.4 and +9.6 ps at the last global route, 2,052.3 um2).

.. list-table:: Release 1.3 as R018 against R017 (first build) and R015 (release 1.2)
   :header-rows: 1

   * - Figure
     - Slice
     - Scheduler
     - Top
   * - Setup slack, SS (ps): R015, R017, R018
     - +67.4, +52.8, +52.8
     - +38.8, +41.4, +41.4
     - +84.7, +121.8, +74.7
   * - Hold slack, FF (ps)
     - +16.4, +16.4, +16.4
     - +17.4, +16.7, +16.7
     - +17.7, +17.9, +9.8
   * - Cell area (um2)
     - 2,806.4, 2,878.2, 2,878.2
     - 4,719.8, 4,762.2, 4,762.2
     - 2,139.6, 2,068.5, 2,057.4 of its own
   * - Wire (um)
     - 102,767, 104,112, 104,112
     - 242,304, 238,631, 238,631
     - 143,922, 156,913, 156,993 of its own
   * - Power under the workload (mW, estimate)
     - 12.08, 12.20, 12.20
     - 15.62, 15.63, 15.63
     - 65.27, 66.20, 66.26 with the partitions
   * - Static drop, VDD / VSS
     - 0.27% / 0.23%, 0.27% / 0.18%, 0.27% / 0.18%
     - 0.18% / 0.19%, 0.22% / 0.20%, 0.22% / 0.20%
     - 0.59% / 0.62%, 0.64% / 0.78%, 0.81% / 0.73%
   * - Mutants caught, all / control
     - 93.3% / 95%, 93.3% / 100%, 96.7% / 100%
     - 100% / 100% each time
     - 93.3% / 95%, 93.3% / 95%, 96.7% / 95%
   * - Router violations and DRC markers
     - 0 and 0
     - 0 and 0
     - 0 and 0

The partitions are built from the same sources and settings as in R017, and
their figures are R017's. Their sign-off differs only in the mutant draw,
where ``test=bursts`` (commit ffad63f, not in R017's sign-off) now catches
survivor 7 of the slice and survivor 26 of the top. Survivors left: 17 at the
slice; 4 and control mutant 106 at the top; none at the scheduler (one
proved equivalent).

The top lost 47.1 ps of setup slack against R017 and keeps +74.7 ps, and its
hold slack at the fast corner fell from +17.9 to +9.8 ps with the smaller
margin. Its drop on VDD rose to 0.81% at a leaf buffer of ``core_clk`` in the
spine (limit 2%), so the worst total over the levels is 1.09% on VDD and
0.93% on VSS (limit 3%). Its clock arrivals at the port registers (SS, mean
and spread) rose to 527.4 and 30.3 ps for ``core_clk`` and 526.9 and 14.7 ps
for ``ring_clk`` (R017: 481.6 and 18.6, 420.9 and 3.9): the trees are longer
on M4 and M5. The integration notes give the new arrivals, and the
partitions' port budgets count from them.

Flat timing of the assembled design: functional setup +34.3 ps (SS), hold
+39.2 ps (SS) and +8.1 ps (FF), shift setup +3,135.4 ps (R017: +34.3, +45.6,
+18.1 and +3,134.1). Every bus meets setup and hold with at least 34 ps, and
the buses between the scheduler and the slices meet setup with at least
132 ps (R017: 163 ps); their longest bits are 365 to 437 um, 260 to 334 um of
it on M6, 90 to 143 um on M7 and under 3 um below (grebe-ccu bus plan, "As
routed").

Placed with every partition instance, the design holds 119,450 cells of
logic (96,857), repair buffers (21,342) and clock tree (1,251), and 135,647
with taps and ties (13,377) and spares (2,820). The top's spares keep their
plan: 48 clusters, 960 cells, 126.7 um2, 5.2% of its placed cells, no point
farther than 29.5 um from a cluster (plan 30 um).

Release bars
------------

``make release`` then ran the sign-off command under the release bars at
each level, which also compares each figure with the record (82 minutes,
partly beside the old releases' hand-off build below)::

  SIGNOFF PASS ccu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ccu_sched: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS grebe_ccu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off files
--------------

Against R017's lists, R018's hand-off files of both partitions are the same,
their GDS streams but for the recorded dates, as the same sources and
settings should give; of the top, all but the LEF differ (GDS, netlist,
Liberty, SPEF and constraints), as its layout is new. ``runs/release_1_3/``
now holds R018's lists (``scripts/release_files.py write``), and ``make
release_1_3_files`` compares a rebuild with them.

Releases 1.1 and 1.2 still build from commit c4c1a25. ``make
release_1_2_handoff`` ran in a clean clone of commit 875a14a in 12 minutes on
8 threads, and every hand-off file of both releases matched its list: 33 of
release 1.1 and 33 of release 1.2, the GDS streams but for their recorded
dates::

  release_files: PASS: 0 files differ     (release 1.1, three levels)
  release_files: PASS: 0 files differ     (release 1.2, the slice)
  release_files: PASS: 0 files differ     (release 1.2, the scheduler and the top)

It ran again in a clean clone of commit 0e720bf, which adds this record's
first text and the README, in 11 minutes, with the same three lines. The
commits after 0e720bf change only this record and the README.

``.ci/run`` passed on a clean clone of 0e720bf with an empty ``HOME``: 17
passed, 0 failed, in 839 s.

The sign-off command's frozen table
-----------------------------------

Release 1.2's top carries the only ``tool:`` item: the sign-off command
refuses a frozen table whose start is the final layout. Tried again with
version 1.6d on the top's final layout of the working build, whose DEF is
byte for byte the one of R018's clean build, through ``--only frozen``
with a configuration of the top and a ``[frozen]`` table that keeps
``placement`` and ``base_layers``: with the start the final DEF itself, and
with the start a byte copy of it at another path, the command stopped both
times on "frozen.start is the final layout itself". The item stands as it
was.

What failed or went unchecked
-----------------------------

* The overflow fix rests on four placement draws of one flow; another draw
  may still end over capacity.
* The top's hold margin is now 10 ps, and its hold at sign-off +9.8 ps (flat
  timing +8.1 ps), half of R017's.
* The top lost 47.1 ps of setup slack with its clock on M4 and M5 (+74.7 ps
  left); the paths behind the loss were not traced. Its clock arrivals at
  the port registers rose by 46 ps (``core_clk``) and 106 ps (``ring_clk``).
* The two single changes were tried in a working build of the same tree,
  not from a clean checkout; only the commit with both changes was built
  clean.
* Coupling on the top's wires over the partitions was not analysed, as in
  R017.
* The sign-off of releases 1.1 and 1.2 (``make signoff_1_1``, ``make
  signoff_1_2``) was not run; their hand-off files were rebuilt and
  compared.
* No metal-only change was made on release 1.3.
