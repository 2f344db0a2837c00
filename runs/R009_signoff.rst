R009: recorded sign-off of every level
======================================

Each level ran through one whole sign-off with ``--record`` on the layouts of
R008 and the top's new scan order, one run at a time on 8 cores, partitions
first. The figures went to ``runs/signoff.csv``.

Two fixes came from the top's first whole runs, before this round:

* Equivalence compared the partitions' inputs with the synthesized netlist
  and found ``u_slice0/scan_in`` rewired, because the scan stitch had put the
  top's own flops ahead of the partitions. Each chain now runs from its
  ``scan_in`` pin through the partitions as the RTL connects them, then
  through the top's own flops to ``scan_out``. The net between the scheduler
  and the first top flop lost its port and was renamed, which the netlist
  writer asked for.
* The shift-mode entry for the reset crossings matched nothing, since test
  mode bypasses the synchronizers, and was removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Verdict
     - Setup (SS) / hold (FF)
     - Power, drop (VDD)
     - Coverage, mutants
   * - ``ccu_slice``
     - 5a82954
     - SIGNOFF PASS, 27 checks passed
     - +59.1 ps / +14.2 ps
     - 12.26 mW, 0.65%
     - 100% / 98.8%, 93.3% of 30 and 100% of 20
   * - ``ccu_sched``
     - dfcdede
     - SIGNOFF PASS, 27 checks passed
     - +36.3 ps / +14.3 ps
     - 15.37 mW, 0.70%
     - 99.0% / 97.9%, 100% of 30 and 100% of 20
   * - ``grebe_ccu``
     - dfcdede
     - SIGNOFF OPEN, 27 checks passed, power and drop open (tool)
     - +121.9 ps / +15.2 ps against the partitions' views
     - see below
     - 99.5% / 98.2%, 93.3% of 30 and 95% of 20

Excerpt of the slice's run ::

  PASS  crossings    5 of 5 items passed, 120 s
  PASS  slack        36 of 36 items passed, 142 s
  PASS  lvs          7 of 7 items passed, 158 s
  PASS  equiv        6 of 6 items passed, 183 s
  PASS  clocks       16 of 16 items passed, 762 s
  PASS  coverage     3 of 3 items passed, 937 s
  PASS  gatesim      24 of 24 items passed, 1005 s
  PASS  drc          3 of 3 items passed, 1052 s
  PASS  mutants      2 of 2 items passed, 1085 s
  PASS  power        4 of 4 items passed, 1092 s
  PASS  ir           2 of 2 items passed, 1139 s
  SIGNOFF PASS ccu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Excerpt of the scheduler's run ::

  PASS  crossings    4 of 4 items passed, 165 s
  PASS  equiv        6 of 6 items passed, 257 s
  PASS  lvs          7 of 7 items passed, 343 s
  PASS  coverage     3 of 3 items passed, 396 s
  PASS  slack        36 of 36 items passed, 409 s
  PASS  clocks       16 of 16 items passed, 1151 s
  PASS  gatesim      24 of 24 items passed, 1230 s
  PASS  drc          3 of 3 items passed, 1248 s
  PASS  power        4 of 4 items passed, 1300 s
  PASS  mutants      2 of 2 items passed, 1337 s
  PASS  ir           2 of 2 items passed, 1386 s
  SIGNOFF PASS ccu_sched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record


