R003: flat timing across the levels at placement
================================================

The project's flat timing script (``make flat_timing``) read the placed
netlists of the four slices, the scheduler and the top with parasitics
estimated from placement, linked them as one design, and timed it at the slow
corner with the top's functional constraints and ideal clocks. The top
placement is that of R002. The partitions were placed again from the working
tree of that time, in which the placement stages matched commit fb381cb while
the stages after placement were being added. The chain ``make flat_timing``
has not yet been run from a clean checkout.

::

  flat setup WNS 16.9 TNS 0.0
  flat hold WNS 8.2 TNS 0.0

The worst flat path is the scheduler's own cycle counter, as in the
scheduler alone, so no path across a partition boundary is the worst. The
target for this stage, a WNS no worse than -60 ps, is met.

.. list-table:: Worst setup slack across partition boundaries
   :header-rows: 1

   * - Bus
     - From, to
     - Slack (ps)
   * - ``credit_return``
     - port, scheduler
     - 155.2
   * - ``grant_dest``
     - scheduler, port
     - 171.8
   * - ``core_rst_n`` (4,512 endpoints)
     - top reset register, scheduler
     - 211.5
   * - ``sched_out_valid``
     - slice 0, scheduler
     - 318.3
   * - ``time_out`` to ``time_in``
     - scheduler, slice 0
     - 355.2
   * - ``window_out_valid``
     - slice 0, scheduler
     - 456.7
   * - ``slice_grant_local`` to ``grant_in_local``
     - scheduler, slice 0
     - 473.1

As the plan expected, the westmost slice's buses to the scheduler are the
tightest of the slice buses, with over 300 ps to spare, so the bus plan needs
no station at this stage.

Not checked here: hold at the fast corner, and timing with propagated clocks,
which needs the clock trees. The top's ``scan_en`` and ``test_mode`` nets
reach the clock gates' test pins with about 900 ps of slew, against a limit
of 320 ps. Both are constant in the functional mode, but the shift mode needs
a buffer tree on them.
