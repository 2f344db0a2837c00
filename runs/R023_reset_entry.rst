R023: the bench's core reset entered while both streams transfer
=================================================================

The ingress's west register could keep its valid bit through a core reset
(``tests/faults/west_valid_unreset.patch``) and pass every run of the bench:
no run had a record accepted at the last edges before the partitions enter
reset. Commit 7c16ae8 adds ``test=reset_entry`` (README, Testing) in the run
``test=ring_reset,reset_entry`` at every level and plants the fault in the
top's sign-off configuration. It changes no RTL, flow or layout. Every level
was built and signed off from a clean checkout of 7c16ae8 with an empty
``build/`` on this machine (``make signoff``, then ``make release``).

The test against the fault
--------------------------

On a copy of the tree with the fault applied, the run fails in every trial:
after an in-range trial the slice that the last record was steered to reads
``STATUS`` 0x3 (the record outlived the reset, was dropped for a destination
that is not enabled and its acknowledgment clamped), after an out-of-range
trial the top reads ``STATUS`` 1 and ``DROP_COUNT`` 2. ``test=core_reset``
and ``test=ring_reset`` pass on that copy, as the fault passed every run
before. The test's own precondition (a mark and an acknowledgment at each of
the last two edges before the readies fall) failed on the test's first
draft, whose records were not yet due while the bench counts cycle -4 in
reset, and passes in all eight trials as committed. The sign-off's faults
check of the top plants the patch and finds the run failing::

   PASS  faults       1 of 1 items passed, 184 s
   west_valid_unreset: caught by bench:run/test=ring_reset,reset_entry: BENCH FAIL:
     4 bench errors, 4 model errors, 9 ring errors, after: [19607000] ERROR cycle 327:
     after reset entry trial 0: slice 2 STATUS reads 0x00000003, expected 0x00000000

Clean run
---------

``make signoff`` (61 min, exit 0) built release 1.4 from its commit and
compared it with its lists, laid out the scheduler, found its abstract and
the top's layout release 1.4's byte for byte, ran the project's own checks,
flat timing, the clock report, the recorded sign-off of each level and the
top's other placement draws. ``make release`` (48 min, exit 0) followed on
the same build.

::

   SIGNOFF PASS ccu_slice: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS ccu_sched: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS grebe_ccu: 31 passed; not applicable: antenna, rebuilt, record
   flat timing: func slow setup WNS 34.6 ps, TNS 0.0 ps: met
   flat timing: func fast hold WNS 11.1 ps, TNS 0.0 ps: met
   flat timing: shift slow setup WNS 3132.7 ps, TNS 0.0 ps: met
   route_overflow: PASS: 4 of 4 routes without overflow, the first route and at least 2 of the other 3 needed
   SIGNOFF PASS ccu_slice: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ccu_sched: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS grebe_ccu: 32 passed; not applicable: antenna, rebuilt

The top counts one check more than in R022 (faults, which had nothing to
judge there). ``runs/signoff.csv`` as the recorded sign-off wrote it equals
R022's, byte for byte, and the hand-off files equal the lists of
``runs/release_1_7`` (``scripts/release_files.py compare``: 0 files differ),
so every figure of the layouts, timing, power and drop is R022's. Coverage
and mutants are R022's as well: lines / branches slice 100.0% / 98.8%,
scheduler 99.1% / 98.1%, top 99.5% / 98.2%; 29 of 30 mutants caught at each
level, control mutants 20, 20 and 19 of 20; survivors slice 17, scheduler
30, top 5 and control 107. ``test=reset_entry`` also passed on the
synthesized and final netlists of every level (gatesim, 24 of 24 items at
each).

Open and not checked
--------------------

* ``make crosstalk`` was not run again: the layouts are R022's, and so are
  its 20 findings.
* ``test=reset_entry`` shows the slices' ``STATUS`` bit 1 and the top's
  registers counting records after the sweep, but not the slices' bit 0.
* The open items of R022 stand as they were.
