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

As routed
~~~~~~~~~

The table below gives each bus as the top's routed layout has it, from the
layouts of release 1.1 (commit a3d52d0, run R014). The length is that of the bus's
longest bit, summed over every net of the top from the sending pin to the
receiving pin through the top's repeaters. Each net counts whole, with its
branches to other slices, and the wiring inside the partitions is not counted.
The layers and the repeaters are those of that bit. A station is a register of
the top between two partition pins. Where one end of a bus is the top's own
logic, a station there cannot be told from the top's own register, so the
column reads n/a. The ring's longest bit includes the hop from the top's node
to slice 0 and the scheduler's hop to the die's pins.

.. csv-table:: Buses as routed
   :header: "Bus", "Width a slice", "Stations", "Feedthroughs", "Longest bit", "Length (um)", "Wire on each layer (um)", "Repeaters"

   "top to ``mark_in_*``", 58, "n/a", "none", "top to u_slice3/mark_in_data[16]", 60.6, "M2 27.7, M3 9.9, M4 11.4, M5 0.5, M6 11.1", 3
   "``mark_in_credit`` to top", 1, "n/a", "none", "u_slice2/mark_in_credit to top", 50.0, "M2 23.4, M3 3.1, M4 16.0, M5 2.5, M6 5.0", 2
   "top to ``ack_in_*``", 29, "n/a", "none", "top to u_slice3/ack_in_data[1]", 83.4, "M2 43.8, M3 17.9, M4 21.1, M5 0.6", 5
   "``ack_in_credit`` to top", 1, "n/a", "none", "u_slice0/ack_in_credit to top", 51.3, "M2 2.2, M3 3.8, M4 17.3, M5 2.0, M6 26.1", 2
   "``slice_grant_*`` to ``grant_in_*``", 9, 0, "none", "u_sched/slice_grant_local[6] to u_slice0/grant_in_local[6]", 366.9, "M2 92.7, M3 27.6, M4 188.5, M5 7.6, M6 45.7, M7 4.7", 17
   "``slice_due_*`` to ``due_in_*``", 9, 0, "none", "u_sched/slice_due_local[7] to u_slice0/due_in_local[7]", 368.5, "M2 105.1, M3 36.6, M4 156.5, M5 14.0, M6 55.0, M7 1.3", 12
   "``time_out`` to ``time_in``", 16, 0, "none", "u_sched/time_out[10] to u_slice0/time_in[10]", 340.8, "M2 118.1, M3 29.3, M4 61.1, M5 23.0, M6 106.3, M7 2.9", 12
   "``sched_out_*`` to ``sched_in_*``", 26, 0, "none", "u_slice0/sched_out_local[6] to u_sched/sched_in_local[6]", 355.1, "M2 40.8, M3 19.9, M4 182.6, M5 18.2, M6 89.5, M7 4.2", 13
   "``sched_in_credit`` to ``sched_out_credit``", 1, 0, "none", "u_sched/sched_in_credit[0] to u_slice0/sched_out_credit", 342.6, "M2 58.7, M3 12.0, M4 186.2, M5 8.6, M6 74.9, M7 2.2", 13
   "``window_out_*`` to ``window_in_*``", 10, 0, "none", "u_slice0/window_out_open to u_sched/window_in_open[0]", 351.3, "M2 101.9, M3 30.5, M4 153.0, M5 8.8, M6 52.2, M7 4.9", 12
   "``ring_out_*`` to ``ring_in_*``", 49, 0, "none", "top to u_slice0/ring_in_data[28]", 15.4, "M2 1.5, M3 4.4, M4 1.7, M5 7.7", 1

Every bus has its planned width, no bus between two partitions has a station,
and no bus has a feedthrough. The buses between the scheduler and the slices
do not keep to the planned M6 run: the router takes them over the partitions
on M6 for part of the way and along the spine on M4 and M2 for the rest, where
their repeaters stand. Of their longest bits (between the scheduler and
slice 0), 341 to 369 um long with 12 to 17 repeaters, 46 to 106 um lie on M6
and 61 to 189 um on M4. They stay inside the 450 um that the budget below
allows for, and meet timing with the margins in the table of flat slack. A
try that held these buses on M6 and M7 left thousands of violations in
detailed routing where they come down to their repeaters (run R014).

When the top's latest layout is routed, ``make bus_plan`` prints the rows of
this table as its lines that begin with three spaces, and you can paste them
over the rows above.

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

Port budgets
------------

A bus between partitions leaves a register in one partition and enters a
register in the other, so its cycle is shared by the sender, the top's wire and
the receiver. The top's wire gets 250 ps, which covers the longest hop of
about 450 um on M6 at about 0.5 ps a micron with the via stacks at both ends.
The two partitions share the rest of the period equally, and each partition's
constraints set the outside of a port to the period less its own share
(*grebe-ccu plan*, section Partition port budgets). Where one end of a bus is
the top's own logic, the top keeps the whole outside of the partition's port
for its register and the wire. The ring splits its own 10 ns period the same
way. The packer interface leaves 420 ps of the cycle inside the block, and of
that the scheduler's constraints keep 390 ps and leave 30 ps to the top for
the run across the east column.

In shift mode the core period is 10 ns, so a partition's share of a core bus
grows to 4,875 ps and the top's wire keeps 250 ps. The packer interface keeps
its share of the period at the top's ports, 3,485.5 ps inside the block, while
the scheduler keeps 390 ps in both modes. The table gives each share in ps for
func mode, with shift mode in parentheses.

