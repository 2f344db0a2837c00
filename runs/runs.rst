Runs
====

Each row is one run of the flow on a committed tree. Timing is setup at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV, 30 ps uncertainty and a 10%
derate on the SRAMs, whose only view is typical, so every figure that
involves an SRAM path is an estimate. Before the clock tree, clocks are ideal
and wires are estimated from placement. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - R001
     - 42b6dee
     - ccu_sched
     - synthesis at 256 destinations a slice
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 34,982 cells
   * - R002
     - fb381cb
     - ccu_slice
     - detailed placement
     - +36.7
     - 0
     - not judged
     - not routed
     - not routed
     - 3,805
   * - R002
     - fb381cb
     - ccu_sched
     - detailed placement
     - +16.9
     - 0
     - not judged
     - not routed
     - not routed
     - 5,673
   * - R002
     - fb381cb
     - grebe_ccu
     - detailed placement (partitions as placed views)
     - +155.2
     - 0
     - not judged
     - not routed
     - not routed
     - 42,097 with partitions
   * - R003
     - fb381cb
     - flat, all levels
     - detailed placement, timed flat
     - +16.9
     - 0
     - +8.2 (SS)
     - not routed
     - not routed
     - n/a
   * - R004
     - 4b94360
     - ccu_slice
     - whole sign-off of the routed slice
     - +64.5
     - 0
     - +14.3 (FF)
     - 0
     - 1 (V0.M1.AUX.3)
     - 2,870
   * - R005
     - efa44aa
     - ccu_sched
     - routed, sign-off timing checks only
     - +40.1
     - 0
     - +15.9 (FF)
     - 0
     - not run
     - 4,695
   * - R005
     - efa44aa
     - grebe_ccu
     - routed, sign-off timing checks only
     - +58.7
     - 0
     - +18.7 (FF)
     - 0
     - not run
     - 2,110 of its own

   * - R006
     - a78ed97
     - ccu_slice
     - whole sign-off of the routed slice, second run
     - +64.5
     - 0
     - +14.3 (FF)
     - 0
     - 1 (V0.M1.AUX.3)
     - 2,870

   * - R007
     - 5ade248
     - ccu_sched
     - whole sign-off, interrupted before its last checks
     - +40.1 (R005)
     - 0
     - +15.9 (FF, R005)
     - 0
     - not finished
     - 4,695

   * - R008
     - 1afc83d
     - ccu_slice
     - rebuilt, whole sign-off (one stale pending row, no record)
     - +59.1
     - 0
     - +14.2 (FF)
     - 16 tracks (adjusted capacity)
     - 0
     - 2,855

   * - R008
     - 5d76336
     - ccu_sched
     - mirrored SRAM column, whole sign-off (no record row yet)
     - +36.3
     - 0
     - +14.3 (FF)
     - 24 tracks (adjusted capacity)
     - 0
     - 4,717

   * - R009
     - 5a82954
     - ccu_slice
     - whole sign-off with the record, SIGNOFF PASS
     - +59.1
     - 0
     - +14.2 (FF)
     - 16 tracks (adjusted capacity)
     - 0
     - 2,855

   * - R009
     - dfcdede
     - ccu_sched
     - whole sign-off with the record, SIGNOFF PASS
     - +36.3
     - 0
     - +14.3 (FF)
     - 24 tracks (adjusted capacity)
     - 0
     - 4,717

   * - R009
     - dfcdede
     - grebe_ccu
     - whole sign-off with the record, SIGNOFF OPEN (power and drop, tool)
     - +121.9
     - 0
     - +15.2 (FF)
     - 132 tracks (adjusted capacity)
     - 0
     - 2,262 of its own

   * - R009
     - 5a82954
     - flat, all levels
     - routed, timed flat with extracted parasitics, both modes
     - +43.1
     - 0
     - +36.5 (SS), +15.3 (FF)
     - n/a
     - n/a
     - n/a

   * - R010
     - RTL of 42b6dee, bench as committed with this record
     - all three
     - bench at every level, 12 of 12 runs pass, the five survivors still pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - R011
     - 338c0c4
     - ccu_slice
     - routed with the SRAM columns at the core's edges, whole sign-off SIGNOFF PASS
     - +46.1
     - 0
     - +19.4 (FF)
     - 0 tracks
     - 0
     - 2,834

   * - R011
     - 338c0c4
     - ccu_sched
     - routed with the SRAM columns at the core's edges, whole sign-off SIGNOFF FAIL on the area goal (11,311 um2)
     - +49.8
     - 0
     - +19.8 (FF)
     - 0 tracks
     - 0
     - 4,718

   * - R011
     - f212ebd
     - grebe_ccu
     - routed with M6 free over the partitions, not signed off
     - +74.2 (flow)
     - 0
     - +22.7 (FF, flow)
     - 4 tracks (adjusted capacity)
     - 0
     - 2,297 of its own

   * - R012
     - 338c0c4
     - all three
     - ECO stage on the routed database: hold buffers to the 20 ps margin, no router violation left
     - +32.4, +45.9, +99.1 (flow)
     - 0
     - +20.0, +20.6, +21.9 (FF, flow)
     - n/a
     - 0
     - 2,834, 4,718, 2,242

   * - R013
     - c380a78 (identical layout in ba9ba69)
     - ccu_slice
     - release 1.0, recorded whole sign-off from a clean checkout, SIGNOFF PASS
     - +66.8
     - 0
     - +15.3 (FF)
     - 0 tracks
     - 0
     - 2,807

   * - R013
     - ba9ba69
     - ccu_sched
     - release 1.0, recorded whole sign-off, SIGNOFF PASS
     - +48.1
     - 0
     - +14.7 (FF)
     - 0 tracks
     - 0
     - 4,716

   * - R013
     - ba9ba69
     - grebe_ccu
     - release 1.0, recorded whole sign-off, SIGNOFF FAIL on one DRC marker inside the scheduler
     - +98.7
     - 0
     - +18.4 (FF)
     - 13 tracks (adjusted capacity)
     - 1 (V0.M1.AUX.3)
     - 2,159 of its own

   * - R014
     - a3d52d0
     - ccu_slice
     - release 1.1, recorded whole sign-off from a clean checkout, SIGNOFF PASS
     - +67.4
     - 0
     - +16.4 (FF)
     - 0 tracks
     - 0
     - 2,806

   * - R014
     - a3d52d0
     - ccu_sched
     - release 1.1, recorded whole sign-off, SIGNOFF PASS
     - +44.9
     - 0
     - +17.6 (FF)
     - 0 tracks
     - 0
     - 4,716

   * - R014
     - c6cf60b (layout of a3d52d0)
     - grebe_ccu
     - release 1.1, recorded whole sign-off, SIGNOFF PASS
     - +84.7
     - 0
     - +17.7 (FF)
     - 0 tracks
     - 0
     - 2,140 of its own

   * - R016
     - RTL of release 1.1, bench as committed with this record
     - all three
     - bench, coverage and mutants at every level, 12 of 12 runs pass; scheduler faults check passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - R015
     - b47ba23
     - ccu_slice, ccu_sched (release 1.2)
     - first clean run of release 1.2: ``make signoff`` through the ECO and the own checks; the slice's and the changed scheduler's sign-off failed gatesim (``test=one_slice``, a bench allowance); stopped before the top
     - +67.4 / +38.8
     - 0
     - +16.4 / +17.4 (FF)
     - n/a
     - 0
     - n/a

   * - R015
     - c4c1a25
     - ccu_slice
     - release 1.2 (release 1.1's slice, patched testbench), recorded whole sign-off from a clean checkout, SIGNOFF PASS
     - +67.4
     - 0
     - +16.4 (FF)
     - release 1.1's route
     - 0
     - 2,806

   * - R015
     - c4c1a25
     - ccu_sched
     - release 1.2, functional ECO on release 1.1's routed database (92 cells added, 53 removed, 344 nets routed again), recorded whole sign-off, SIGNOFF PASS with frozen check and goals
     - +38.8
     - 0
     - +17.4 (FF)
     - incremental route only
     - 0
     - 4,720

   * - R015
     - c4c1a25
     - grebe_ccu
     - release 1.2 (release 1.1's top on the changed scheduler's views), recorded whole sign-off, SIGNOFF PASS
     - +84.7
     - 0
     - +17.7 (FF)
     - release 1.1's route
     - 0
     - 2,140 of its own

   * - R017
     - 9e148e7
     - ccu_slice
     - release 1.3 (new layout with spares), recorded whole sign-off, SIGNOFF PASS
     - +52.8
     - 0
     - +16.4 (FF)
     - 0
     - 0
     - 2,878
   * - R017
     - 9e148e7
     - ccu_sched
     - release 1.3 (new layout with spares), recorded whole sign-off, SIGNOFF PASS
     - +41.4
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 4,762
   * - R017
     - 9e148e7
     - grebe_ccu
     - release 1.3 (new layout with spares, buses on M6 and M7), recorded whole sign-off, SIGNOFF PASS
     - +121.8
     - 0
     - +17.9 (FF)
     - 5 tracks (draws 2 to 4: 0, 2, 2)
     - 0
     - 2,069 of its own
   * - R018
     - 875a14a
     - ccu_slice
     - release 1.3 rebuilt (settings of the top only changed), recorded whole sign-off, SIGNOFF PASS
     - +52.8
     - 0
     - +16.4 (FF)
     - 0
     - 0
     - 2,878
   * - R018
     - 875a14a
     - ccu_sched
     - release 1.3 rebuilt, recorded whole sign-off, SIGNOFF PASS
     - +41.4
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 4,762
   * - R018
     - 875a14a
     - grebe_ccu
     - release 1.3 (clock on M4 and M5, hold margin 10 ps), recorded whole sign-off, SIGNOFF PASS
     - +74.7
     - 0
     - +9.8 (FF)
     - 0 (draws 2 to 4: 0, 0, 0)
     - 0
     - 2,057 of its own
   * - R019
     - 065d645
     - ccu_slice
     - release 1.4: release 1.3's slice with ``STATUS`` bit 1 on eleven spares, 23 nets routed anew on M2 to M4, recorded whole sign-off, SIGNOFF PASS
     - +52.8
     - 0
     - +13.6 (FF)
     - not routed globally (release 1.3's)
     - 0
     - 2,878
   * - R019
     - 065d645
     - ccu_sched
     - release 1.4 (release 1.3's scheduler), recorded whole sign-off, SIGNOFF PASS
     - +41.4
     - 0
     - +16.7 (FF)
     - 0 (release 1.3's)
     - 0
     - 4,762
   * - R019
     - 065d645
     - grebe_ccu
     - release 1.4 (release 1.3's top with the changed slice), recorded whole sign-off, SIGNOFF PASS
     - +74.7
     - 0
     - +9.8 (FF)
     - 0 (release 1.3's; draws 2 to 4 also 0)
     - 0
     - 2,057 of its own
   * - R020
     - 70282f4
     - ccu_sched
     - release 1.5 first clean run: scheduler laid out anew with release 1.4's pins; ``make signoff`` stopped at the layout counts (outline at 51.1% of the synthesized area, target 50% within a point)
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
   * - R020
     - 2bbd601
     - grebe_ccu
     - release 1.5 second clean run: flat timing missed setup at ``credit_return[7]``, ``make signoff`` stopped there
     - -25.4 (flat)
     - -25.4
     - +8.3 (flat, FF)
     - 0
     - not run
     - n/a
   * - R020
     - 275d3ec
     - ccu_slice
     - release 1.5 (release 1.4's slice), recorded whole sign-off, SIGNOFF PASS; release bars 31 passed
     - +52.8
     - 0
     - +13.6 (FF)
     - not routed globally (release 1.3's)
     - 0
     - 2,878
   * - R020
     - 275d3ec
     - ccu_sched
     - release 1.5: laid out anew with release 1.4's pins, recorded whole sign-off, SIGNOFF PASS; release bars 31 passed
     - +30.9
     - 0
     - +15.9 (FF)
     - 0
     - 0
     - 4,867
   * - R020
     - 275d3ec
     - grebe_ccu
     - release 1.5 (release 1.3's top with the new scheduler), recorded whole sign-off, SIGNOFF PASS; release bars 31 passed
     - +45.2
     - 0
     - +9.8 (FF)
     - 0 (release 1.3's; draws 2 to 4 also 0)
     - 0
     - 2,057 of its own
   * - R021
     - 83d9089
     - ccu_sched
     - release 1.6 first clean run: stopped by hand during the slice's sign-off, after the sign-off command's mutant run on a scratch build of the same RTL found the lane numbers of the nearest-slot choice read as signed
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - R021
     - 843e1b0
     - ccu_sched
     - release 1.6 second clean run: ``make signoff`` stopped at the layout counts (outline at 51.1% of the synthesized area, target 50% within a point)
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
   * - R021
     - 9750c56
     - ccu_slice
     - release 1.6 (release 1.4's slice), recorded whole sign-off, SIGNOFF PASS; release bars 31 passed
     - +52.8
     - 0
     - +13.6 (FF)
     - not routed globally (release 1.3's)
     - 0
     - 2,878
   * - R021
     - 9750c56
     - ccu_sched
     - release 1.6: laid out anew with release 1.4's pins, recorded whole sign-off, SIGNOFF PASS; release bars 31 passed
     - +23.4
     - 0
     - +17.2 (FF)
     - 0
     - 0
     - 4,843
   * - R021
     - 9750c56
     - grebe_ccu
     - release 1.6 (release 1.3's top with the new scheduler), recorded whole sign-off, SIGNOFF PASS; release bars 31 passed in a second run (``make crosstalk`` beside the first had laid the slice out again)
     - +29.8
     - 0
     - +5.8 (FF)
     - 0 (release 1.3's; draws 2 to 4 also 0)
     - 0
     - 2,057 of its own
   * - R022
     - 0ac1f0b
     - ccu_slice
     - release 1.7 (release 1.4's slice), recorded whole sign-off, SIGNOFF PASS; release bars 31 passed
     - +52.8
     - 0
     - +13.6 (FF)
     - not routed globally (release 1.3's)
     - 0
     - 2,878
   * - R022
     - 0ac1f0b
     - ccu_sched
     - release 1.7: laid out anew with release 1.4's pins and the port aims on the slice buses, recorded whole sign-off, SIGNOFF PASS; release bars 31 passed
     - +44.9
     - 0
     - +9.5 (FF)
     - 1 (one M4 edge over the adjusted capacity)
     - 0
     - 4,833
   * - R022
     - 0ac1f0b
     - grebe_ccu
     - release 1.7 (release 1.3's top with the new scheduler), recorded whole sign-off, SIGNOFF PASS; release bars 31 passed
     - +78.6
     - 0
     - +9.8 (FF)
     - 0 (release 1.3's; draws 2 to 4 also 0)
     - 0
     - 2,057 of its own
   * - R023
     - 7c16ae8
     - ccu_slice
     - release 1.7's layouts with the bench's test=reset_entry, recorded whole sign-off, SIGNOFF PASS; release bars 31 passed
     - +52.8
     - 0
     - +13.6 (FF)
     - not routed globally (release 1.3's)
     - 0
     - 2,878
   * - R023
     - 7c16ae8
     - ccu_sched
     - release 1.7's layouts with the bench's test=reset_entry, recorded whole sign-off, SIGNOFF PASS; release bars 31 passed
     - +44.9
     - 0
     - +9.5 (FF)
     - 1 (one M4 edge over the adjusted capacity)
     - 0
     - 4,833
   * - R023
     - 7c16ae8
     - grebe_ccu
     - release 1.7's layouts with the bench's test=reset_entry and the fault of a west valid kept through reset, recorded whole sign-off, SIGNOFF PASS (31); release bars 32 passed
     - +78.6
     - 0
     - +9.8 (FF)
     - 0 (release 1.3's; draws 2 to 4 also 0)
     - 0
     - 2,057 of its own

Records
-------

* R001_destinations.rst: first synthesis and the choice of ``DESTS_PER_SLICE``.
* R002_placement.rst: first placement of every level.
* R003_flat_timing.rst: flat timing across the levels at placement.
* R004_slice_signoff.rst: first whole sign-off of the routed slice.
* R005_sched_top_timing.rst: timing checks of the routed scheduler and top.
* R006_slice_signoff.rst: second whole sign-off of the routed slice.
* R007_sched_signoff.rst: first whole sign-off of the routed scheduler, interrupted.
* R008_rebuild_signoff.rst: port buffers held in repair, the SRAM power view, the scheduler's mirrored column, and whole sign-off of both partitions.
* R009_signoff.rst: the recorded sign-off of every level, flat timing and the top's own drop analysis.
* R010_bench.rst: testbench checks for the survivors of the last mutant draw, the model's records around an enable, and pacing to the cycle.
* R011_route_overflow.rst: where global routing overflowed and the floorplan and routing fixes.
* R012_eco_stage.rst: the ECO stage on the routed database.
* R013_release.rst: release 1.0 built and signed off from a clean checkout.
* R014_closure.rst: the M1 doglegs, the ECO stage's second route, the top's global route, and release 1.1 signed off from a clean checkout.
* R015_release_1_2.rst: release 1.2, ``SLOT_CYCLES`` 2 to 8 as a functional ECO on release 1.1's routed scheduler, signed off from a clean checkout.
* R016_pacing.rst: the pacing check held to the cycle under contention, and the fault of a calendar one slot early.
* R017_release_1_3.rst: release 1.3, a new base layout of every level with spare cells, the top's buses on M6 and M7 and the bench findings of release 1.2's review, signed off from a clean checkout.
* R018_release_1_3_overflow.rst: release 1.3 rebuilt with the top's clock on M4 and M5 and a hold margin of 10 ps, its last global route without overflow at four placement draws, signed off from a clean checkout.
* R019_release_1_4.rst: release 1.4, the slice's ``STATUS`` bit 1 as a metal-only change of release 1.3's slice on its spare cells, signed off from a clean checkout, with the findings of release 1.3's review (crosstalk on the buses, the gate-level run made by hand, the top's setup loss, the lag of the slot count).
* R020_release_1_5.rst: release 1.5, full rate under the plan's sustained workload (insert lanes on four banks, queues of drained groups), the scheduler laid out anew with release 1.4's pins, signed off from a clean checkout, with its two failed clean runs.
* R021_release_1_6.rst: release 1.6, the token loop of one destination the same in every slice (a due entry takes the slot after the drain pointer unless another lane's message or waiting entry stands in its way), the scheduler laid out anew with release 1.4's pins, signed off from a clean checkout, with its two failed clean runs.
* R022_release_1_7.rst: release 1.7, the scheduler laid out anew with port aims on the buses to and from the slices, which leaves every bus that misses setup with coupling better than in release 1.4, signed off from a clean checkout.
* R023_reset_entry.rst: the bench's test=reset_entry, a core reset entered while both streams transfer in every cycle, and the fault of the west register's valid kept through reset, signed off on release 1.7's layouts from a clean checkout.
