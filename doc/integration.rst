grebe-ccu integration notes
===========================

grebe-ccu sits in the strip between the link PHY and the packer of one
scale-up link endpoint and paces injection for its two 8-lane ports. It takes
feedback records and acknowledgments from the link receive layer on its west
edge, grants flits to the packer on its east edge, and is configured over the
register ring on its north edge. Clocks, resets and scan enter on the south
edge. These notes cover what you need to place and connect the block. Its
ports and registers are specified in the *grebe-ccu interface specification*,
and its floorplan and budgets in the *grebe-ccu plan*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Functional mode
     - Scan shift
   * - ``core_clk``
     - south, at the middle
     - 830 MHz (1,205 ps)
     - 100 MHz
   * - ``ring_clk``
     - north, toward the west
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz
   * - ``core_rst_n``
     - south
     - asynchronous, active low
     - bypassed in ``test_mode``
   * - ``ring_rst_n``
     - north
     - asynchronous, active low
     - bypassed in ``test_mode``

Each clock drives a tree inside the block. The insertion delay from the clock
port to the registers behind the block's ports, as extracted from the layouts
of release 1.3 (commit 875a14a, run R018, ``make clock_report``), is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner (SS), mean (min to max)
     - Fast corner (FF), mean (min to max)
   * - ``core_clk``
     - 527.4 ps (514.4 to 544.7)
     - 282.2 ps (274.7 to 288.8)
   * - ``ring_clk``
     - 526.9 ps (518.0 to 532.7)
     - 301.6 ps (295.7 to 306.4)

The port budgets below count from these arrivals, and the Liberty views carry
them in their arcs.

The block synchronizes both resets itself, and you may assert either one alone
at any time. A ring reset drops the frames on the ring and leaves the core
running. A core reset clears all pacing, window and scheduler state. After it
ends, the block clears its SRAMs for 128 cycles, with ``mark_ready`` and
``ack_ready`` low, and grants stay off until software writes 1 to ``START``.

Each reset acts only on rising edges of its own running clock, so hold
``core_rst_n`` low for at least three rising edges of ``core_clk``, and
``ring_rst_n`` for at least three rising edges of ``ring_clk``. A shorter pulse
may be missed. A reset given while its clock is stopped is not seen at all, and
a core reset missed in this way starts no SRAM clear sweep.

The packer's credit state must restart with the core reset. Drive the packer's
credit logic from the same reset as ``core_rst_n``, so that it forgets every
flit granted before the reset. The block ignores ``credit_return`` from the
reset until ``START`` and then loads each counter from ``INIT_CREDIT``, so a
return for a flit granted before the reset would give a channel a credit for
which the packer has no room.

After a core reset, software brings the block up in this order:

#. Read the top's ``ID`` until the access returns without an error response,
   which it does once the clear sweep has ended.
#. Write ``SLOT_CYCLES`` if the reset value of 2 does not suit. Full grant
   rate needs the reset value of 2, and a write of 1 is rejected.
#. Write ``INIT_CREDIT`` of each VC to the number of flits that the packer
   can hold for that VC, at most 255.
#. Write each slice's ``AI_STEP``, ``PERIOD_SHIFT`` and ``DELAY_TARGET`` if
   their reset values do not suit.
#. Enable each destination by writing ``DEST_RATE`` and ``DEST_LIMIT`` in its
   slice and then ``DEST_CTRL`` with command 1 and its local ID.
#. Write 1 to ``START``.

A destination command completes within 64 core cycles, far less than one ring
access, so the next command can follow as soon as the response arrives. Full
grant rate needs at least 16 enabled destinations with open windows.

Port timing budgets
-------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Input delay
     - Output delay
     - Left inside the block
   * - Receive-layer streams
     - ``mark_valid``, ``mark_data``, ``mark_ready``, ``ack_valid``, ``ack_data``, ``ack_ready``
     - west
     - 470 ps
     - 470 ps
     - 735 ps
   * - Packer grants
     - ``grant_valid``, ``grant_vc``, ``grant_dest``
     - east
     -
     - 785 ps
     - 420 ps
   * - Packer credit returns
     - ``credit_return``
     - east
     - 785 ps
     -
     - 420 ps
   * - Register ring
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - north
     - 4 ns
     - 4 ns
     - 6 ns of the 10 ns ``ring_clk``
   * - Scan, in shift mode
     - ``scan_in``, ``scan_out``
     - south
     - 4 ns
     - 4 ns
     - 6 ns of the 10 ns shift clock

