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

The router holds the buses between the scheduler and the slices to M6 and M7
from global routing on. The range covers every net from a scheduler pin
through the top's repeaters to the slices' pins, and buffers that a later
repair puts on such a net take it over, so only the via stacks at the pins
and repeaters use the layers below M6. The repair after global routing does
not buffer these wires against coupling from the partitions below them,
because no sign-off limit judges coupling. With that buffering the repair
added about 2,400 buffers, and the buses carried 1,800 to 2,000 repeaters,
packed into the top rows of the spine under the partitions' pins. Held on M6
their via stacks then left 3,206 violations in detailed routing, 2,174 of them
on M6 and 286 on V6, nearly all between y = 13 and 17.3 um. Without it the
repair adds almost no buffer on the global routes, and the longest bit of each
bus keeps six repeaters.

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

The table below gives each bus as the top's routed layout has it, from
release 1.3 (commit 875a14a, run R018). The length is
that of the bus's longest bit, summed over every net of the top from the
sending pin to the receiving pin through the top's repeaters. Each net counts whole, with its
branches to other slices, and the wiring inside the partitions is not counted.
The layers and the repeaters are those of that bit. A station is a register of
the top between two partition pins. Where one end of a bus is the top's own
logic, a station there cannot be told from the top's own register, so the
column reads n/a. The ring's longest bit includes the hop from the top's node
to slice 0 and the scheduler's hop to the die's pins.

.. csv-table:: Buses as routed
   :header: "Bus", "Width a slice", "Stations", "Feedthroughs", "Longest bit", "Length (um)", "Wire on each layer (um)", "Repeaters"

   "top to ``mark_in_*``", 58, "n/a", "none", "top to u_slice3/mark_in_data[17]", 63.5, "M2 5.4, M3 3.4, M4 44.3, M5 10.4", 3
   "``mark_in_credit`` to top", 1, "n/a", "none", "u_slice3/mark_in_credit to top", 15.5, "M2 3.4, M3 2.6, M4 8.8, M5 0.7", 0
   "top to ``ack_in_*``", 29, "n/a", "none", "top to u_slice0/ack_in_data[4]", 77.7, "M2 11.4, M3 3.4, M4 50.7, M5 0.7, M6 11.5", 3
   "``ack_in_credit`` to top", 1, "n/a", "none", "u_slice3/ack_in_credit to top", 38.4, "M3 2.9, M4 35.0, M5 0.5", 0
   "``slice_grant_*`` to ``grant_in_*``", 9, 0, "none", "u_sched/slice_grant_local[4] to u_slice0/grant_in_local[4]", 436.7, "M2 0.2, M3 0.3, M4 0.2, M5 0.5, M6 333.7, M7 101.9", 6
   "``slice_due_*`` to ``due_in_*``", 9, 0, "none", "u_sched/slice_due_valid[0] to u_slice0/due_in_valid", 410.2, "M2 0.3, M3 0.7, M4 0.4, M5 0.8, M6 295.0, M7 113.0", 6
   "``time_out`` to ``time_in``", 16, 0, "none", "u_sched/time_out[5] to u_slice0/time_in[5]", 425.2, "M2 0.5, M3 0.2, M4 0.3, M5 1.7, M6 279.3, M7 143.2", 7
   "``sched_out_*`` to ``sched_in_*``", 26, 0, "none", "u_slice0/sched_out_slot[0] to u_sched/sched_in_slot[0]", 423.6, "M2 0.3, M3 0.3, M4 0.4, M5 0.9, M6 287.4, M7 134.3", 8
   "``sched_in_credit`` to ``sched_out_credit``", 1, 0, "none", "u_sched/sched_in_credit[0] to u_slice0/sched_out_credit", 391.3, "M2 0.1, M3 0.2, M4 0.1, M5 0.8, M6 299.7, M7 90.4", 5
   "``window_out_*`` to ``window_in_*``", 10, 0, "none", "u_slice0/window_out_local[5] to u_sched/window_in_local[5]", 365.4, "M2 0.1, M3 0.1, M4 0.1, M5 0.6, M6 260.5, M7 103.9", 4
   "``ring_out_*`` to ``ring_in_*``", 49, 0, "none", "top to u_slice0/ring_in_data[14]", 16.2, "M2 0.8, M3 5.1, M4 3.9, M5 6.4", 1

