grebe-ccu plan
==============

grebe-ccu paces flit injection for one scale-up link endpoint of two 8-lane
ports. It takes feedback records and acknowledgments from the link receive
layer on its west edge, keeps a pacing rate and a byte window for each of
1,024 destinations, and grants up to one 256-byte flit per core cycle to the
packer on its east edge. One flit every 1,205 ps is the line rate of 16 lanes
at 106.25 Gb/s. The block is built in ASAP7 at 830 MHz as a top and two
hardened partitions, the slice (placed four times) and the scheduler.

This plan is the part of the specification that covers structure, floorplan,
clocking and the budgets that follow from them. What you see at the ports and
registers is specified in the *grebe-ccu interface specification*, and this
plan uses its units and names.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
     - Sign-off name
   * - Top
     - ``grebe_ccu``
     - 1
     - none
     - ``grebe_ccu``
   * - Slice partition
     - ``ccu_slice``
     - ``u_slice0`` to ``u_slice3``, west to east
     - 4
     - ``ccu_slice``
   * - Scheduler partition
     - ``ccu_sched``
     - ``u_sched``
     - 4
     - ``ccu_sched``

The slice contains the rate pipeline (``ccu_rate``), the window tracker
(``ccu_window``) and its ring node (``ccu_ring_node``). The scheduler contains
the destination table, the calendar wheel (``ccu_calendar``), eight VC pickers
(``ccu_vc_pick``), the injection gate (``ccu_inject``) and its ring node. The
top contains the ingress with its queues, the top ring node, the reset
synchronizers and the clock roots.

Every SRAM is the kit's ``fakeregfile_128x64`` (128 words of 64 bits, one
read port and one write port, 8.36 x 33.6 um, all signal pins on its left edge
on M4), always behind ``ccu_sram_2p`` with both ports on ``core_clk``. Clock
gates are instantiated through ``ccu_clock_gate`` and synchronizers through
``ccu_sync``. Shared widths and constants are in the package ``ccu_pkg``.

Sizes from the first runs
~~~~~~~~~~~~~~~~~~~~~~~~~

The outlines and the choice of ``DESTS_PER_SLICE`` come from the first
synthesis runs, recorded in ``runs/`` as R001 (256 destinations a slice) and
R002 (192). Counts include scan-capable flops and clock gates, and leave out
buffers added in layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Own cells, estimate
     - Synthesized at 256 (R001)
     - Synthesized at 192 (R002)
   * - Slice
     - 22,000
     - 17,968
     - 15,460
   * - Scheduler
     - 20,000
     - 34,982
     - 28,699
   * - Top
     - 11,000
     - 5,849
     - 5,960

``DESTS_PER_SLICE`` is 192. The specification allows 192 to 256. It sizes the
scheduler's destination table (five flops a destination), its pickers and
the slices' pending-notice and flag vectors, which are most of the cells that
move with it. Throughput does not depend on it. At 256 the scheduler came to
75% over its estimate, because its table flops alone, each with the inverter
that the library's inverted-output scan flop needs, take about 10,000 cells.
At 192 the levels lie nearest their estimates in total, and the scheduler is
still 43% over its estimate while the slice and the top are under theirs. The
design is neither padded nor cut to reach the estimates. Two banks of 128
words hold 256 local IDs, so no value in the range needs another SRAM.

With four slices the block holds about 96,000 synthesized cells of its own
and twenty SRAMs.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Relation
   * - ``core_clk``
     - ``core_clk`` at every level
     - 1.205 ns
     - 10 ns
     -
   * - ``ring_clk``
     - ``ring_clk`` at every level
     - 10 ns
     - 10 ns
     - asynchronous to ``core_clk``

Uncertainty is 30 ps for setup and 10 ps for hold in both modes. In ``shift``
mode ``scan_en`` and ``test_mode`` are high.

The top synchronizes ``core_rst_n`` and ``ring_rst_n`` in their own domains
and drives each partition's reset input from one register per domain, so all
partitions leave reset on the same edge. At the partition ports both resets
are synchronous inputs. In ``test_mode`` the synchronizers are bypassed. All
flops use synchronous reset, because no ASAP7 scan flop has an asynchronous
one. The SRAMs have no reset, so after every core reset each partition clears
its four SRAMs in one sweep of 128 cycles, all twenty in parallel. What a
reset of one domain alone does at the ports is specified in the interface
specification, section "Resets".

