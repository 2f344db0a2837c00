R013: release 1.0 sign-off from a clean checkout
================================================

A clean clone of the repository, with an empty ``build/``, built every level
to GDS with its hand-off views (``make handoff``), ran the project's own
checks and the recorded whole sign-off of each level, one at a time on
8 cores, partitions first.

The first pass ran on commit c380a78. The slice gave SIGNOFF PASS. The
scheduler's run failed on one DRC marker, and the top's run was stopped::

  FAIL  drc          3 of 4 items passed, 1316 s
        fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
        along the direction perpendicular to the M1 length' at (17.04, 84.65)
        in ccu_sched; stock blocks have none

At that point the router had laid net ``_01184_`` through an M1 dogleg with
two M1 patches across the A2 pin of an ``AOI21x1`` (``_41675_``). The router's
own rules do not cover the deck's rule, so its checker was clean there. The ECO
stage can now route named nets again, and the scheduler's settings name this
net with the marker (commit ba9ba69). Routed again, it reaches all its pins by
vias from M2 and has no M1 wire or patch left.

The same clone then pulled ba9ba69 and rebuilt what changed. The slice's
hand-off files came out identical to those of c380a78 (every size and MD5 in
``build/ccu_slice/final/files.txt`` alike), so its recorded run of the first
pass stands for the final layouts. The scheduler and the top were signed off
again on ba9ba69, which is release 1.0. The figures went to
``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Verdict
     - Setup (SS) / hold (FF)
     - Power, drop (VDD / VSS)
     - Coverage, mutants
   * - ``ccu_slice``
     - c380a78 (layout identical to ba9ba69)
     - SIGNOFF PASS, 28 checks passed
     - +66.8 / +15.3 ps
     - 12.08 mW, 0.27% / 0.23%
     - 100% / 98.8%, 93.3% of 30 and 100% of 20
   * - ``ccu_sched``
     - ba9ba69
     - SIGNOFF PASS, 28 checks passed
     - +48.1 / +14.7 ps
     - 15.61 mW, 0.18% / 0.19%
     - 99.0% / 97.9%, 100% of 30 and 100% of 20
   * - ``grebe_ccu``
     - ba9ba69
     - SIGNOFF FAIL, 28 checks passed, drc failed
     - +98.7 / +18.4 ps
     - 65.31 mW with the partitions, 0.42% / 0.41%
     - 99.5% / 98.2%, 93.3% of 30 and 95% of 20

The top's power and drop were run by the sign-off command at the top for the
first time, each partition counted at the power of its own run. The worst
drop over the levels is 0.69% on VDD and 0.64% on VSS, the top's worst
and the worse partition's added, against the requirements' 3%. Every area goal
passed: 7,239.1, 11,261.0 and 57,606.7 um2.

The top failed on one marker of the deck::

  FAIL  drc          3 of 4 items passed, 1807 s
        fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
        along the direction perpendicular to the M1 length' at (343.95, 120.28)
        in grebe_ccu; stock blocks have none
        note: the deck ran on 118 of the die's 588 windows; --seed draws others

The point lies inside the scheduler, at its (34.64, 103.00), where net
``_15174_`` has the same M1 dogleg with two patches as the first marker. The
scheduler's own run drew 36 of its 120 windows and missed it. A second entry
in the scheduler's ECO list (commit fa77d04, in the clone only) routed that
net again, but the top, rebuilt on the scheduler's new views, resized two port
buffers in its ECO stage and left four nets open there (``ring_in_data[17]``
among them), so the extraction found four faults of the layout and kept no
parasitics.

The stage stopped on that, as it should, and there was no time left in the
session to find why those nets were not routed again. The change was left out
of the repository, and the marker stands in ``signoff/pending``.

Excerpt of the slice's run::

  PASS  bench        16 of 16 items passed, 847 s
  PASS  coverage     3 of 3 items passed, 1026 s
  PASS  drc          3 of 3 items passed, 1156 s
  PASS  mutants      2 of 2 items passed, 1254 s
  PASS  ir           2 of 2 items passed, 1263 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS ccu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpt of the scheduler's run::

  SIGNOFF PASS ccu_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpt of the top's run::

  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed, 1872 s
  SIGNOFF FAIL grebe_ccu (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks
------------------------

On the same layouts: scan shift through every chain at every level (the
top's five chains of 5,555, 5,559, 5,555, 5,559 and 609 flops), the
four-state reset simulation, the bus plan against the netlist and the routed
top, SLVT share 0% and utilization passed (``make signoff_scripts``). Flat
timing of the routed levels: functional setup +34.9 ps (SS), hold +50.4 ps (SS) and +18.2 ps (FF); shift setup +3,128.9 ps, hold as functional; every bus met with at least 33.9 ps. Clock report:
``core_clk`` mean 480.7 ps at the top's port registers, spread 16.9 ps; ``ring_clk`` 405.1 ps, spread 5.9 ps.

Global routing and the ECO stage
--------------------------------

The last global route ends without overflow in the slice and the scheduler,
and 13 tracks over the adjusted capacity at the top (R011). The ECO stage
added 5 cells and resized 2 in the slice, added one cell and routed net
``_01184_`` again in the scheduler, and added 20 cells at the top.

Not run
-------

* ``make release`` (every level under the release bars) was not run, since
  the top's recorded run failed.
* CI passed on commit 916de1a, which has the flow of ba9ba69; the commits
  after it change only documents, run records, ``runs/signoff.csv`` and
  ``signoff/pending``.
* Run time: the clean build of every level took about 17 minutes, the own
  checks about 8, and the three recorded runs 21, 23 and 32 minutes.


Pictures
--------

``runs/img/grebe_ccu_routed.png`` and ``runs/img/ccu_slice_routed.png`` show
the layouts of this run. ``runs/img/ccu_sched_routed.png`` comes from the same
flow on commit f833194, which differs from release 1.0 only in the ECO
stage's second route of net ``_01184_``.
