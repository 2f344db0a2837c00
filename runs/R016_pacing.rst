R016: pacing check held to the cycle under contention
=====================================================

R010 left a gap in the pacing check. Away from a destination alone on its VC,
each grant was compared with the slot of the reference model's earliest
departure, and that range was many slots wide. It came from the unknown cycle
of each enable, from a slot count that the bench only read over the ring, and
from one slot of slack on each side of every time the model took. A scratch
copy that wrote every calendar entry one slot early passed. The RTL is
unchanged in this round.

Cause and fix
-------------

The specification did not say where the slot count starts after a core
reset, nor how long a drained entry takes to become a grant. The scheduler
counts from the first cycle after the SRAM sweep (cycle number 128), and a
destination made eligible by the drain's read of its slot in cycle ``c`` is
granted in cycle ``c + 6`` at the earliest. A trace of the calendar in a
scratch copy showed the drain reading each slot in the first cycle of that
slot and the grant six cycles later. Both statements are now in the interface
specification, the first under "Units and numbers" and the second under
"Calendar rules".

With them the model knows ``T`` in every cycle from a core reset until
``SLOT_CYCLES`` is written, drops the slot of slack, and holds each grant to
no earlier than the sixth cycle after the start of its earliest departure
slot. ``test=collisions`` gained a phase with six destinations on VC 5 and
two on VC 6, at gaps of 108 to 146 slots, so that their departures meet now
and then. A probe between two grants pins each departure. After that every
grant must come in that sixth cycle, one cycle later for a drain that waited
on its bank, or later by the unbroken run of other grants just before it.

The first attempt took the latency as four cycles from a trace whose
departures were inferred rather than read, and a probe that a later grant
overtook made the model disagree with the word read. The probe now counts
only when no grant of its destination falls inside it. ::

  pacing under contention: 110 grants on time, 4 delayed (at most 1 cycles, 2 with no grant just before), 0 without a known departure

Fault
-----

``tests/faults/calendar_one_slot_early.patch`` places every entry of the
insert lanes one slot before the slot that the message carries. The
scheduler's sign-off configuration lists it against ``run/test=collisions``,
and the faults check passes. The same fault also fails ``test=records``. ::

  ERROR model: cycle 1282: destination 0x395 granted before cycle 1284, the drain of its earliest departure slot 575 plus 6 (departure 9214..9214, gap 1927..1927, last grant at cycle 1042)
  PASS  faults       1 of 1 items passed, 270 s

.. list-table::
   :header-rows: 1

   * - Check
     - Before (R010)
     - After
   * - one-slot-early calendar
     - not caught
     - fails ``test=collisions`` and ``test=records``
   * - width of a pinned departure
     - a few slots
     - 0
   * - bench check at every level
     - 16 of 16 items
     - 16 of 16 items
   * - all twelve runs, simulator CPU seconds, four at a time
     - 21.2 s
     - 23.1 s
   * - ``test=collisions``, CPU seconds
     - 1.6 s
     - 1.7 s

The times were taken on an otherwise idle machine, both benches one after the
other. The sign-off command then ran the bench, coverage and mutants checks at
every level on the committed tree, with logs outside the repository. All
pass, and no figure fell. The mutant draws are those of R010, with the same
survivors (4, 26 and 106 at the top, 7 and 17 at the slice).

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught
     - Control mutants caught
   * - ``ccu_slice``
     - 100.0%
     - 98.8%
     - 28 of 30
     - 20 of 20
   * - ``ccu_sched``
     - 99.0%
     - 97.9%
     - 30 of 30
     - 20 of 20
   * - ``grebe_ccu``
     - 99.5%
     - 98.2%
     - 28 of 30
     - 19 of 20

Not run: gate simulation and the rest of sign-off.

What stays approximate
----------------------

The model does not follow the drain pointer, the spill of a full slot, the
drain's waits or the queue of due notices. These can only delay a grant, and
the liveness check alone bounds that delay. After a write of ``SLOT_CYCLES``
the bench knows ``T`` only to within the ring access, and a grant is then
held to its departure slot as before.
