R002: first placement of every level
====================================

Commit fb381cb, ``DESTS_PER_SLICE`` = 192. Each level ran from synthesis
through the floorplan, tap cells, power grid, pin placement, scan swap, a
first global placement, scan stitching, global placement, design repair and
detailed placement, with 8 threads. Every level took under two minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Die (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - ccu_slice
     - 15,460 and 4 SRAMs
     - 3,615
     - 62.2 x 116.37
     - 55.5% (target 53%)
     - +36.7
     - 0
   * - ccu_sched
     - 28,699 and 4 SRAMs
     - 5,373
     - 96.8 x 116.37
     - 52.5% (target 50%)
     - +16.9
     - 0
   * - grebe_ccu
     - 5,960 of its own
     - 3,004
     - 414.3 x 139.05
     - n/a
     - +155.2
     - 0

The partition height is 116.37 um, not the plan's first cut of 104 um, so
that the top comes out near 3:1 (2.98:1) at the synthesized sizes. At 104 um
the top would be 3.9:1. No level uses SLVT cells.

Worst paths
-----------

The slice's worst path runs through the notice picker's round-robin pointer
(``u_rate.u_picker.pick``), 22 cells deep:

::

  Startpoint: u_rate.u_picker.pick[1]
  Endpoint: u_rate.u_picker.pick[4]
                            1114.1   data arrival time
                            1150.8   data required time
                              36.7   slack (MET)

The scheduler's worst path is the 32-bit cycle counter of its register block
(+16.9 ps), then the reset input into the destination table and calendar
(+35 ps), because about 5,000 flops share the reset's share of the period
inside the partition. The top's worst path is ``credit_return`` into the
scheduler's view (+155.2 ps).

What was not checked
--------------------

Hold, clock trees and routing were not run. The top was placed against
placed views of the partitions at the slow corner only, with ideal clocks.
Flat timing across the levels is reported separately.
