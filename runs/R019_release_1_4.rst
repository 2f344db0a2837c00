R019: release 1.4, STATUS bit 1 of the slice in metal alone
===========================================================

Release 1.4 adds bit 1 to the slice's ``STATUS`` register: it is set when the
rate pipeline drops a record because its destination is not enabled, and a
write of 1 clears it (interface specification, "Slice registers" and "Rate
pipeline rules"). Until now such a record was dropped without trace. The
change is made as a production metal-only change on release 1.3's routed
slice: every cell master and place of release 1.3 stays, fill too, the new
logic is built from the spare cells already on the die, and only the nets
that the change touches are routed again, below M5. The scheduler and the
top are release 1.3's. Every level was built and signed off from a clean
checkout of commit 065d645 with an empty ``build/`` (``make signoff``, then
``make release``), and that commit is release 1.4.

The change in the RTL
---------------------

``ccu_rate`` already decides, for the record at the head of its queue,
whether it enters the pipeline or is dropped (``take_record`` with the head's
enabled flag). It now gives ``record_drop``, a record taken while its
destination is not enabled, to ``ccu_slice_regs``, which holds
``status_dropped``: set by a drop, cleared by an accepted write to
``STATUS`` with data bit 1, a drop winning when both fall in one cycle, and
read as bit 1. Nothing else changed: no port, no other register, no
latency and no station on the mark path. The specification states the bit,
the rule for a drop and a clear in one cycle, and what a write to a
``RW1C`` register does.

The netlist patch
-----------------

``make spare_eco LEVEL=ccu_slice`` derives the patch from the RTL, in these
steps (``flow/release_1_4.mk``):

1. The tree's RTL is synthesized as usual (15,427 cells and 3,616 flops,
   against 15,397 and 3,615 in release 1.3).
2. ``scripts/eco_spares.py`` simulates release 1.3's routed netlist and the
   new synthesis from the same 4,096 random register states (in eight
   blocks of different bias), and names the registers that only the new
   netlist has: ``u_regs.status_dropped``. Its next-state cone is walked back
   from its data pin to nets whose value the routed netlist already has.
   For each point where a comparison of the two netlists has found a
   difference, the script looks for states that tell the two apart, adds
   4,096 states near them, and finds the fewest routed nets that, with the
   point's old data and the new register, give the new data on every state.
3. The patch is written as a small module over those nets and synthesized
   onto the masters of a spare cluster alone. Each gate takes a spare of its
   master from the cluster nearest the nets that it joins, then the next.
4. A copy of the routed netlist with the patch in place is compared with the
   new synthesis register by register, with the unused spare flops left
   out. Where a point still differs, it joins the list and the plan is
   derived again, for up to three rounds.

In R019 the first round planned the new register alone, and the comparison
found one point that differs, the data of ``u_ring_node.response_data[1]``,
the read register that carries ``STATUS`` to the ring. The second round
planned both, and the comparison proved the planned netlist equal to the new
synthesis. The read data is corrected as ``old | (sel & q & ~error)``: the
old data of the read register, or the new bit where the read selects
``STATUS``, so the late reset path into the old data passes one more gate
alone.

.. list-table:: Spare cells of the patch (R019, ``build/ccu_slice/reports/eco_plan.txt``)
   :header-rows: 1

   * - Spare
     - Master
     - Serves
   * - ``spare_006_sdfhx1_0``
     - ``SDFHx1``
     - ``u_regs.status_dropped``, its data from the gates below, spliced into scan chain 2
   * - ``spare_006_or2x2_0``, ``spare_006_nand2x1_0``, ``spare_006_oai21x1_0``, ``spare_006_invx2_0``, ``spare_006_aoi21x1_0``
     - ``OR2x2``, ``NAND2x1``, ``OAI21x1``, ``INVx2``, ``AOI21x1``
     - the next state: set on a drop, cleared by a write of 1 to bit 1, held otherwise, 0 in reset
   * - ``spare_006_bufx2_0``, ``spare_005_bufx2_0``
     - ``BUFx2``
     - the reset into that next state, two stages later than the reset net taken (see below)
   * - ``spare_006_invx2_1``, ``spare_006_nand2x1_1``, ``spare_005_oai21x1_0``
     - ``INVx2``, ``NAND2x1``, ``OAI21x1``
     - the read register's data with bit 1 of ``STATUS``

