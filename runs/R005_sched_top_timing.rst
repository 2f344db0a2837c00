R005: timing checks of the routed scheduler and top
===================================================

The routed scheduler and the routed top (commit efa44aa; the top is timed
against the partitions' slow, typical and fast views, each written in a
session of its own) ran through the sign-off checks lock, sdc, constrained,
exceptions, slack, clocks and electrical, with 4 cores. No whole sign-off
run of either level has been made.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slack, SS
     - Hold slack, FF
     - Checks
   * - ccu_sched
     - +40.1 ps
     - +15.9 ps
     - all seven pass
   * - grebe_ccu
     - +58.7 ps
     - +18.7 ps
     - electrical fails one item

::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: core_rst_n

Cause: the top's ``core_rst_n`` port drives an AO32 gate (the test-mode
bypass of the reset synchronizer) and the synchronizer's first stage with no
buffer between them. The flow had a buffer on the port until the clock tree
stage, and the setup repair after the tree removed it with 842 other
buffers. The fix is to keep that port buffer through the repair (a
dont-touch on it, or a buffer inserted again afterwards) and to rerun the
top from the repair after the clock tree. It is not made yet.

The top's reserved record bits (``mark_data[63:59]``, ``ack_data[63:30]``)
now take their budget from the clock edge in the constraints, since they
drive nothing, and sign-off's structure check lists them as unread inputs
with that reason.

Not checked here: the whole sign-off of both levels, flat timing with
extracted parasitics, and the top's shift-mode slew on ``scan_en``.
