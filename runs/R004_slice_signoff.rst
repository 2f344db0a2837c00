R004: first whole sign-off of the routed slice
==============================================

The slice ran through the clock tree, routing, fill and GDS with the stages
of commit 4b94360, and then through one whole sign-off run (``signoff run
signoff/ccu_slice.toml``, 8 cores, 19 minutes 41 seconds). The testbench
files were being edited in the working tree while it ran, so its function
checks describe that working tree, not a commit.

Twenty checks passed, among them slack, clocks, electrical, routing, LVS,
gate simulation, bench and mutants. The verdict was FAIL.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +64.5 ps
   * - Hold slack, FF / SS
     - +14.3 / +37.1 ps
   * - Clock skew, port skew
     - 28.6 ps, 10.6 ps
   * - Clock slew (TT)
     - 26.3 ps
   * - Mean clock arrival, core_clk / ring_clk (SS)
     - 224 ps / 153 ps
   * - Router violations
     - 0
   * - Die
     - 62.2 x 116.37 um
   * - Mutants
     - 93% of 30, 100% of 20 in control logic

::

  FAIL  equiv        fail outputs: 5 of 92 outputs differ from the synthesised netlist: scan_out[0] ...
  FAIL  crossings    fail unlisted/func: 111 crossings with no [[crossing]] entry: u_ring_node.acknowledge_toggle ...
  FAIL  rtl          fail registers: 3615 of 3615 registers' next states differ from the RTL ...
  ERROR coverage     run test=slot_cycles of grebe_ccu_tb does not pass ...
  FAIL  power        fail period/ring_clk: the workload test=workload runs ring_clk at 2.5 ns ...
  ERROR ir           the workload's power is not known ...
  FAIL  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (39.54, 52.78)
  ERROR record       runs/signoff.csv has no row for ccu_slice

Causes and fixes
----------------

* equiv and rtl: the configuration did not say that scan is inserted in
  layout, so the scan multiplexers changed every register's next state. An
  ``[[inserted]]`` entry now holds ``scan_en`` and ``test_mode`` at 0 and names
  the scan ports.
* crossings: the ring node's toggles and its held request and response
  registers were not listed. They are now listed as a synchronizer scheme and
  a qualified scheme.
* power and ir: the workload run drove ``ring_clk`` at 2.5 ns, and the power
  check needs the signed-off 10 ns. The power workload now passes
  ``+ring_ns=10``.
* coverage: the ``slot_cycles`` run failed in the coverage build, with the
  testbench in the middle of an edit. It is rerun once the testbench is
  committed.
* drc: one via-width marker in the slice. Not yet traced.
* record: no row in ``runs/signoff.csv`` yet. A run with ``--record`` writes
  it once the other checks pass.

What was not run: the scheduler's and the top's whole sign-off.