Eleven spares of two clusters serve the change (``make spare_check``):
two ``INVx2``, two ``NAND2x1``, two ``OAI21x1``, two ``BUFx2``, one
``OR2x2``, one ``AOI21x1`` and one ``SDFHx1``. Of the slice's 323 spare
gates and flops, 312 are left, among them 33 of its 34 flops. The spare
flop takes its reset through the spare gates ahead of its data pin, as the
spare plan asks.

Routing in metal alone
----------------------

``flow/eco_spares.tcl`` starts from a copy of release 1.3's final slice
database, connects the spares as planned, unties only the inputs that the
patch uses, and takes up the wires of every touched net but those that keep
wire on M5. Those nets route again on M2 to M4 only, and the global router
gets no room on M5. A net that only gained a pin and has wire on M5 keeps
its wires, and the router adds its branch below M5. The detailed router
ended without a violation.

The first tries show why the stage works this way:

.. list-table:: Tries on R018's slice, M5 and the vias to it against release 1.3
   :header-rows: 1

   * - Try
     - M5 and V4
     - Setup / hold at the stage (ps)
   * - Every touched net taken up and held below M5
     - 22 um of M5 and 12 of its vias removed, on the three touched nets that had them
     - +38.9 / +13.0
   * - Nets that only gained a pin keep their wires
     - 64 um of M5 added: the long branches to the rate pipeline's nets ran on M5
     - +45.3 / +16.3
   * - As above, with no room on M5 for the global router
     - the same 64 um of M5
     - +45.3 / +16.3
   * - Only nets with wire on M5 keep their wires, the rest held below M5
     - two vias to M5 added, where two kept nets took their branch
     - +40.0 / +16.3
   * - Among equal nets, one without wire on M5 first
     - unchanged; the reset copy without M5 lies at the root of its buffer tree
     - +39.6 / +1.4
   * - As above, two spare buffers on that reset copy (the flow)
     - unchanged
     - +40.5 / +14.2

.. list-table:: Wiring of the changed slice against release 1.3 (R019, ``make spare_eco_report``)
   :header-rows: 1

   * - Layer
     - Wire added
     - Wire removed
     - Vias added
   * - M2
     - 29.7 um
     - 3.4 um
     - 16 to M1 (``VIA12``)
   * - M3
     - 192.6 um
     - 2.3 um
     - 62 to M2 (``VIA23``)
   * - M4
     - 119.0 um
     - 3.7 um
     - 101 to M3 (``VIA34``)
   * - M5 and above
     - none
     - none
     - none

The masks that change are M1 (the landing of the new vias on cell pins),
V1, M2, V2, M3, V3 and M4. V4, M5 and every layer above keep release 1.3's
shapes, and so do the base layers, since no cell moved or changed.

.. image:: img/ccu_slice_change.png
   :width: 240
   :alt: the slice with the spares used in red and the wires laid anew in blue

The change touched 23 nets: the 11 new nets of the patch, the two tie nets
of the clusters used, the chain net and the scan enable net of the splice
(``net2540``, ``net10``), the read register's old data net (``_06454_``) and
the seven routed nets that the patch reads. All but one were routed anew on
M2 to M4; ``_00406_`` keeps its M5 wire and gained a branch below it. Every
other net keeps release 1.3's wires.

The spare flop is spliced into scan chain 2 in metal: it takes the scan
input of the nearest chain flop whose scan input is a net of its own
(``u_regs.delay_target[1]``, 3.2 um away), and that flop takes the spare's
output, so the chain grows from 878 to 879 flops. The scan enable comes
from the same flop's net. ``make scan_shift`` shifts through all five chains
of the changed slice and through the top with it.

Sign-off of release 1.4
-----------------------

.. list-table:: Whole sign-off of release 1.4 (R019, clean clone of 065d645, ``make signoff`` 52 min, then ``make release`` 40 min, on 8 threads)
   :header-rows: 1

   * - Level
     - Recorded run (``--record``)
     - Release run (``--release``)
     - Setup / hold (ps)
     - Power
   * - ``ccu_slice``
     - SIGNOFF PASS, 30 passed (frozen 19 of 19, goals 10 of 10, faults 2 of 2, gatesim 24 of 24)
     - SIGNOFF PASS, 31 passed
     - +52.8 / +13.6
     - 12.201 mW
   * - ``ccu_sched``
     - SIGNOFF PASS, 29 passed (goals 1 of 1, faults 1 of 1)
     - SIGNOFF PASS, 30 passed
     - +41.4 / +16.7
     - 15.626 mW
   * - ``grebe_ccu``
     - SIGNOFF PASS, 30 passed (frozen 3 of 3, levels 2 of 2, goals 6 of 6)
     - SIGNOFF PASS, 31 passed
     - +74.7 / +9.8
     - 66.26 mW