The only clock crossings are inside the ring nodes, where a toggle handshake
carries a held register value between the domains. During a core reset a
node's acknowledge toggle follows its request toggle, so an outstanding access
is answered with an error and never performed. A ring reset is stretched to
three ring cycles and synchronized into the core domain before the request
toggle is cleared, so the core side never takes the cleared toggle for a new
request. The core reset is not brought into the ring domain, because a core
reset shorter than one ring cycle could be missed there.

Full scan covers every level. Chains are built per partition and per clock
domain, five at every level (0 to 3 on ``core_clk``, 4 on ``ring_clk``), so
no chain mixes domains and no lockup latch is needed.

Floorplan
---------

The die is a first cut of about 400 x 130 um (3:1), set by the strip between
the link PHY and the packer. The partitions stand in one row above a spine,
with the top's own logic in a west column.

.. code-block:: text

    north: ring_in, ring_clk, ring_rst_n                              ring_out
    +------+--------+--+--------+--+--------+--+--------+--+----------+--+
    | top  | slice0 |ch| slice1 |ch| slice2 |ch| slice3 |ch|  sched   |E |
    | west |   R0   |  |   R0   |  |   R0   |  |   R0   |  |          |  |
    +------+--------+--+--------+--+--------+--+--------+--+----------+--+
    |  spine: bus runs, repeaters, clock trunk, stations if needed       |
    +--------------------------------------------------------------------+
    west: mark, ack         south: core_clk, core_rst_n, scan         east: packer

.. list-table:: First-cut regions
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Size (um)
     - Contents
   * - Top west column
     - 0 to 24
     - 22 to 126
     - 24 x 104
     - ingress registers and queues, top ring node, reset synchronizers
   * - ``u_slice0``
     - 24 to 90
     - 22 to 126
     - 66 x 104
     - slice 0
   * - ``u_slice1``
     - 96 to 162
     - 22 to 126
     - 66 x 104
     - slice 1
   * - ``u_slice2``
     - 168 to 234
     - 22 to 126
     - 66 x 104
     - slice 2
   * - ``u_slice3``
     - 240 to 306
     - 22 to 126
     - 66 x 104
     - slice 3
   * - ``u_sched``
     - 312 to 392
     - 22 to 126
     - 80 x 104
     - scheduler
   * - Channels
     - 90, 162, 234 and 306, each 6 wide
     - 22 to 126
     - 6 x 104
     - top routing and repeaters
   * - East column
     - 392 to 400
     - 22 to 126
     - 8 x 104
     - packer wires
   * - Spine
     - 0 to 400
     - 0 to 22
     - 400 x 22
     - bus runs, repeaters, clock trunk, stations
   * - North strip
     - 0 to 400
     - 126 to 130
     - 400 x 4
     - ``ring_clk`` and the north pins

The outlines use about 0.11 um2 a cell and the utilization targets of the
requirements (slice 53%, scheduler 50%). A slice needs 22,000 cells (about
2,420 um2) and four SRAMs (1,124 um2), which at 53% is about 6,700 um2, so
66 x 104 um. The scheduler's destination table alone is 5,120 scan flops of
about 0.36 um2, or about 1,900 um2, which the average cell size does not
cover. The scheduler is therefore 80 x 104 um, and the first synthesis, with
scan flops counted, sets both outlines. The top's own 11,000 cells (about
1,210 um2) fit in the west column at about 50%. Slice and scheduler have the
same height, and every channel is 6 um, inside the 10 um limit.

All four slices are placed R0, because they share one netlist and one layout.
Inside each partition the SRAMs stand in two columns of two, stacked from the
north edge of the core, one column flush with the west edge and one with the
east edge. Both columns turn their pin edge inward, so all the logic of the
partition lies in one field between them, with a channel in front of the pins
for access. The west column is mirrored (MY, pins on its east edge) and the
east column is R0 (pins on its west edge). In a slice the rate SRAMs form the
west column and the window SRAMs the east column. In the scheduler the four
calendar banks form both columns, and the insert and drain logic that all four
share sits between them.