Delays count from the mean arrival of the clock at the block's registers, so
the block's own insertion delay is not part of them. The minimum input and
output delay is 0 on every port, and clock uncertainty is 30 ps for setup and
10 ps for hold. The packer's 785 ps leave the block 420 ps because the packer
uses grants late in its cycle. ``grant_*`` therefore come straight from the
output registers of the scheduler next to the east edge, and ``credit_return``
is registered at the east edge before use. ``mark_ready`` and ``ack_ready``
come from registers at the west edge, and every input is registered there.

Pins
----

Pins are on M4 on the west and east edges and on M5 on the north and south
edges. The packer's pin order is kept on the east edge, north to south, with
each bus from bit 0.

.. list-table:: East edge, north to south
   :header-rows: 1

   * - Position
     - Pins
   * - 1
     - ``grant_valid``
   * - 2 to 4
     - ``grant_vc[0]`` to ``grant_vc[2]``
   * - 5 to 14
     - ``grant_dest[0]`` to ``grant_dest[9]``
   * - 15 to 22
     - ``credit_return[0]`` to ``credit_return[7]``

The west edge carries ``mark_*`` and ``ack_*``. On the north edge
``ring_in_*``, ``ring_clk`` and ``ring_rst_n`` lie toward the west and
``ring_out_*`` toward the east. The south edge carries ``core_clk`` at its
middle, ``core_rst_n`` and the test ports. The LEF gives every pin's position.

Register ring
-------------

The ring carries one 48-bit frame per ``ring_clk`` cycle through six nodes:
the top (node 0), slices 0 to 3 (nodes 1 to 4) and the scheduler (node 5).
Each node passes a frame on after one cycle, takes a request addressed to it
off the ring and later puts its response on the ring.

Issue one access at a time and wait for its response before the next. A node
handles one access at a time, and a request that reaches a busy node is
answered at once with an error response and has no effect. An access also
returns an error response while the core is in reset or in its clear sweep,
and when a reset cuts it off. Software should read every response's error bit.

The node numbers are the same in every grebe-ccu, and the first node on a ring
that matches takes a request. Each block therefore needs a ring of its own, or
a ring master that selects the block.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flops
   * - 0
     - ``core_clk``
     - ``scan_in[0]``, ``scan_out[0]``
     - 5,583
   * - 1
     - ``core_clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 5,587
   * - 2
     - ``core_clk``
     - ``scan_in[2]``, ``scan_out[2]``
     - 5,587
   * - 3
     - ``core_clk``
     - ``scan_in[3]``, ``scan_out[3]``
     - 5,587
   * - 4
     - ``ring_clk``
     - ``scan_in[4]``, ``scan_out[4]``
     - 609

Every chain inverts, since the kit's scan flop has only an inverted output,
so a bit comes out inverted after as many shifts as its chain has flops. The
lengths are those of release 1.7, where a shift simulation of the routed
netlist passed each chain through end to end (``make signoff_scripts``, run
R022). Release 1.4 spliced the spare flop that holds each slice's new
``STATUS`` bit into chain 2; the other spare flops are in no chain. The
scheduler of releases 1.5 to 1.7, laid out anew, puts 28 more flops into
each of chains 0 to 3 than release 1.4's.

Shift at 100 MHz (10 ns) on both clocks with ``scan_en`` and ``test_mode`` high.
``test_mode`` bypasses the reset synchronizers, and with ``scan_en`` it holds
every clock gate open. Each chain runs from its ``scan_in`` pin through every
partition, west to east, then through the top's own flops to its ``scan_out``
pin, and never mixes clock domains. In functional mode hold ``scan_en`` and
``test_mode`` low. The hand-off netlist gives each chain's order and length.

Power
-----

The block carries its power on an M8 and M9 mesh of 1.6 um straps at a
21.6 um pitch, with M7 straps below it that join the partitions' M6 straps.
Its LEF gives VDD and VSS as those M8 and M9 straps, and obstructions on M1 to
M7 over the whole block. Connect the chip's VDD and VSS to the straps on M9 or
M8. The chip may route its own signals on M8 and M9 between the straps.

