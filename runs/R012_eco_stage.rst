R012: the ECO stage on the routed database
==========================================

The flow had no stage after detailed routing, so the last violations of a
layout could only be mended by running routing again. Stage ``5_5_eco``
(``flow/eco.tcl``, ``make eco LEVEL=...``) now runs at every level between the
filled, routed database and the final one, and the GDS, netlist, parasitics
and views come from its database.

The stage reads the parasitics that the fill stage extracted from the routed
wires, one file a corner, and notes every cell's master and place and every
net's pins. It takes the fill out, repairs slew, capacitance and fanout, then
setup and hold to its own margins, with the port buffers held, and legalizes. It compares the cells and nets with its notes,
takes up the wires of every net whose pins changed or that touches a resized
or moved cell, closes the incremental global route and routes those nets in
detail. The fill goes back in, the supplies are joined and checked, and the
router's checker counts what is left. The stage ends on the same checks as
detailed routing, router violations included.

It writes ``5_5_eco_changes.txt`` with one line for each added, removed,
resized and moved cell, or the line ``eco: no change`` when every limit and
margin already holds, and then skips the routing. ``5_5_eco_before`` and
``5_5_eco`` give timing before and after on the extracted wires.

First run, to the flow's margins
--------------------------------

The first version repaired to the flow's own margins (setup 10 ps, hold
20 ps). Run on the layouts of commit 338c0c4, the flow of R011, it found hold
at the fast corner below 20 ps at every level and added hold buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - Changes
     - Setup SS before / after (ps)
     - Hold FF before / after (ps)
     - Router violations after
     - Time
   * - ``ccu_slice``
     - 346 added, 84 resized, 859 nets routed again
     - +57.3 / +32.4
     - +15.5 / +20.0
     - 0
     - 20 s
   * - ``ccu_sched``
     - 511 added, 72 resized, 1,166 nets routed again
     - +45.8 / +45.9
     - +12.5 / +20.6
     - 0
     - 24 s
   * - ``grebe_ccu``
     - 1,347 added, 460 resized, 3,298 nets routed again
     - +99.1 / +99.1
     - +17.0 / +21.9
     - 0
     - 24 s

The slice gave 25 ps of setup for its hold buffers, within the 10 ps margin
that the hold repair keeps. The incremental global route of each stage stored
no congestion marker of its own, as the router's log says. The markers it reports come from
the full route before it.

On the next top layout (commit 9e24215) the same margins added 1,572 cells
and 425 resizes, and the detailed route left three M1 spacing violations at
two buffers between the grid's rails at the top edge of the spine: two M1
metal spacing and one M1 corner spacing violation, all three between
(231.86, 14.53) and (233.01, 14.54), where the router's log found the pins or
wires hemmed in by obstructions or supply wires.

A second detailed route from the wires laid did not clear them, so the stage
failed its checks, as it should.

Margins of the stage
--------------------

The stage now mends what would fail sign-off: setup to 0 ps and hold to 5 ps,
which covers the few ps between the flow's extraction and sign-off's (R009
read hold at the fast corner 0.4 ps better in sign-off than in the flow on the
slice). The padding to 20 ps stays in the repairs before routing. It still
routes a second time where the first route leaves violations. On commit
f833194 it made these changes:

.. list-table::
   :header-rows: 1

   * - Level
     - Changes
     - Setup SS / hold FF after (ps, flow)
   * - ``ccu_slice``
     - 5 cells added, 2 resized, 14 nets routed again
     - +57.3 / +16.6
   * - ``ccu_sched``
     - 1 cell added, 2 nets routed again
     - +34.9 / +14.9
   * - ``grebe_ccu``
     - no change
     - +40.3 / +16.2

Not checked here: the stage has not met a layout with a setup violation left,
so its setup repair has only run on layouts that met setup.