An earlier floorplan placed the columns inside the core. The logic left on the
far side of a column then reached the rest only through the 3 um gap between
the column's two SRAMs or the strip above it, and global routing overflowed
there.

The columns cover the side edges from about 42 um up, so the side-edge pins
sit below them, between 24 and 41 um. A slice has its bus pins on its south
edge, ``ring_in_*``, ``ring_clk`` and ``ring_rst_n`` on its west edge and
``ring_out_*`` on its east edge. The scheduler has its slice buses on its
south edge, the packer interface on its east edge in the packer's order,
``ring_in_*``, ``ring_clk`` and ``ring_rst_n`` on its west edge and
``ring_out_*`` on its north edge.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Level and edge
     - Pins
     - Layer
   * - Die west
     - ``mark_*``, ``ack_*`` (132)
     - M4
   * - Die east
     - ``grant_*``, ``credit_return`` (22), in the packer's order
     - M4
   * - Die north
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n`` toward the west, ``ring_out_*`` toward the east (100)
     - M5
   * - Die south
     - ``core_clk`` at the middle, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (14)
     - M5
   * - Slice south
     - buses (160), ``core_clk``, ``core_rst_n``, ``slice_id``, test (176 in all)
     - M5
   * - Slice west and east, 24 to 41 um
     - ring in (51), ring out (49)
     - M4
   * - Scheduler south
     - buses (236), ``core_clk``, ``core_rst_n``, test (250 in all)
     - M5
   * - Scheduler east and west, 24 to 41 um, and north
     - packer (22), ring in (51), ring out (49)
     - M4, M4, M5

A slice's south edge has 1,375 M5 tracks for 176 pins, and the scheduler's
has 1,666 for 250, so pin access does not limit either outline.

Spare cells
~~~~~~~~~~~

Every level carries spare cells in its base layout, so that a later fix can
be made in metal and vias alone, with every cell's master and place
unchanged. The spares stand in clusters, and every cluster holds the same
mix.

.. list-table:: Spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Use in a change
   * - ``INVx2``
     - 2
     - inversion, and the select of a multiplexer
   * - ``BUFx2``
     - 1
     - a buffer on a new or longer wire
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating and decoding
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - decoding of a field
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - a term added to an enable or an error
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a term added to an existing cone in one gate
   * - ``AO22x1``
     - 1
     - a 2:1 multiplexer with one inverter (the kit has no multiplexer cell)
   * - ``XOR2x1``
     - 1
     - a compare or an inversion under control
   * - ``SDFHx1``
     - 2
     - a new register, the design's own scan flop
   * - ``TIELOx1``
     - 1
     - ties every input of the cluster's gates and flops

All cells are RVT, the design's main threshold. A cluster is 20 cells and
2.64 um2.

The mix and the count come from the change that release 1.2 made to the
scheduler. Made in metal, that change decodes the value 1 from four bits of
the write data (one ``NOR3x1`` and one ``AND2x2``) and adds that term to the
range check that feeds its seven endpoints (the error response, four bits of
read data and the enable and test enable of the configuration clock gate).
Where the synthesized logic keeps one range-check net, three gates do it.
Where each endpoint's cone has its own copy, each needs one more gate of the
``OR2x2``, ``AOI21x1`` or ``OAI21x1`` kind, ten gates in all. All seven
endpoints lie in the scheduler's register block and ring node, within 12 um
of each other in release 1.2's layout, so the two or three clusters nearest
them hold the gates for either case. A cluster also holds two flops, enough for a small state
machine or a pipeline stage added to one path.

The clusters stand on a checkerboard over the level's own rows, outside each
SRAM or partition and its 1.08 um halo: a cluster in every other cell of a
square grid, at the free place nearest the cell's middle. On such a
checkerboard every point lies within one cell pitch of a cluster in Manhattan
distance, which is the distance that a new wire runs. Where a point beside a
macro is still too far, the flow adds a cluster there. At the top no cluster
stands within 4.32 um below a partition, where the buses drop to its pins.

