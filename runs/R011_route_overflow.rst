R011: global routing without overflow
=====================================

R009 ended its last global route, after the repair on global routes, with
edges over the router's adjusted capacity at every level: 16 tracks in the
slice, 24 in the scheduler and 132 at the top. Each edge still had free
tracks and detailed routing was clean, but the plan asks for no overflow
before detailed routing. This run found where the overflow sat and why, and
fixed each cause. Every layout was judged at global route before it was
routed in detail.

Where the overflow sat
----------------------

The congestion reports of R009 (``5_2_congestion.rpt``) give each edge, its
capacity and its use. All of the overflow was on horizontal edges, which in
the partitions means M2 and M4, and at the top M2, M4 and M6.

* Slice: all 16 edges lay between x = 25 and 33 um at y = 77.8 to 78.9 um,
  inside the 3.1 um gap between the two rate SRAMs, which then stood as a
  column from x = 25.1 to 33.4 um. An SRAM blocks M1 to M4, so every net
  between the rate logic west of the column and the window logic east of it
  had to cross in that gap, in the strip above the column, or below it.
* Scheduler: 17 of the 22 edges lay at the west calendar column (x = 24.6 to
  33.0 um), in the gap between its SRAMs, in the strip above it and at its
  lower pin corner, for the same reason: a quarter of the core's width lay
  west of the column. Two sat at the lower corner of the east column and the
  rest in the densest part of the shared logic.
* Top: 129 edges, all in the spine (y = 4 to 20 um) between x = 80 and
  230 um, 90% of them under slices 1 and 2. Cell area there filled 71 to 78%
  of the spine, while the spine east of slice 3 held 5%. The placer had drawn
  each slice's ingress queue (about 900 scan flops in each 20 um of spine)
  under its slice, and the hold buffers of the scan paths and the repeaters
  of the repair after global routing (2,550) joined them.

The repair after the clock tree and after global routing then changed
thousands of cells, and the incremental route that followed reworked the
nets around the overflow in three passes only. The router's log gave an
overflow of 1,594 tracks after the incremental routing, and 129 gcell edges
132 tracks over the adjusted capacity after the three passes, each edge with
free tracks left.

Tries at global route
---------------------

Each try ran from the stage it changed to global route, with the rest of the
flow as in R009.

.. list-table::
   :header-rows: 1

   * - Try
     - Slice
     - Scheduler
     - Top
   * - R009 as built (tracks over after the repair)
     - 16
     - 24
     - 132
   * - Full global route after the repair, nothing else
     - 2
     - 95
     - 9
   * - A 2.16 um wider gap between stacked SRAMs
     - 23
     - not run
     - not run
   * - Placement density 0.60 in the old floorplan
     - 6
     - 317
     - not run
   * - SRAM columns at the core's edges (incremental route)
     - 0
     - 13
     - not run
   * - Flow of commit 338c0c4, last full route
     - 0
     - 0
     - 61
   * - Partition abstracts that leave M6 free (f212ebd)
     - 0
     - 0
     - 4

The wider gap drew more logic to the same crossing, and a lower density moved
more of it to the far side of the columns. Only taking the logic off the far
side of the columns removed the crossing.

Fixes
-----

* Partition floorplans. Both SRAM columns of each partition now stand flush
  with the west and east edges of the core, the west column mirrored (MY, pins
  east) and the east column in R0 (pins west), so all the logic lies in one
  field between them and no net crosses a column. The side-edge pins (ring
  and packer interface) moved below the columns, to 24 to 41 um.
* Partition abstracts. The abstract of each partition now blocks only the
  layers up to its last signal layer (M5), and gives its M6 straps as supply
  pins, so the top runs its buses on M6 over the partitions. The top's own
  abstract leaves M8 and M9 to its supply pins in the same way.
* Routing after the repair. The repair stage closes its incremental session
  and then routes every net again, and both global routes get every one of
  their 50 rounds against congestion. Without the count the router stopped
  once two rounds gained little, which left single tracks over.
* Scheduler placement. With the columns at the edges the scheduler's field
  is wide, and at a density target of 0.70 its logic packed into clusters
  where the last route ran over by a few tracks. The target is now 0.62, and
  the routability swelling of every level aims at 90% of the tracks in
  congested areas instead of 100%, which leaves room for the repairs that
  follow.
* Detailed routing. In two scheduler layouts on the way, the one violation
  that detailed routing could not clear was an M1 corner spacing at the pins
  of an ``AOI221x1`` (two instances in the netlist). The cell is now kept out
  of synthesis and repair, and the detailed route stage runs a second call
  where violations are left after the first. The synthesis settings now reach
  the stamps, so such a change reruns synthesis.

Results
-------

On the layouts of release 1.0 (commit ba9ba69, run R013) the last global
route of the slice and of the scheduler ends without overflow, and so does the
incremental route of their ECO stage (R012), where the router's log says
that the route stored no congestion marker of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - R009, after the repair (tracks over)
     - Release 1.0, first global route
     - Release 1.0, last global route
     - Setup SS at the last global route (ps)
   * - ``ccu_slice``
     - 16
     - 0
     - 0
     - +48.2 (R009 +34.4)
   * - ``ccu_sched``
     - 24
     - 1
     - 0
     - +21.8 (R009 -11.7)
   * - ``grebe_ccu``
     - 132
     - 17
     - 13
     - not kept; +74.8 on the final layout (R009 +92.2 at this stage)

The partition abstracts had blocked M6 over the whole partition, although a
partition uses M6 only for its supply straps, so the top could not run its
buses on M6 over the partitions as the bus plan has it, and every run east or
west went through the spine. With M6 left to the straps, which the abstracts
give as pins (commit f212ebd), the top's last route fell from 61 to 4 tracks.
The outline of the scheduler then went back to its RTL-freeze width, and the
top's last route ended at 8 tracks on commit c380a78 and at 13 on release
1.0, whose scheduler differs from it only in one net routed again.

The top is not fixed. Its overflow still sits on horizontal edges of the
spine near the channel between slices 1 and 2, where the top's ingress queues,
the hold buffers of their scan paths and the repeaters of the long buses meet.
Three ways to keep the top's own logic in its west column were tried and
dropped, as were a padding of one or two sites on each cell and placement
densities of 0.50 and 0.70, which ended between 4 and 23 tracks:

* A soft placement blockage over the rest of the core kept the logic out, but
  the placer also put the buffers of its timing repair under the blockage's
  rule, so a bus from slice 3 to the scheduler ran through 16 buffers in the
  west column and placement timing fell to -431 ps.
* A region that holds every cell of the top's netlist in the west column
  overflowed global routing there by 264,000 tracks, because the column is
  24 um wide and every record bus leaves it.
* A partial blockage at 40% over the spine was taken as a hard one by
  detailed placement, which then found the spine's taps under it.

Without the routability aim at 90% the top ended at 88 tracks. The spine
cannot grow, since the die is at its area goal (57,607 of 57,610 um2), and no
station may be added on the mark path, whose latency has no margin. Leaving
the spine to the buses therefore needs a west column that can hold the
queues and route their buses out, which was not tried in this run.

The top's overflow was removed in R014, where it was traced to the crossings
of the top's M5 and M6 supply straps in the spine.