Static drop is held within 3% a rail from the block's supply pins to its
cells, with 2 mW counted for each of its twenty SRAMs. The limit is split into
1% inside each partition, from its M6 straps, and 2% in the top, from the M8
and M9 pins to the partitions' straps and the top's own cells, and the drops
of the levels add. The chip's own drop to the block's pins comes on top.

.. list-table:: Static drop of release 1.7 (run R022), each SRAM at 2 mW (estimate)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
   * - ``ccu_slice``, from its M6 straps
     - 0.27%
     - 0.18%
     - 1%
   * - ``ccu_sched``, from its M6 straps
     - 0.37%
     - 0.35%
     - 1%
   * - ``grebe_ccu``, from its M8 and M9 pins to the partitions' straps and its own cells
     - 0.96%
     - 0.85%
     - 2%
   * - Worst total, the top's worst and the worse partition's added
     - 1.33%
     - 1.19%
     - 3%

Layers
------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1
     - cell pins and supply rails; no signal wire at any level, which reaches cell pins by vias from M2
   * - M2 to M5
     - signals and clocks inside the partitions; the partitions' M2 supply rails and M5 straps (every 5.4 um)
   * - M2 to M7
     - the top's signals, and its clock trees on M4 and M5 only; the buses between the scheduler and the slices run on M6 over the partitions and drop on M7 to their pins and to their repeaters in the spine, and use the lower layers only in the via stacks
   * - M5, M6
     - the top's own supply straps in its spine and west column (M5 every 21.6 um, M6 every 10.8 um)
   * - M6
     - the partitions' supply straps (pins of their abstracts)
   * - M7
     - the top's supply straps
   * - M8, M9
     - the block's supply mesh and pins

Hand-off views
--------------

``make handoff`` builds these views from a clean checkout with the installed
tools, under ``build/grebe_ccu/final/``, and lists them with their sizes and
checksums in ``files.txt`` there. The partitions' own views stand under
``build/ccu_slice/final/`` and ``build/ccu_sched/final/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the whole block's layout, with both partitions merged in; the SRAMs are empty cells, since the kit has no layout for them
   * - LEF
     - the block's outline, signal pins on the edges as placed, supply pins on M8 and M9 and obstructions on M1 to M7
   * - Liberty
     - timing of the block's ports at the slow (SS, 0.63 V, 100 C), typical (TT) and fast (FF) corners, each written with that corner alone
   * - Netlist
     - the routed Verilog netlist, with the partitions as instances and the scan chains stitched
   * - SPEF
     - extracted parasitics of the top for each corner; the kit has one set of extraction rules, so the corners' files are alike
   * - SDC
     - the block's constraints in functional and shift modes, written out from the final database, with the port budgets above

Release 1.7 lays the scheduler out anew, with every mask of its own, as
releases 1.5 and 1.6 did, from release 1.6's RTL, with its stages on the
buses to and from the slices laid out for the coupling on the top's wires. The scheduler keeps release 1.4's
pins, so its LEF, and with it the block's outline, pins, supply pins, LEF,
constraints and the top's own cells and wires, stay as they are in releases
1.4 to 1.6. The block's GDS changes in the scheduler's layout that it holds,
and its Liberty in the scheduler's timing (the top's worst setup and hold
slack are +78.6 and +9.8 ps, run R022). Its netlist and SPEF are release
1.4's, which are release 1.3's, and the slice is release 1.4's, which is
release 1.3's slice changed in metal and vias alone for its ``STATUS`` bit 1.
Release 1.4 builds from its own commit (``make release_1_4_handoff``) under
``build/release_1_4/src/build/``, building release 1.3 inside it, and
releases 1.2 and 1.1 from theirs (``make release_1_2_handoff``) under
``build/releases_1_1_1_2/src/build/``. Every level carries spare cells (the
plan, "Spare cells"), so a later fix can also be made in metal and vias
alone.

The figures that rest on the SRAMs' timing or power view are estimates,
because the kit gives only a typical view: every timing path into or out of an
SRAM (derated by 10% at the slow and fast corners), the power of each level
and the static drop.