.. list-table:: Spares by level
   :header-rows: 1

   * - Level
     - Cell pitch (um)
     - Reach (um)
     - Clusters
     - Cells
   * - Slice
     - 18
     - 20
     - 17
     - 340
   * - Scheduler
     - 18
     - 20
     - 25
     - 500
   * - Top, own rows
     - 28
     - 30
     - 48
     - 960

The reach is the largest Manhattan distance from any point of the level's
rows to the centre of its nearest cluster, measured on the final layout. At
20 um a new wire adds a few picoseconds and about 4 fF, so a spare can join
any path with the slack that the levels keep. The top's own logic is mostly
repeaters along the spine and the channels, which a change meets on long
wires anyway, so a wider reach serves there.

Every input of a spare gate, and the data, scan enable and scan input of a
spare flop, is tied low through its cluster's tie cell, and every output is
open. A change cuts a spare's inputs off the tie net and wires them to their
new sources. Each spare flop's clock pin sits on the ``core_clk`` tree from
the start, so the tree builder clocks it with the registers around it, and a
change that uses it needs no new clock wire and no new or moved tree cell.
A register of the ring clock instead moves the clock pin by metal to the
nearest ``ring_clk`` leaf net, which adds one load to that leaf. The design's
flops have no reset pin (resets are synchronous, through logic), so a spare
flop that needs a reset takes it through a spare gate ahead of its data pin,
wired to the local synchronized reset. The gates and the tie nets are kept
from repair, so no stage resizes, buffers or removes them. The flops are
not, because the tree builder cannot take a kept flop onto its tree.

The spare flops are outside the scan chains, with their scan enable and scan
input tied low. A flop that a change puts to use stays outside them, and its
own faults then go untested by scan, unless the change also splices it into
its chain in metal: the previous flop's output to its scan input, its output
to the next flop's scan input, and its scan enable to ``scan_en``. The scan
shift check counts a spliced flop with its chain. Unused spares add faults
that no test can reach (tied inputs, open outputs), and they remove no test
of the design's own logic.

