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
setup and hold to the flow's own margins (10 ps and 20 ps), with the port
buffers held, and legalizes. It compares the cells and nets with its notes,
takes up the wires of every net whose pins changed or that touches a resized
or moved cell, closes the incremental global route and routes those nets in
detail. The fill goes back in, the supplies are joined and checked, and the
router's checker counts what is left. The stage ends on the same checks as
detailed routing, router violations included.

It writes ``5_5_eco_changes.txt`` with one line for each added, removed,
resized and moved cell, or the line ``eco: no change`` when every limit and
margin already holds, and then skips the routing. ``5_5_eco_before`` and
``5_5_eco`` give timing before and after on the extracted wires.

Results
-------

Run on the layouts of commit 338c0c4, the flow of R011. At every level the
repair met hold at the fast corner with less than the flow's margin of 20 ps
on the routed wires, and added hold buffers.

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
no congestion marker of its own (GRT-1279). The markers it reports come from
the full route before it.

Not checked here: the stage was not run on a layout with a setup or slew
violation left, so those repairs have only run on layouts that met them.
