R007: first whole sign-off of the routed scheduler
==================================================

The routed scheduler (layout of R005, configuration of commit 5ade248) ran
through one whole sign-off run on 3 cores, beside a CI run. The session
ended while the run was still in its last checks, so this record holds the
checks that had finished, and the run has no verdict.

These checks passed: lock, placement, size, structure, design, grid, equiv,
LVS, crossings, macros, rtl, routing, bench, power, ir, parasitics,
electrical, slack, corners and coverage. The static drop on VDD read 5.96 mV,
0.85% against the partition's limit of 1%, with the SRAMs counted at about
6.6 mW each as in R006.

Not finished when the session ended: constrained, clocks, exceptions, sdc,
gate simulation, DRC, mutants and the figure record. R005 had already passed
constrained, clocks, exceptions and sdc on the same layout.