Excerpt of the top's run ::

  PASS  equiv        6 of 6 items passed, 98 s
  PASS  electrical   13 of 13 items passed, 130 s
  PASS  slack        36 of 36 items passed, 131 s
  PASS  crossings    5 of 5 items passed, 299 s
  PASS  clocks       16 of 16 items passed, 455 s
  PASS  gatesim      24 of 24 items passed, 580 s
  PASS  coverage     3 of 3 items passed, 615 s
  OPEN  ir           0 of 1 items passed, 658 s
  OPEN  power        0 of 1 items passed, 658 s
  PASS  lvs          7 of 7 items passed, 802 s
  PASS  drc          3 of 3 items passed, 1851 s
  PASS  mutants      2 of 2 items passed, 1913 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF OPEN grebe_ccu (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record


Top power and drop
------------------

The top's power and drop checks stop before they measure anything: the
locked limits give each SRAM 2 mW, and the check wants that macro placed at
the level it judges, while all twenty SRAMs sit inside the partitions. Both
stand in ``signoff/pending`` with a reason that starts with ``tool:``.

``make top_drop`` (commit 86ff50f) stands in. It reads the top's final layout at the typical
corner, draws each partition instance at the workload power of its own
sign-off run (slice 12.26 mW each, scheduler 15.37 mW), switches the top's
own cells at a flat activity of 0.2, and feeds the grid over its top straps.
The figures, with 73.6 mW in all: ::

  drop: pass: VDD 0.69% (at most 2.0%)     worst 4.80 mV
  drop: pass: VSS 0.60% (at most 2.0%)     worst 4.23 mV

Each partition's own drop (slice 0.65%, scheduler 0.70% on VDD) adds to
these, so the worst path from the top's straps to a cell stays within 1.4%
against the 3% of the requirements.

The activity of the top's own cells is not the workload's, so this figure is
an estimate.

Flat timing and clocks
----------------------

``make flat_timing_routed`` read every level's final netlist and extracted
parasitics, the partitions' at each instance, on the layouts of 5a82954. ::

  flat timing: func slow hold WNS 36.5 ps, TNS 0.0 ps: met
  flat timing: func slow setup WNS 43.1 ps, TNS 0.0 ps: met
  flat timing: func fast hold WNS 15.3 ps, TNS 0.0 ps: met
  flat timing: shift slow hold WNS 36.5 ps, TNS 0.0 ps: met
  flat timing: shift slow setup WNS 3177.5 ps, TNS 0.0 ps: met
  flat timing: shift fast hold WNS 15.3 ps, TNS 0.0 ps: met

Clock arrivals at the registers on port and partition paths, SS, in ps
(``build/flat/routed_func_slow.rpt``)::

  clock     group      registers  late min  late mean  late max  skew
  core_clk  top              457     490.4      509.8     525.2  34.8
  core_clk  u_sched         4995     480.2      499.7     508.5  28.3
  core_clk  u_slice0         401     484.4      496.9     503.3  18.9
  core_clk  u_slice3         401     477.5      490.1     496.4  18.9
  ring_clk  top               97     350.3      355.7     361.0  10.7
  ring_clk  u_sched          100     345.9      349.2     353.1   7.2

Each level alone (``make clock_report``, SS): slice core_clk 231.0 to
249.8 ps (18.9 ps spread), scheduler 260.0 to 288.3 ps (28.3 ps), the top's
own registers 490.4 to 523.9 ps (33.6 ps).

Own checks
----------

``make signoff_scripts`` on the final layouts (commit c6e079a) passed: the
scan shift simulation through every chain of every level (up to 879 flops a
chain in the slice, 1,318 in the scheduler and 5,559 through the top), the
four-state reset simulation, the bus plan against the netlists and the
routed top, and the SLVT share (0% at every level) and utilization. ::

  scan_shift: grebe_ccu: PASS: 5 chains of up to 5559 flops shift
  layout_counts: ccu_slice: pass: outline at 52.9% utilization from the synthesized area, target 53% within 1 point
  layout_counts: ccu_sched: pass: outline at 50.0% utilization from the synthesized area, target 50% within 1 point
  layout_counts: grebe_ccu: pass: SLVT 0 of 126587 cells (0.0%) with every partition instance, limit 28%
  signoff_scripts: PASS

Not checked
-----------

The DRC deck ran on a sample of windows: 36 of 84 for the slice, 36 of 120
for the scheduler and 118 of 588 for the top. Further draws with
``--only drc`` passed as well: ``--seed 2`` on each partition (36 windows
each) and on the top (118 windows), and ``--seed 3`` on the slice. Windows
that no draw picked were not checked. Overflow against the global router's adjusted capacity remains
after the repair re-route at every level (slice 16 tracks, scheduler 24, top
132); every such edge has free tracks and detailed routing is clean.
