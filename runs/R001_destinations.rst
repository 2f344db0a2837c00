R001: first synthesis and the number of destinations
====================================================

The first synthesis of every level ran at ``DESTS_PER_SLICE`` = 256, with
every RTL register kept under its own name and no SLVT cell.

.. list-table:: Synthesized cells, 256 destinations a slice
   :header-rows: 1

   * - Level
     - Estimate
     - Cells
     - Flops
     - Clock gates
   * - ccu_slice
     - 22,000
     - 17,968
     - 3,871
     - 32
   * - ccu_sched
     - 20,000
     - 34,982
     - 6,653
     - 23
   * - grebe_ccu, own logic
     - 11,000
     - 5,849
     - 2,986
     - 61

The scheduler is 75% over its estimate. Its destination table holds a state,
a stale count and a window bit for every destination in flops, and the
library's scan-capable flop has only an inverted output, so each of the
5,120 table flops also carries an inverter. That is about 10,000 cells before
any table logic, and the table alone came to 24,900 cells.

The slice is 18% under its estimate and the top's own logic about half of
its estimate. The top's queues of 8 records a slice for each stream are most
of its flops.

Decision
--------

``DESTS_PER_SLICE`` is set to 192, the value in the allowed range that brings
the levels nearest their estimates in total. At 192 the scheduler is 28,699
cells, still 43% over its estimate, the slice 15,460 (30% under) and the top
5,960 (46% under). The design is neither padded nor cut to reach the
estimates. The counts at 192 come from run R002.