The spares are added in the layout, after the first global placement, so
the utilization at RTL freeze stays that of the frozen netlist. The README
gives each level's spares and its placed density with them.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M5. The top routes signals up to M7, with
long runs east and west on M6 over the partitions and drops on M7. M8 and M9
carry only power. As built, no level lays a signal wire on M1 (the detailed
router's M1 doglegs broke the sign-off deck, run R014). From release 1.3 on,
the buses between the scheduler and the slices keep to M6 and M7 outside the
via stacks at their pins and repeaters (grebe-ccu bus plan, "As routed"), and
the top's clock trees keep to M4 and M5, the layers of the partitions' pins,
so that their double-spaced wires leave M6 to the buses in the gcell row over
the partitions' south edges (run R018).

Every level has M1 and M2 followpins. Each partition has vertical M5 straps
and horizontal M6 straps, and offers its supply pins on M6. The M6 straps must
leave at least 80% of the M6 tracks free for the top. A pair of 0.288 um
straps every 4.32 um blocks about 12 of the 67 M6 tracks in that pitch (18%),
which meets this. The top carries power on an M8 and M9 mesh, joined to the
partitions' M6 straps and to the straps of its own regions by via stacks
through M7.

Static IR drop must stay within 3% a rail across the hierarchy. The drops of
the levels add, so the limit is split as 1% inside each partition, from its M6
supply pins to its cells, and 2% in the top, from the mesh to the partitions'
pins and the top's own cells. The analysis counts 2 mW for each SRAM. The kit's
SRAM view also carries an internal energy of 1.345 pJ a clock edge on each of
its two clocks (about 4.5 mW at 830 MHz), so the flow gives the drop analysis
a build-time copy of the view without internal power. Every figure that rests
on that view is an estimate.

Clocking
--------

``core_clk`` enters at the middle of the south edge and runs along the spine
as a trunk, east and west, to each partition's clock pin on its south edge,
routed on M4 and M5.
Each partition builds its own tree to one insertion-delay target, and the top's
tree balances its own registers and the trunk to the same target, so the port
registers on both ends of every bus see nearly the same clock arrival. The
target is the larger of the two partitions' insertion delays from their first
clock tree runs.

``ring_clk`` enters on the north edge toward the west and runs along the north
strip and down the channel west of each partition to its ``ring_clk`` pin on
the lower part of its west edge. At a period of 10 ns the ring's skew has
ample margin.

In ``shift`` mode both clocks run at 10 ns through the same trees, and every
clock gate is held open by ``scan_en | test_mode``.

Latency budgets
---------------

Cycle 0 is the cycle whose starting edge registered the event at the block's
port, as in the interface specification, section "Units and numbers". A mark
must reach its updated calendar entry within 15 cycles, and a grant must reach
the owning slice's bytes-in-flight update within 9, both without contention.

.. list-table:: Mark to updated calendar entry, waiting or eligible destination
   :header-rows: 1

   * - Stage
     - Cycles
   * - West input register, steering into the top's queue for the slice
     - 2
   * - Top queue to the slice's input register
     - 1
   * - Rate pipeline, input register to the output register of the reschedule
     - at most 8
   * - Hop to the scheduler's input register
     - 1
   * - New calendar entry written (slot read, then written with the ID)
     - at most 2
   * - Total
     - at most 14

An empty mark queue in the slice passes a record straight on, so it adds no
cycle. The cycle to spare covers one turn lost to a pending notice in the rate
pipeline's rotation.

For an out destination the token sits in the slice as a pending notice. The
record is merged with that notice and both go through the rate pipeline as one
operation, which sends the insert with the new rate.

.. list-table:: Mark to updated calendar entry, out destination
   :header-rows: 1

   * - Stage
     - Cycles
   * - West input register, steering into the top's queue for the slice
     - 2
   * - Top queue to the slice's input register
     - 1
   * - Record and pending notice as one operation, to the insert's output register
     - at most 8
   * - Hop to the scheduler's input register
     - 1
   * - Insert written, destination waiting
     - at most 2
   * - Total
     - at most 14

A record does not wait for a notice of its destination that is already in the
rate pipeline. It enters behind the notice, takes the notice's new departure
when that writes back, and sends a reschedule. The reschedule follows the
notice's insert on the same slice stream, so the scheduler already holds the
destination as waiting and writes the new entry at once, within the same 14
cycles. A notice that reaches the slice while a record of its destination is
already in the pipeline waits for the record. That is contention in the sense
of the interface specification, section "Latency bounds", and takes two passes.

.. list-table:: Grant to bytes-in-flight update
   :header-rows: 1

   * - Stage
     - Cycles
   * - Notice register beside the grant register to the slice's input register
     - 1
   * - Window pipeline, read to write
     - at most 4
   * - Total
     - at most 5

Within a window bank a grant goes ahead of an acknowledgment, so this path
never waits for one.

Token loop and the rate of one destination
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A destination can be granted again only after its insert has come back and
drained.

.. list-table:: Token loop
   :header-rows: 1

   * - Step
     - Cycles
   * - Grant to the notice taken by the slice's rate pipeline (pending from ``g + 2``)
     - 2 to 3
   * - Notice taken to the insert written in the calendar
     - 12
   * - Insert written to the drain's read of its slot, the slot after the drain pointer
     - 1 to 2 at ``SLOT_CYCLES`` 2
   * - Drain read to the grant register
     - 6
   * - Total
     - about 22

One destination is therefore granted about once in 22 cycles at most,
whichever slice holds it (``test=token_loop`` measures 22.0 in every slice).
Full grant rate needs at least 22 active destinations with open windows, and
credits on their channels, at every moment. Twenty-four destinations spread
evenly over the slices and VCs give 1,000 grants in every 1,000 cycles
(``test=full_rate``). The destination's own pace is at most one flit a slot (a gap of at
least 16 sixteenths), which at ``SLOT_CYCLES`` up to 8 is never the tighter
limit.

Window overrun
~~~~~~~~~~~~~~