.. list-table:: Port budgets by bus
   :header-rows: 1

   * - Bus
     - Sender's share
     - Top's share
     - Receiver's share
   * - top to ``mark_in_*``
     - none, the top's register
     - 727.5 (5,125)
     - 477.5 (4,875)
   * - ``mark_in_credit`` to top
     - 477.5 (4,875)
     - 727.5 (5,125)
     - none, the top's register
   * - top to ``ack_in_*``
     - none, the top's register
     - 727.5 (5,125)
     - 477.5 (4,875)
   * - ``ack_in_credit`` to top
     - 477.5 (4,875)
     - 727.5 (5,125)
     - none, the top's register
   * - ``slice_grant_*`` to ``grant_in_*``
     - 477.5 (4,875)
     - 250 (250)
     - 477.5 (4,875)
   * - ``slice_due_*`` to ``due_in_*``
     - 477.5 (4,875)
     - 250 (250)
     - 477.5 (4,875)
   * - ``time_out`` to ``time_in``
     - 477.5 (4,875)
     - 250 (250)
     - 477.5 (4,875)
   * - ``sched_out_*`` to ``sched_in_*``
     - 477.5 (4,875)
     - 250 (250)
     - 477.5 (4,875)
   * - ``sched_in_credit`` to ``sched_out_credit``
     - 477.5 (4,875)
     - 250 (250)
     - 477.5 (4,875)
   * - ``window_out_*`` to ``window_in_*``
     - 477.5 (4,875)
     - 250 (250)
     - 477.5 (4,875)
   * - ``ring_out_*`` to ``ring_in_*``, on ``ring_clk``
     - 4,875 (4,875)
     - 250 (250)
     - 4,875 (4,875)
   * - ``core_rst_n``
     - none, the top's register
     - 727.5 (5,125)
     - 477.5 (4,875)
   * - ``ring_rst_n``, on ``ring_clk``
     - none, the top's register
     - 5,125 (5,125)
     - 4,875 (4,875)
   * - ``grant_*`` to the die's east pins
     - 390 (390)
     - 30 (3,095.5)
     - 785 (6,514.5), the packer's
   * - ``credit_return`` from the die's east pins
     - 785 (6,514.5), the packer's
     - 30 (3,095.5)
     - 390 (390)
   * - ``slice_id``
     - tie cells
     - one core period at most, no hold check
     - tie cells

The routed flat timing reads the final netlist of every level with its
extracted parasitics, the partitions' at each instance, and times the top's
constraints in each mode. It lists the worst slack of the paths through each
bus's partition pins. Setup is timed at the slow corner, and hold at the slow
and fast corners. Hold does not depend on the period, so both modes give the
same hold figures. The table below comes from the layouts of release 1.1
(commit a3d52d0, run R014), with its rows in the order of the budget table.
Every bus meets setup and hold in both modes with at least 32 ps to spare. No path runs
through ``slice_id``, because tie cells drive it.

.. csv-table:: Worst flat slack by bus (ps)
   :header: "Bus", "func setup, slow", "func hold, slow", "func hold, fast", "shift setup, slow", "shift hold, slow", "shift hold, fast"

   "top to ``mark_in_*``", 700.7, 152.9, 54.6, 9495.7, 152.9, 54.6
   "``mark_in_credit`` to top", 794.5, 155.5, 68.0, 9589.5, 155.5, 68.0
   "top to ``ack_in_*``", 657.8, 162.1, 58.0, 9452.8, 162.1, 58.0
   "``ack_in_credit`` to top", 778.9, 189.2, 85.3, 9573.9, 189.2, 85.3
   "``slice_grant_*`` to ``grant_in_*``", 175.7, 384.9, 164.1, 8970.7, 384.9, 164.1
   "``slice_due_*`` to ``due_in_*``", 184.1, 333.1, 145.8, 8979.1, 333.1, 145.8
   "``time_out`` to ``time_in``", 180.6, 346.0, 161.6, 8975.6, 346.0, 161.6
   "``sched_out_*`` to ``sched_in_*``", 180.7, 390.5, 203.3, 8975.7, 390.5, 203.3
   "``sched_in_credit`` to ``sched_out_credit``", 168.6, 447.0, 199.7, 8963.6, 447.0, 199.7
   "``window_out_*`` to ``window_in_*``", 187.5, 438.8, 210.4, 8982.5, 438.8, 210.4
   "``ring_out_*`` to ``ring_in_*``", 5703.2, 146.8, 60.2, 5703.2, 146.8, 60.2
   "``core_rst_n``", 193.6, 188.1, 88.3, 8988.6, 188.1, 88.3
   "``ring_rst_n``", 9002.8, 287.2, 125.3, 9002.8, 287.2, 125.3
   "``grant_*``", 32.7, 191.3, 79.7, 3098.2, 191.3, 79.7
   "``credit_return``", 98.8, 82.7, 41.9, 3164.3, 82.7, 41.9
   "``slice_id``", none, none, none, none, none, none

``make flat_timing_routed`` prints the rows of this table after its verdict,
and you can paste them over the rows above.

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

The station counts are checked against the routed flat timing in the section
Port budgets. No bus needs a station there, so the plan keeps none. If one is
added, this table and the partitions' port budgets are derived again.