The project's own checks in the same ``make signoff`` passed: release 1.3's
hand-off files against their list (0 files differ), the scan shift through
every chain (slice chain 2 879 flops, top chain 2 5,559), the spare check
(17 of 17 slice clusters, the eleven used counted as used), flat timing
(functional setup +34.3 ps SS, hold +39.2 ps SS and +8.1 ps FF, shift setup
+3,133.0 ps) and the top's placement draws in release 1.3's tree, all four
without overflow after the last global route. Mutant survivors: 17 at the
slice, none at the scheduler, 4 and 106 (control) at the top.

The slice's frozen table starts from release 1.3's final slice layout and
keeps its base layers, ports, pins and their order, outline, clock tree and
placement, and the shapes on V4, M5 and every layer above them. Its goals
hold what the change must not move: no cell added, removed, resized or
moved, and release 1.3's 19,405 placed cells of 2,878.2 um2. The report::

  PASS  frozen       19 of 19 items passed
        base_layers, ports, pins, pin_order, outline, clock_tree, placement: 0 changes
        layer/V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes
        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 23

The two faults of the slice's configuration plant ``STATUS`` bit 1 never
set (``tests/faults/status_drop_never_set.patch``) and set by a record of an
enabled destination (``tests/faults/status_drop_enabled_record.patch``), and
the run ``test=ring,status`` fails with each (``faults`` 2 of 2 in R019).
``equiv`` proves the final netlist equal to the new synthesis, and ``rtl``
to the RTL; ``gatesim`` runs the bench on the final netlist from three
random starts and from ones.

.. list-table:: Before and after: the slice in release 1.3 (R018) and 1.4 (R019)
   :header-rows: 1

   * - Figure
     - R018
     - R019
   * - Setup slack, slow corner
     - +52.8 ps
     - +52.8 ps
   * - Hold slack, fast corner
     - +16.4 ps
     - +13.6 ps
   * - Power under the workload (estimate)
     - 12.2009 mW
     - 12.2012 mW
   * - Static drop, VDD
     - 0.27%
     - 0.27%
   * - Wire
     - 104,112.1 um
     - 104,444.0 um (M2 +26.3, M3 +190.4, M4 +115.2, M5 0)
   * - Vias
     - 190,591
     - 190,770
   * - Synthesized cells / registers
     - 15,397 / 3,615
     - 15,427 / 3,616
   * - Placed cells / cell area
     - 19,405 / 2,878.2 um2
     - 19,405 / 2,878.2 um2
   * - Clock arrival at the port registers, ``core_clk`` (SS)
     - 226.3 ps
     - 226.4 ps

The slice's worst setup path is not on the change, so its slack stays. Its
worst hold path at the fast corner is the reset into the new flop, +13.6 ps
with the two spare buffers. At the top, with the slice's new views, setup
and hold stay at +74.7 ps and +9.8 ps (FF), and the flat timing of the assembled design
gives functional setup +34.3 ps (SS) and hold +39.2 ps (SS) and +8.1 ps (FF), shift setup +3,133.0 ps, as in R018.

Findings of the release 1.3 review
----------------------------------

Crosstalk on the top's buses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make crosstalk`` (commit 2b1fa2e) times every bit of the six buses between
the scheduler and the slices, from the sending partition's pin through the
top's repeaters to the receiving pin, in three scopes: the top alone from its
final netlist with the partitions' timing views and its own SPEF, the top
alone from its final database, which also gives the router the layout, and
the flat design with each partition's netlist and SPEF at every instance.
Each runs in both modes, one corner a session, with setup judged at the slow
corner and hold at both, and with three settings of the router's timing:
the tables alone (plain, as the flow and the flat timing time), its sign-off
timing with the coupling terms off (without), and its sign-off timing at the
coupling factor that its help gives for sign-off, 2 (with). The sign-off
timing also scales late data by a share, 1.04 on this design, which is no
part of coupling, so "without" keeps the share and turns only the coupling
terms off. The settings that name the router's commands are in ``tools/``.
The analysis was made on R018's build and repeated on R019's, whose top and
scheduler are the same layouts: the same 29 findings, within 1.7 ps of R018's (flat, credit return to slice 0: -272.5 against -272.1 ps; top from its database, grant bus to slice 0: -141.8 against -141.9). The figures below are R018's.