A window is open while bytes in flight are below the limit. The grant's
update is written within 5 cycles of the grant. The status update that it
causes leaves the slice's output register in the next cycle and reaches the
scheduler's input register, and so its table, one cycle later, within 7 cycles
of the grant. Even the shortest token loop, with the rate pipeline's SRAM read
and write, is longer than 7 cycles. A destination granted with one byte of room left therefore takes at
most one flit beyond its limit, and bytes in flight never exceed the limit by
256 or more.

Throughput and load
-------------------

The sustained workload is one mark, one acknowledgment and one grant in every
cycle. Full rate assumes that each stream spreads over the slices so that no
slice needs more than one rate operation a cycle on average.

.. list-table:: Load on one slice under the sustained workload
   :header-rows: 1

   * - Resource
     - Load a cycle
     - Capacity a cycle
   * - Rate pipeline (a quarter of the records and of the grant notices)
     - about 0.5, up to 0.75 with uneven spread
     - 1
   * - Each window bank (a quarter of the grants and acknowledgments, over two banks)
     - about 0.25
     - 1
   * - Messages to the scheduler (inserts and reschedules)
     - about 0.375
     - 0.8 (4 credits over a 5-cycle loop)
   * - The slice's lane into the scheduler's destination table (messages and drained groups)
     - about 0.72 (0.36 messages and 0.35 drained groups)
     - 1

The lane is the resource that binds first when load gathers in one slice.
Every grant costs it two cycles, one for the insert and one for draining that
entry later, and every reschedule costs two more, so one slice carries at most
one grant every two cycles. With all traffic driven into one slice, that
slice therefore grants one flit every two cycles. Its messages then wait in
the scheduler, its credits run out, and the rate pipeline takes new
operations only as places in its output queue come free, giving records and
notices alternate turns. The slice then accepts about one mark every four
cycles. Acknowledgments take one a cycle from one queue and wait while a
grant uses their bank, so about three in four cycles carry one. Nothing is
lost, because a notice is a pending bit and a record waits in its queue and
then in the top's queue. The rules that the bench checks are stated in the
interface specification, section "Load on one slice". Under the sustained
workload the rule gives ``2 * (g + r) = 2 * (0.25 + 0.125) = 0.75`` for the
lane of each slice, and the lane is busy in about 72% of cycles in
``test=workload``, because two entries of one destination in one slot drain as
one group. A queue of three drained groups for each slice lets the grouping
stage go on to the next slot while one slice's lane is still busy, so the
drain keeps pace with the slot count and full rate is not affected.

Calendar wheel capacity
~~~~~~~~~~~~~~~~~~~~~~~

The wheel has 512 slots of five entries, and the time base moves one slot
every ``SLOT_CYCLES`` cycles, so it drains at most 5 / ``SLOT_CYCLES`` entries
a cycle. The sustained workload needs about 1.5 a cycle, one insert for every
grant and one reschedule for about every second mark. A slot drained with
fewer than five entries loses the rest of its room for good.

.. list-table::
   :header-rows: 1

   * - ``SLOT_CYCLES``
     - Entries a cycle
     - Grant rate, workload mix
     - Grant rate, no marks
     - Full rate specified
     - Slowest pace (cycles a flit)
   * - 1
     - 5.0
     - 1
     - 1
     - not allowed
     - 511
   * - 2 (reset value)
     - 2.5
     - 1
     - 1
     - yes
     - 1,022
   * - 3
     - 1.67
     - 1, with 11% room
     - 1
     - no
     - 1,533
   * - 4
     - 1.25
     - at most 0.83
     - 1
     - no
     - 2,044
   * - 5
     - 1.0
     - at most 0.67
     - 1 only with every slot full
     - no
     - 2,555
   * - 6
     - 0.83
     - at most 0.56
     - at most 0.83
     - no
     - 3,066
   * - 7
     - 0.71
     - at most 0.48
     - at most 0.71
     - no
     - 3,577
   * - 8
     - 0.63
     - at most 0.42
     - at most 0.63
     - no
     - 4,088

The grant rates are upper bounds that assume every drained slot is full. Full
grant rate is specified only for ``SLOT_CYCLES`` up to 2, because at 3 the
11% of room does not cover slots drained part full. The slowest pace is an
entry 511 slots ahead of the drain pointer, the farthest that the scheduler
places one.

