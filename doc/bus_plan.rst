grebe-ccu bus plan
==================

Every bus between partitions leaves a register in the sending partition and
enters a register in the receiving one. In between it is wire and repeaters
of the top, with no logic, and no combinational path runs through any
partition. A bus that feeds a queue returns one credit for every entry that
leaves the queue, and the sender sends only while it holds a credit.

No partition has a feedthrough. The four slices share one netlist and one
layout, so a wire or a register put inside one slice for another's bus would
exist in all four. For the same reason a pipeline station, where flat timing
asks for one, is placed in the top's spine and never inside a slice. The first
cut has no stations.

Routing
-------

Partition pins are on M5 along south and north edges and on M4 along west and
east edges. The top takes a bus from its pin up a via stack to M6, runs it east
or west on M6 over the partitions or in the spine, and drops it on M7 to the
receiving pins. Repeaters stand in the 6 um channels and in the spine, so no
run goes more than one slice width (72 um with its channel) without a place
for one. A ring hop crosses a channel or stays in the top's west column, and is
routed on M4.

The busiest cut is at the east side of the top's west column, where the
records for all four slices leave the ingress (356 bits). Between slice 0 and
slice 1 the cut carries the records for slices 1 to 3 and the scheduler's
buses of slice 0 with the slot count (338 bits). The 104 um height over a
partition has 1,625 M6 tracks, so the busiest cut uses about 22% of them,
well within the 80% that the partitions' straps leave free.

Buses between partitions
------------------------

Widths are given for one slice. The scheduler's ports carry the four slices'
buses side by side, slice ``k`` in the bits of index ``k``.

.. list-table::
   :header-rows: 1

   * - Bus (sender ports to receiver ports)
     - Width a slice
     - Source register
     - Destination register
     - Stations
     - Layers
     - Feedthrough
   * - Top ingress to ``mark_in_valid``, ``mark_in_data``
     - 1 + 57
     - ingress send register for the slice
     - slice mark input register, at the head of the mark queue
     - 0
     - M5 pin, M6 run, M7 drop
     - none
   * - ``mark_in_credit`` to the top ingress
     - 1
     - slice mark credit register
     - ingress credit register for the slice
     - 0
     - M5 pin, M6 run, M7 drop
     - none
   * - Top ingress to ``ack_in_valid``, ``ack_in_data``
     - 1 + 28
     - ingress send register for the slice
     - slice acknowledgment input register, at the head of the queue
     - 0
     - M5 pin, M6 run, M7 drop
     - none
   * - ``ack_in_credit`` to the top ingress
     - 1
     - slice acknowledgment credit register
     - ingress credit register for the slice
     - 0
     - M5 pin, M6 run, M7 drop
     - none
   * - ``slice_grant_valid``, ``slice_grant_local`` to ``grant_in_valid``, ``grant_in_local``
     - 1 + 8
     - scheduler grant notice register, a copy of the grant register at its east edge
     - slice grant notice input register
     - 0
     - M5 pin, M6 run, M7 drop
     - none
   * - ``slice_due_valid``, ``slice_due_local`` to ``due_in_valid``, ``due_in_local``
     - 1 + 8
     - scheduler due notice register
     - slice due notice input register
     - 0
     - M5 pin, M6 run, M7 drop
     - none
   * - ``time_out`` to ``time_in``
     - 16, one bus to all four slices
     - scheduler slot count register
     - slice copy of the slot count
     - 0
     - M5 pin, M6 run, M7 drops
     - none
   * - ``sched_out_valid``, ``sched_out_kind``, ``sched_out_local``, ``sched_out_slot`` to ``sched_in_*``
     - 1 + 1 + 8 + 16
     - slice message output register
     - scheduler input register, at the head of the slice's input queue
     - 0
     - M5 pin, M6 run, M7 drop
     - none
   * - ``sched_in_credit`` to ``sched_out_credit``
     - 1
     - scheduler credit register for the slice
     - slice credit input register
     - 0
     - M5 pin, M6 run, M7 drop
     - none
   * - ``window_out_valid``, ``window_out_local``, ``window_out_open`` to ``window_in_*``
     - 1 + 8 + 1
     - slice window status register
     - scheduler window input register
     - 0
     - M5 pin, M6 run, M7 drop
     - none
   * - ``ring_out_valid``, ``ring_out_data`` to the next node's ``ring_in_valid``, ``ring_in_data``, on ``ring_clk``
     - 1 + 48
     - ring node output register
     - next ring node's input register
     - 0
     - M4 across a channel or in the west column
     - none

A slice's bus pins add up to 160 on its south edge, and the scheduler's to
236 on its own (55 for each slice and the 16-bit slot count). The ring runs
from the top's node through slices 0 to 3 to the scheduler, six nodes in all.

Other connections through the top
---------------------------------

.. list-table::
   :header-rows: 1

   * - Connection
     - Width
     - Source register
     - Destination
     - Layers
   * - ``core_rst_n`` to every partition
     - 1
     - top core reset register, after the synchronizer
     - partition reset input, timed as a core bus
     - M6 run in the spine, M7 drop to the M5 pin
   * - ``ring_rst_n`` to every partition
     - 1
     - top ring reset register, after the synchronizer
     - partition reset input, timed as a ring port
     - M6 run along the north strip, drop to the M4 pin
   * - Scheduler ``grant_valid``, ``grant_vc``, ``grant_dest`` to the die's east pins
     - 1 + 3 + 10
     - scheduler grant register at its east edge
     - the packer
     - M4 across the east column
   * - Die ``credit_return`` to the scheduler
     - 8
     - the packer
     - scheduler credit return register at its east edge
     - M4 across the east column
   * - ``slice_id`` of each slice
     - 2
     - tie cells in the top
     - slice ``slice_id`` pins
     - M5 pin

Stations
--------

A station adds one cycle to its bus, and one to a credit loop for each
direction that gets one. The cost of one station on each bus is known from the
plan's budgets.

.. list-table::
   :header-rows: 1

   * - Bus with one station
     - Effect
   * - ``mark_in_*``
     - the mark bound reaches 15 of 15, and the record credit loop 7 of 8
   * - ``ack_in_*``
     - the acknowledgment credit loop reaches 7 of 8
   * - ``grant_in_*``
     - the grant bound reaches 6 of 9, the window status 8 cycles, and the token loop grows by one
   * - ``due_in_*``
     - a deferred destination's token loop grows by one
   * - ``time_in``
     - slices see the slot count one cycle later, which the scheduler's placement rule absorbs
   * - ``sched_out_*``
     - the mark bound reaches 15 of 15, and a slice can send 4 messages in 7 cycles
   * - ``window_out_*``
     - the window status takes 8 cycles, so the overrun bound needs every token loop to exceed 8
   * - ring
     - one more ``ring_clk`` cycle on the ring

The station counts are checked against placed flat timing with the extracted
parasitics of every level. This table is then updated from the run that
checks them, and the partitions' port budgets are derived again if a station
is added.