With coupling, 12 of the 24 buses and slices miss setup at the slow corner in
the flat design, 9 in the top from its database and 8 from its netlist, all
on slices 0 to 2, the farthest from the scheduler::

  crosstalk: setup slow flat func: sched_in_credit to sched_out_credit at u_slice0 -272.1 ps with coupling
  crosstalk: setup slow flat func: time_out to time_in at u_slice0 -237.1 ps with coupling
  crosstalk: setup slow flat func: sched_out_* to sched_in_* at u_slice0 -192.9 ps with coupling
  crosstalk: FAIL: 29 findings in build/crosstalk/crosstalk.rpt

.. list-table:: Worst setup slack of each bus, slow corner, functional mode, worst slice (ps)
   :header-rows: 1

   * - Bus
     - Flat: plain / without / with
     - Delta on the worst bit (of it on the bus stages)
     - Top alone / top from its database, with
     - Worst slew, slow
   * - ``time_out`` to ``time_in``
     - 132.0 / 94.1 / -237.1
     - -339.6 (-180.7)
     - -120.8 / -136.2
     - 105.5
   * - ``sched_in_credit`` to ``sched_out_credit``
     - 162.1 / 125.1 / -272.1
     - -397.2 (-166.4)
     - -63.6 / -89.5
     - 100.7
   * - ``sched_out_*`` to ``sched_in_*``
     - 167.7 / 131.9 / -192.9
     - -350.6 (-225.0)
     - -91.7 / -107.3
     - 139.2
   * - ``slice_grant_*`` to ``grant_in_*``
     - 233.2 / 198.4 / -114.2
     - -312.6 (-255.6)
     - -82.3 / -141.9
     - 139.1
   * - ``slice_due_*`` to ``due_in_*``
     - 234.0 / 199.4 / -125.0
     - -328.7 (-218.1)
     - -53.7 / -112.8
     - 122.5
   * - ``window_out_*`` to ``window_in_*``
     - 278.4 / 246.1 / -59.8
     - -305.9 (-206.3)
     - 9.2 / -2.8 (slice 1: -9.3 / -40.4)
     - 124.1

The delta is the slack with coupling less the slack without, on the bit that
is worst with coupling; the part on the bus stages is the growth of the
stages that drive that bit's bus nets. One repeater stage nearly doubles:
``rebuffer796`` of the due bus grows from 103.7 to 210.5 ps in the top from
its database. Up to 79% of a bus net's wire capacitance is to its
neighbours, against 46% over all of the top's wires. In the flat design 104
to 256 ps of a worst bit's loss lie on the bus stages and the rest inside
the partitions: on the credit return to slice 0 the scheduler's credit
register grows from 143.7 to 231.6 ps and its ``INVx1`` into the output
buffer from 104.4 to 224.4 ps.

Every bus meets hold with coupling at both corners and in every scope, the
least by 67.8 ps (flat, fast corner, the slot count to slice 3). Without the
repair against coupling, 817 of the 1,125 bus nets are slower than the 72 ps
edge that it would keep at the slow corner, up to 139 ps; at the fast corner
they stay at 78 ps or less. The router reports no noise or glitch: none of
its commands names them, and none of the nine repeater cells on the buses
carries noise data in the kit's Liberty. Glitches are therefore not
analysed.

Beyond the buses, the same timing leaves the flat design at -70.4 ps inside
the scheduler from the share alone, and with coupling at -224.1 ps inside
the scheduler, about -160 ps inside each slice and -60.7 ps of hold at the
fast corner on ``scan_in[4]`` into slice 0's ring node.