Memory port use
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Contents
     - Use a cycle
     - Under the sustained workload
   * - 2 per slice, rate
     - rate word, even and odd local IDs
     - 1 read and at most 1 write for the pipeline's one operation
     - 0.5 to 0.75 operations over both banks
   * - 2 per slice, window
     - window word, even and odd local IDs
     - 1 read and 1 write per bank
     - about 0.25 operations per bank
   * - 4 in the scheduler, calendar
     - one slot a word, banked by ``slot[1:0]``
     - 1 read and 1 write per bank
     - about 0.49 reads and 0.48 writes per bank, evenly over the four

The calendar's drain reads and clears about 0.5 slots a cycle at
``SLOT_CYCLES`` 2, and each insert or reschedule takes one read and one
write. Under the sustained workload almost every entry is already due. Slice
0's due entries go to the slot after the drain pointer, and those of slice
``k`` go there too when no other lane's message or waiting entry stands in
their way in that cycle, else to the slot ``k`` further (interface
specification, "Calendar rules"). The four lanes' due entries thus spread over the
banks instead of queueing on the bank of the slot after the drain. The
insert lanes lose their bank on up to 11% of their reads, mostly for entries
that already wait, and slice 2's lane, whose further slot shares its bank
with the drain's read when a drain is planned, on 8 to 16%
(``test=workload``, seeds 1 to 3). The clear sweep after a
core reset uses every write port for 128 cycles. Probes and destination
commands use a cycle that the pipelines leave free, and complete within 64
cycles.

Queue and credit sizing
~~~~~~~~~~~~~~~~~~~~~~~

Every bus between partitions starts and ends at a register, so a credit
returns to its sender no sooner than this loop allows.

.. list-table:: Credit loop
   :header-rows: 1

   * - Step
     - Cycles
   * - Sender's output register to the receiver's input register
     - 1
   * - Receiver's queue to its consumer
     - 1
   * - Credit register in the receiver
     - 1
   * - Hop to the sender's credit register
     - 1
   * - Sender's counter updated and the credit spent again
     - 1
   * - Round trip
     - 5

Each slice holds a mark queue and an acknowledgment queue of 8
(``SLICE_QUEUE_DEPTH``), and the top starts with 8 credits for each after a
core reset. Five credits keep one record a cycle flowing into a slice, and the
other three let three records wait while the rate pipeline serves notices,
before the top holds back. The top's own queues absorb the rest of a burst, so
``mark_ready`` and ``ack_ready`` stay high under the sustained workload.

The scheduler holds one input queue of 4 (``SCHED_QUEUE_DEPTH``) for each
slice. Four credits over the 5-cycle loop let a slice send 0.8 messages a
cycle, twice the 0.375 that it sends under the sustained workload. The four
queues together feed the calendar about 1.5 messages a cycle.

A station on a bus adds one cycle each way to its loop. One station on the
records' path makes the loop 7 cycles, still within the 8 credits, and on the
scheduler's path it leaves 4 / 7, or 0.57 messages a cycle per slice.

Word formats
------------

The rate word holds one destination's pacing state in 64 bits.

.. list-table:: Rate word
   :header-rows: 1

   * - Field
     - Bits
     - Width
     - Range and what it covers
   * - rate
     - 11:0
     - 12
     - 8 to 4,095 in 1/4096 flit a slot, from one flit in 512 slots to one a slot
   * - gap
     - 24:12
     - 13
     - ``floor(65535 / rate)``, from 16 at rate 4,095 to 8,191 at rate 8 (511.9 slots)
   * - alpha
     - 32:25
     - 8
     - mark fraction in 1/256, which never exceeds 241
   * - rtt
     - 42:33
     - 10
     - RTT average in units of 16 timestamp ticks, saturating at 1,023 (16,368 ticks), the unit of ``DELAY_TARGET``
   * - dep
     - 58:43
     - 16
     - departure in 1/16 slot modulo 4,096 slots
   * - last_inc
     - 63:59
     - 5
     - update period of the last increase, modulo 32
   * - Total
     -
     - 64
     -

