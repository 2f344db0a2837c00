R006: second whole sign-off of the routed slice
===============================================

The layout of R004 was signed off again (commit a78ed97, 8 cores, 18
minutes) after the configuration gained the scan insertion entry, the ring
node's crossings and the power workload's ring period, and with the
testbench committed.

Equivalence with the synthesized netlist and the RTL, crossings, coverage,
power and static drop now pass, together with every check that passed in
R004. Their pending rows were still in place during the run, so those
checks were reported as failing with "nothing fails under the pending row",
and the rows have been removed. What is left open is the one DRC marker of
R004 and the record of figures.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / hold slack, FF
     - +64.5 ps / +14.3 ps
   * - Lines and branches covered
     - 100% / 98.8%
   * - Mutants caught
     - 93% of 30, 100% of 20 in control logic
   * - Power, workload at 1,205 ps
     - 30.65 mW, of which 26.38 mW in the four SRAMs
   * - Static drop, worst rail
     - 5.49 mV, 0.78% (limit 1%)
   * - Utilization
     - 59.1%

::

  OPEN  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (39.54, 52.78)
  OPEN  record       runs/signoff.csv has no row for ccu_slice

The SRAMs' power includes the 1.345 pJ a clock edge of the kit's typical
view, about 4.5 mW each, on top of the 2 mW a macro that the requirements
give for the drop analysis. The review's fix, a build-time copy of the view
without that internal power, is not made yet, so this drop figure counts
about 6.6 mW a SRAM and lies above what the limit asks for.