A fix in the top's metal alone was tried: ``make bus_spacing BUS_SPACING=2``
(commit 3b96484) takes up the wires of the 1,125 bus nets on a copy of the
routed top, gives the 985 that span 20 um or more a rule of twice the
spacing on M6 and M7, and routes them again, every cell and place kept. The
rule on all 1,125 nets left 919 routing violations; on the 985 the router
reached 0 on its third call (1,091 s on 8 threads), and plain timing stayed
met (setup +68.0 ps, hold +8.9 ps at the fast corner, against +69.8 and
+9.3). But the change did not stay in M6 and M7: on a 64 nm pitch every
spaced wire needs an empty track beside it, the top's M6 over the partitions
has too few, and the router moved about 10 mm of bus trunk to M2 and M4 in
the spine, changing 2,310 nets on every layer from M1 to M7. With coupling,
in the top from its database, it closed the credit return to slice 0 and the
window bus from slices 0 and 1, broke the credit return to slice 1, and made
the worst bus worse (-194.8 against -141.9 ps; flat -287.5 against -272.1).
Three times the spacing claims the same second track on this grid and was
not routed; the router's rule command has no shields. The change was not
taken, and the item stays open: the drivers (the scheduler's output stages
and the top's repeaters) are weak for the trunks that they drive, which only
a change of cells can mend.

The gate-level run made by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand build that failed with 20 ring errors was not kept, so it was
rebuilt the obvious way: the testbench with release 1.3's synthesized slice
netlist at all four slice instances, the kit's cell models, and the
project's SRAM and clock gate models, run by the simulator's gate-level
command of ``tools/sim.mk``, with registers started unknown, at ones and at
random. The sign-off command's own build, read from its logs, flattens the
netlist, writes every kit cell from its Liberty function, keeps the
project's SRAM model, builds the bench in Verilator with a time precision of
1 ps, and starts every register from three random states and from ones.

.. list-table:: Twelve runs of the hand build and its variants, release 1.3's synthesized slice
   :header-rows: 1

   * - Build
     - Starts
     - Result
   * - As above
     - unknown, ones, two random
     - 12 of 12 pass at each start, no ring error
   * - Kit's clock gate model, or timing blocks on, or the final netlist
     - ones and random
     - 12 of 12 pass (the final netlist: ``test=ring`` run alone, passes)
   * - Kit's SRAM model
     - none
     - does not compile: another port list
   * - Time precision 10 ps
     - ones
     - ``test=ring`` and ``test=ring_reset`` pass
   * - Time precision 1 ns
     - ones
     - 6 of 12 pass; ``test=one_slice`` 2 bench and 18 ring errors, ``test=window`` 1 and 38, ``test=records`` 1, 1 and 37; three runs stop with processes waking each other without end

A precision of 1 ns rounds the 1.205 ns core clock and the 2.5 ns ring clock
to one 2 ns period with coinciding edges, and the RTL fails the same runs
with the same counts, so no register or crossing of the design is at fault.
The failing build was no project file, and nothing in the repository builds
a gate-level bench run outside the sign-off command, so nothing is fixed or
removed; the sign-off command's gate-level check passes on the changed
slice's final netlist (``gatesim`` 24 of 24 in R019). The whole design
started two-state at ones and at random passed five of its twelve runs
(``ring``, ``workload``, ``latency``, ``core_reset``, ``ring_reset``); the
other seven ran for 3 to 25 minutes each and had not ended when the trace
stopped.

The top's setup loss of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make setup_trace LEVEL=grebe_ccu`` splits each endpoint's worst setup path
of a routed top into launch clock arrival, data delay and capture clock
arrival, in OpenSTA, with the sign-off command's slow-corner extraction,
which gives back its figures to 0.02 ps (R018) and 1.6 ps (R017).

.. list-table:: Worst setup path at each endpoint, slow corner, R017 / R018 (ps)
   :header-rows: 1

   * - Endpoint
     - Slack
     - Launch clock
     - Capture clock
     - Data delay
   * - ``u_sched/credit_return[7]``
     - +142.7 / +74.7
     - 493.0 / 523.9 (reference register)
     - 215.9 / 246.6 (scheduler's clock pin)
     - 63.8 / 132.2
   * - ``u_sched/credit_return[6]``
     - +140.8 / +80.0
     - 493.0 / 523.9
     - 215.9 / 246.6
     - 44.2 / 103.8
   * - ``grant_dest[0]``
     - +120.1 / +193.6
     - 243.0 / 278.9
     - 493.0 / 523.9
     - 519.9 / 441.4
   * - ``grant_dest[9]``
     - +125.4 / +141.0
     - 243.0 / 278.9
     - 493.0 / 523.9
     - 514.6 / 493.9

The worst path of R017 was the grant output ``grant_dest[0]``, that of R018
the input ``credit_return[7]``. At ``credit_return[7]`` the clock trees on M4
and M5 delayed both the reference register in the west ingress and the
scheduler's clock pin at the east end by about 31 ps, so the clock change
cancels, and the data path took 68.4 ps more: the route repair after global
routing found that input the worst hold endpoint at the fast corner (-0.6 ps
against its 10 ps margin) and placed three hold buffers on it
(``hold6400 hold6401 hold7329``), where R017's repair after the clock tree had
placed one. Across the packer interface the hold buffers moved from the grant
outputs (21 in R017, none in R018) to the ``credit_return`` inputs (6
against 16), and the input paths lost 51 to 81 ps while the output paths
gained 16 to 76 ps. The loss is a move of slack from one side of the
interface to the other, not a loss in the clock tree. Release 1.4 keeps the
top's layout, so its setup stays at +74.7 ps.

The lag of the slice's slot count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus plan puts no station on ``time_out`` to ``time_in``: the count leaves
the scheduler's slot count register and ends at the slice's copy register, so
the copy is one cycle behind. The interface specification now states it
("Rate and departure arithmetic"): an operation that enters the rate
pipeline in cycle ``c`` uses the slot count of cycle ``c - 1``. ``test=bursts``
holds each notice's turn to exactly that lag, where it allowed two cycles,
and lone grant notices, whose turn the scheduler's ``STAMP_TIME`` gives to the
cycle, must read the slot count of the cycle before their turn. Scratch
copies of the RTL with two registers on the copy and with none fail
``test=bursts``; the RTL passes.

The bench of bit 1
------------------

``test=status`` drops records for a destination never enabled, for one
disabled while its token is out and for one disabled after its token was
retired, and checks that each sets bit 1 of its own slice alone, that
records of enabled destinations never do, that a write of 2 clears bit 1, a
write of 0 changes nothing, a write of 1 leaves bit 1 and a write of 2 leaves
bit 0, that a core reset clears both, and that a drop in the cycle of a
clearing write keeps the bit. The bench cannot see inside the design, so that
cycle is found by timing: with the ring clock at two core cycles, reads swept
against dropped records find the record taken in the read's own cycle, and
clearing writes sent at that offset and one cycle either side must read back
cleared, cleared, kept, kept. The sign-off command allows twelve runs, so
the test follows ``test=ring`` in the run ``test=ring,status``. A scratch
copy in which the clear beats the drop fails that run alone.

What failed or went unchecked
-----------------------------

* ``make crosstalk`` fails on release 1.4 (above); the buses and parts of the
  partitions miss setup under the router's coupling-aware timing, and the
  metal-only fix that was tried made the worst bus worse.
* The coupling figures are the router's prediction alone; the sign-off
  command judges no coupling, and no second crosstalk analysis was run.
  The flat design gives the router no layout, the flat join of each boundary
  net loses its couplings, and coupling between the top's M6 and the
  partitions' wires below is in neither SPEF. The typical corner was not
  timed for crosstalk.
* The top's frozen table starts from release 1.3's final netlist, since the
  sign-off command refuses a start equal to the final layout; tried again on
  release 1.4's top with release 1.3's final layout in its own build folder,
  byte for byte the final layout, the command gave "frozen.start is the final
  layout itself". Its placement, pins and wiring rest on the byte comparison
  that ``make handoff`` makes.
* The change's nets are chosen by simulating both netlists from random
  states, which proves nothing; the proof of the planned netlist against the
  new synthesis and the sign-off command's ``equiv``, ``rtl`` and ``gatesim``
  are what the change rests on.
* ``test=status`` meets a drop and a clear in one cycle by timing, on the
  assumption that a read and a write sent at the same phase reach the core
  side in the same cycle; the RTL gives both the same path, and the
  specification does not state it in those words.
* The hand build of the gate-level run is a rebuild, not the failing build
  itself, and seven runs of the whole design started two-state were not
  finished.
* Neither ``make signoff_1_2`` nor ``make signoff_1_1`` was run; release
  1.3's own sign-off was not run again beyond the build of its levels and
  its top's placement draws.