The widths add to 12 + 13 + 8 + 10 + 16 + 5 = 64. The gap at the lowest rate
is 8,191, the largest 13-bit value. The mark fraction moves by
``(256 - alpha) >> 4`` on a marked record, which is 0 once alpha exceeds 240,
so from 0 it climbs to 241 at most and a cut takes less than 241 / 512 of the
rate. The RTT sample is clamped to 1,023 before the average, so the average
never leaves 10 bits.

The departure wraps every 4,096 slots. A departure in flight lies at most one
gap (511.9 slots) ahead of ``now``, well inside the forward half of that range.
The clamp reads ``x - now`` as a signed 16-bit value, so a departure more than
2,048 slots in the past reads as lying in the future and is clamped to
``now + gap``. Such a destination waits at most one gap longer than it should.
At ``SLOT_CYCLES`` 2, 2,048 slots is 4,096 cycles.

The period count ``p = (T >> PERIOD_SHIFT) mod 32`` counts at most 31 update
periods between two records of a destination, and a destination silent for 32
or more periods gets its increases modulo 32. At ``PERIOD_SHIFT`` 6 (the reset
value) a period is 64 slots, so 32 periods are 2,048 slots. ``T`` has 16 bits,
so ``T >> PERIOD_SHIFT`` runs through all 32 values of ``p`` only for
``PERIOD_SHIFT`` up to 11. At 12 it would have 16 values and wrap to 0 after
15, so a record just after a wrap of ``T`` would count 17 periods instead of 1.
``PERIOD_SHIFT`` is therefore limited to 11, and larger values are rejected.

The window word uses 42 of its 64 bits: bytes in flight (21), limit (20) and
the last status sent (1). Bytes in flight can exceed a limit of at most
2^20 - 1 by less than one flit, and 2^20 + 255 fits in 21 bits. A calendar
word holds a count (3 bits) and five 10-bit IDs, 53 bits in all.

Partition port budgets
----------------------

The bus plan (document *grebe-ccu bus plan*) puts every bus between partitions
on register-to-register hops through the top with no stations. The longest hop
runs from the scheduler's east corner to slice 0 near the west column, about
370 um east and west, plus the drops into the spine and the detours, about
450 um in all. A wire on M6 with repeaters in the channels and the spine costs
about 0.5 ps a micron at the slow corner, so the hop takes about 225 ps. With
the via stacks down to the M5 pins at both ends it is budgeted at 250 ps.

The remaining 955 ps of the 1,205 ps cycle are split equally between the
sending and the receiving partition, 477.5 ps each. That share holds the
clock-to-output or the setup time, the pin's buffer, the 30 ps uncertainty
and the skew between the two ends. A port that is registered at the pin uses
little of it, so most of each share is margin for the top's wire. Each partition's
constraints set the outside of its ports to the period less its share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Inside the partition
     - Outside the partition
   * - Core buses between partitions and ``core_rst_n``
     - 477.5 ps
     - 727.5 ps
   * - Ring ports and ``ring_rst_n``, on 10 ns
     - 4,875 ps
     - 5,125 ps
   * - Scheduler ``grant_*`` out
     - 390 ps
     - 815 ps
   * - Scheduler ``credit_return`` in
     - 250 ps
     - 955 ps
   * - ``scan_in`` and ``scan_out``
     - 60% of the period
     - 40% of the period

The ring uses the same split of its own period. The packer interface leaves
420 ps inside the block (1,205 ps less 785 ps). On the grant outputs the
top's part of it is only the run across the 6 um east column with its via
stacks, taken as 30 ps, so the scheduler keeps 390 ps. On ``credit_return``
the top's layout, kept since release 1.3, holds an input buffer and up to
three hold buffers on each bit, up to 136 ps from the block's east pins to the
scheduler's pins in flat timing, so the scheduler keeps 250 ps there and
leaves the top 170 ps. Port budgets count from the mean clock arrival at
the level's registers, so insertion delay is not part of them and skew is.

Flat timing across the levels, with the extracted parasitics of every level,
checks these budgets, and the bus plan gains a station only where that timing
asks for one.