Every bus has its planned width, no bus between two partitions has a station,
and no bus has a feedthrough. The buses between the scheduler and the slices
keep to their M6 run and M7 drops: of their longest bits (between the
scheduler and slice 0), 365 to 437 um long with 4 to 8 repeaters, 260 to
334 um lie on M6 and 90 to 143 um on M7, where they drop to the repeaters in
the spine and to the pins, and under 3 um on the layers below. ``make
bus_plan`` fails a bit of a bus between two partitions that has more than a
tenth of its wire below its run layer. The buses meet timing with the margins
in the table of flat slack.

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
As routed, the longest bit between the scheduler and slice 0 is 437 um with
its M7 drops, and the flat timing below shows what is left.
The two partitions share the rest of the period equally, and each partition's
constraints set the outside of a port to the period less its own share
(*grebe-ccu plan*, section Partition port budgets). Where one end of a bus is
the top's own logic, the top keeps the whole outside of the partition's port
for its register and the wire. The ring splits its own 10 ns period the same
way. The packer interface leaves 420 ps of the cycle inside the block, and of
that the scheduler's constraints keep 390 ps and leave 30 ps to the top for
the run across the east column on the grant outputs. On ``credit_return`` the
scheduler keeps 250 ps and leaves the top 170 ps, because the top's layout
holds an input buffer and up to three hold buffers on each bit.

In shift mode the core period is 10 ns, so a partition's share of a core bus
grows to 4,875 ps and the top's wire keeps 250 ps. The packer interface keeps
its share of the period at the top's ports, 3,485.5 ps inside the block, while
the scheduler keeps 390 ps on the grant outputs and 250 ps on
``credit_return`` in both modes. The table gives each share in ps for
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
     - 170 (3,235.5)
     - 250 (250)
   * - ``slice_id``
     - tie cells
     - one core period at most, no hold check
     - tie cells

The routed flat timing reads the final netlist of every level with its
extracted parasitics, the partitions' at each instance, and times the top's
constraints in each mode. It lists the worst slack of the paths through each
bus's partition pins. Setup is timed at the slow corner, and hold at the slow
and fast corners. Hold does not depend on the period, so both modes give the
same hold figures. The table below comes from release 1.3 (commit 875a14a,
run R018), with its rows in the order of the budget table. Every bus meets
setup and hold in both modes with at least 34 ps to spare, and the buses
between the scheduler and the slices meet setup with at least 132 ps. No path runs
through ``slice_id``, because tie cells drive it.

.. csv-table:: Worst flat slack by bus (ps)
   :header: "Bus", "func setup, slow", "func hold, slow", "func hold, fast", "shift setup, slow", "shift hold, slow", "shift hold, fast"

   "top to ``mark_in_*``", 750.9, 131.1, 35.2, 9545.9, 131.1, 35.2
   "``mark_in_credit`` to top", 847.6, 109.6, 47.6, 9642.6, 109.6, 47.6
   "top to ``ack_in_*``", 631.4, 126.9, 35.3, 9426.4, 126.9, 35.3
   "``ack_in_credit`` to top", 829.1, 109.6, 49.3, 9624.1, 109.6, 49.3
   "``slice_grant_*`` to ``grant_in_*``", 233.2, 297.9, 127.6, 9028.2, 297.9, 127.6
   "``slice_due_*`` to ``due_in_*``", 234.0, 300.4, 129.8, 9029.0, 300.4, 129.8
   "``time_out`` to ``time_in``", 132.0, 319.1, 155.7, 8927.0, 319.1, 155.7
   "``sched_out_*`` to ``sched_in_*``", 167.7, 363.0, 175.3, 8962.7, 363.0, 175.3
   "``sched_in_credit`` to ``sched_out_credit``", 162.1, 371.5, 171.3, 8957.1, 371.5, 171.3
   "``window_out_*`` to ``window_in_*``", 269.1, 344.1, 162.1, 9064.1, 344.1, 162.1
   "``ring_out_*`` to ``ring_in_*``", 5677.4, 137.6, 60.2, 5677.4, 137.6, 60.2
   "``core_rst_n``", 193.2, 206.2, 86.6, 8988.2, 206.2, 86.6
   "``ring_rst_n``", 9058.6, 243.6, 110.9, 9058.6, 243.6, 110.9
   "``grant_*``", 87.5, 85.6, 34.1, 3152.9, 85.6, 34.1
   "``credit_return``", 69.9, 97.2, 47.0, 3135.4, 97.2, 47.0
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
