R008: every level rebuilt, and whole sign-off of both partitions
================================================================

Four changes went into the flow and the sign-off configuration before this
round, and every level was built again from its netlist (``make handoff``, 8
threads; the slice's stages came out unchanged).

* Timing repair may no longer remove a port buffer. R005 had found the top's
  ``core_rst_n`` driving its logic directly, because setup repair after the
  clock tree had taken its buffer out. The port nets are now held
  (``set_dont_touch``) for the length of each ``repair_timing`` and released
  after it.
* Power and drop read a build-time copy of the SRAM's typical view without
  internal power and leakage (review item R12), so each SRAM counts the 2 mW
  of the requirements once.
* The scheduler's west SRAM column is mirrored (MY), so that both columns face
  the calendar logic between them. Global routing had overflowed below the
  west column, where the east column's buses crossed under it to reach logic
  that sat west of both.
* The project's own flat timing now reads the routed levels with their
  extracted parasitics, and a new report gives the clock arrivals at the
  registers on port paths.

Layout figures
--------------

Setup is at the slow corner and hold at the fast one, on the extracted wires
of the final stage. Overflow is counted against the global router's adjusted
capacity (25% of each layer held back) after the repair re-route; every
overflowing edge still has free tracks, and detailed routing ended with no
violation at every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (R005 layout)
     - After
   * - Scheduler setup / hold
     - +42.2 ps / +11.7 ps
     - +31.5 ps / +14.4 ps
   * - Scheduler overflow
     - 172 tracks on 156 edges
     - 24 tracks on 24 edges
   * - Slice setup / hold, overflow
     - +51.0 ps / +13.8 ps, 16 tracks
     - unchanged
   * - Top setup / hold, overflow
     - +80.0 ps / +10.7 ps, 53 tracks
     - +97.3 ps / +19.4 ps, 132 tracks (after the scan order change of R009)

Slice sign-off
--------------

The whole run on commit 1afc83d (8 cores, 18 minutes) passed every check but
two. The DRC row for V0.M1.AUX.3 failed because nothing failed under it any
more, and the row was removed. The record has no row yet. ::

  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed        12.26 mW, test=workload, TT
  PASS  ir           2 of 2 items passed        VDD 0.651 % (at most 1), VSS 0.239 %
  FAIL  drc          3 of 4 items passed
        fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row
        note: the deck ran on 36 of the die's 84 windows; --seed draws others
  PASS  mutants      2 of 2 items passed        93.3 % of 30, 100 % of 20
  OPEN  record       0 of 1 items passed

Setup is +59.1 ps and hold +14.2 ps (FF). Power under the workload fell from
30.65 mW in R006 to 12.26 mW with the SRAM view of R12, and the drop on VDD
from 0.78% to 0.65%.

Scheduler sign-off
------------------

The whole run on the mirrored floorplan (commit 5d76336, with the bench's
new ``bursts`` run in the working tree, 8 cores, 21 minutes) passed all 27
checks that judge the design. Only the record failed, with no row for the
scheduler yet. ::

  PASS  slack        36 of 36 items passed      setup +36.3 ps (SS), hold +14.3 ps (FF)
  PASS  power        4 of 4 items passed        15.37 mW
  PASS  ir           2 of 2 items passed        VDD 0.70 % (at most 1), VSS 0.65 %
  PASS  drc          3 of 3 items passed        36 of the die's 120 windows
  PASS  coverage     3 of 3 items passed        99.0 % lines, 97.9 % branches
  PASS  mutants      2 of 2 items passed        100 % of 30, 100 % of 20
  FAIL  record       runs/signoff.csv has no row for ccu_sched

Flat timing
-----------

``make flat_timing_routed`` on the rebuilt levels before the scan order
change met in both modes: functional setup +43.1 ps at SS, hold +27.1 ps at
SS and +5.6 ps at FF (``credit_return[3]`` into the scheduler's credit
register). The figures of the final layouts are in R009.

Not checked
-----------

The deck runs on a sample of each die's windows (36 of 84 and 36 of 120);
the rest were not checked in these runs.
