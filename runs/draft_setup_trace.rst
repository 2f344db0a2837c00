Draft: the top's setup loss between R017 and R018
=================================================

The sign-off command gave the top +121.8 ps of setup slack in run R017
(commit 9e148e7, clock trees on M4 to M7, hold margin 20 ps) and +74.7 ps in
run R018 (commit 875a14a, clock trees on M4 and M5, hold margin 10 ps), both
in the functional mode at the slow corner. The partitions' timing views are
the same files in both runs, so the loss lies in the top's own clock tree and
buffers.

The two figures come from different paths. In R017 the worst path was the
grant output ``grant_dest[0]`` (+121.8 ps), and the ``credit_return`` inputs
had +139.2 ps or more. In R018 the worst path is the input
``credit_return[7]`` into the scheduler's pin (+74.7 ps), and the grant
outputs have +141.0 ps or more. The eight input paths lost 51 to 81 ps and
the fourteen output paths gained 16 to 76 ps, so the top's worst slack fell
by 47 ps.

How the paths were timed
------------------------

You can repeat the trace with ``make setup_trace LEVEL=grebe_ccu``, which runs
``scripts/setup_trace.tcl`` in OpenSTA on a build's final netlist of the top,
the partitions' slow timing views, one SPEF and the functional SDC. Each row
splits an endpoint's worst setup path into its launch clock arrival, data
delay and capture clock arrival. The packer budget of 785 ps counts from the
top register nearest the mean clock arrival (the SDC's reference pin), so
that register's arrival is the launch of an input path and the capture of an
output path. ``scripts/net_layers.py`` gives the wire length of each clock net
on the paths by layer, from the final DEF.

::

  make setup_trace LEVEL=grebe_ccu TRACE_BUILD=/var/cache/grebe-ccu/rel7/build TRACE_NAME=r018 \
    TRACE_SPEF=/var/cache/grebe-ccu/rel7/build/signoff/grebe_ccu/parasitics/SS.spef \
    TRACE_ENDPOINTS='u_sched/credit_return[7] u_sched/credit_return[6] grant_dest[0] grant_dest[9]'

The table uses the sign-off command's own slow-corner extraction, which gives
back its R018 figures to 0.02 ps (+74.69 and +141.03 ps) and its R017 figures
to 1.6 ps, where it picked another reference register with an arrival 1.6 ps
later. With the flow's final SPEF the slack at ``credit_return[7]`` is +146.2 and
+72.5 ps, and the two clock arrivals move by 45.3 and 39.2 ps, so the clock
takes 6.1 ps of the loss there.

Results
-------

.. list-table:: Worst setup path at each endpoint, slow corner, sign-off extraction (ps)
   :header-rows: 1

   * - Endpoint
     - Slack R017 / R018
     - Launch clock arrival
     - Capture clock arrival
     - Data delay
     - Cells on the data path
   * - ``u_sched/credit_return[7]``
     - +142.7 / +74.7
     - 493.0 / 523.9 (reference register)
     - 215.9 / 246.6 (``u_sched/core_clk``)
     - 63.8 / 132.2
     - ``input4117 hold5337`` / ``input4301 hold6400 hold6401 hold7329``
   * - ``u_sched/credit_return[6]``
     - +140.8 / +80.0
     - 493.0 / 523.9
     - 215.9 / 246.6
     - 44.2 / 103.8
     - one hold buffer / two
   * - ``grant_dest[0]``
     - +120.1 / +193.6
     - 243.0 / 278.9 (``u_sched/core_clk``)
     - 493.0 / 523.9 (reference register)
     - 519.9 / 441.4
     - ``hold7274 hold7393 output4181`` / ``output4366``
   * - ``grant_dest[9]``
     - +125.4 / +141.0
     - 243.0 / 278.9
     - 493.0 / 523.9
     - 514.6 / 493.9
     - ``output4190`` / ``output4375``

The data delay of an output path includes the scheduler's clock-to-output
from its timing view. At ``credit_return[7]`` the scheduler's setup value,
which counts its own clock tree, is 93.5 ps in R017 and 94.2 ps in R018.

At ``credit_return[7]`` the 68.0 ps split as follows: the reference register
was clocked 30.9 ps later and the scheduler's clock pin 30.7 ps later, a net
0.2 ps, the data path took 68.4 ps more, and the scheduler's setup value gave
0.7 ps back.

Cause
-----

The clock trees on M4 and M5 delayed both the reference register in the
west ingress and the scheduler's ``core_clk`` pin at the east end by about
31 ps (one more buffer level on the scheduler's branch), so at this endpoint
the clock change cancels. The 68 ps are hold buffers: the route repair after
global routing found ``credit_return[7]`` the worst fast-corner hold endpoint
on the global-route estimate (-0.575 ps against its 10 ps margin) and placed
three buffers there, where R017's clock-tree repair had placed one, and the
pin now has +42.2 ps of fast hold (R017 +26.5 ps). Across the packer
interface the hold buffers moved from the grant outputs to the
``credit_return`` inputs (table below), so the top's setup slack was not lost
in its clock tree but moved from one side of the interface to the other.

.. list-table:: Hold buffers on the packer interface's paths at the top (final netlists)
   :header-rows: 1

   * - Paths
     - R017
     - R018
     - Setup slack change (ps)
   * - ``credit_return[0:7]`` into the scheduler
     - 6 (0 or 1 a bit)
     - 16 (1 to 3 a bit)
     - -51 to -81
   * - ``grant_valid``, ``grant_vc``, ``grant_dest`` out of the scheduler
     - 21 (0 to 2 a bit)
     - 0
     - +16 to +76

.. list-table:: Clock nets on the capture path to ``u_sched/core_clk`` (um of wire by layer, final DEF)
   :header-rows: 1

   * - Run
     - Buffers
     - Wire
   * - R017
     - 4 (``clkbuf_0``, ``clkbuf_1_1_0``, ``clkbuf_2_4__f``, ``clkbuf_leaf_2``)
     - 347 um, 318 of it on M6 and M7
   * - R018
     - 5 (``clkbuf_0``, ``clkbuf_2_3_0``, ``clkbuf_3_3_0``, ``clkbuf_4_3__f``, ``clkbuf_leaf_0``)
     - 406 um, all but 1 um on M4 and M5

Not checked
-----------

* The hold slack of ``credit_return[7]`` at the intermediate stages was read
  only from the route stage's own reports (-0.575 ps at the fast corner
  before the route repair). Why three buffers were placed for that miss, and
  whether the M4 and M5 tree's global-route estimate caused it, was not
  traced.
* Removing two of the three buffers would leave about 18 ps of fast hold at
  that pin by the buffers' own delays (12 ps each); this was not tried.
* The flow's own final report (``6_1_finish``) gives the grant outputs as the
  worst path in both runs (+67.3 and +69.8 ps), 50 to 70 ps below the
  sign-off figures. That difference was not traced.
