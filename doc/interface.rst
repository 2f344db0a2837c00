grebe-ccu interface specification
=================================

grebe-ccu paces flit injection for one scale-up link endpoint of two 8-lane
ports. It takes feedback records and acknowledgments from the link receive
layer, keeps a pacing rate and a byte window for each of 1,024 destinations,
and grants at most one 256-byte flit per core cycle to the packer. This
document specifies what is seen at the ports of the block and of its two
hardened partitions, and at the registers of the register ring, fully enough
to verify the design from. The plan (the architecture and floorplan) is in
the document *grebe-ccu plan*.

Units and numbers
-----------------

A global destination ID is 10 bits, ``{slice[1:0], local[7:0]}``. A local ID
at or above ``DESTS_PER_SLICE`` (package ``ccu_pkg``) is out of range. The
virtual channel (VC) of a destination is ``dest[2:0]``.

Time in the block is counted in two ways.

* The *slot count* ``T`` is a 16-bit count kept by the scheduler. It advances
  by one every ``SLOT_CYCLES`` core cycles (a register, 2 to 8, reset value 2)
  and wraps at 65,536. The calendar wheel has 512 slots, and slot count ``T``
  falls in wheel slot ``T[8:0]``.
* The *cycle number* counts core cycles. Every partition holds a 32-bit cycle
  counter. Let E1 be the first rising edge of ``core_clk`` at which
  the top-level ``core_rst_n`` is sampled high. Cycle number 0 is the cycle that
  begins with edge E3, and cycle number ``n`` begins with edge E(n+3). The
  counters read this value in every partition, because all partitions leave
  reset on the same edge.

After a core reset ``T`` is 0 until the SRAM clear sweep ends. It starts to
count in cycle number 128, the first cycle after the sweep, and advances at
the end of every ``SLOT_CYCLES``-th cycle from there. At the reset value of 2
the slot count in cycle ``c`` is therefore ``floor((c - 128) / 2)`` until
``SLOT_CYCLES`` is written.

An event *registered at edge E* has the cycle number of the cycle that begins
with E. A transfer on a valid/ready port is registered at the edge that ends
the cycle in which ``valid`` and ``ready`` are both high, so a mark presented
in cycle ``c`` has cycle number ``c + 1``. A grant has the cycle number of the
cycle in which ``grant_valid`` is high.

Departure times inside a slice are kept in 1/16 slot units, 16 bits wide
(12 integer bits and 4 fraction bits). Rates are in units of 1/4096 flit per
slot, from 8 to 4,095. The gap between departures at rate ``r`` is
``floor(65535 / r)`` in 1/16 slot units, from 16 (one slot) to 8,191
(511.9 slots).

Top-level ports
---------------

All inputs and outputs other than the ring ports are synchronous to
``core_clk``. The ring ports are synchronous to ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1,205 ps
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous, active low
   * - ``mark_valid``, ``mark_data``, ``mark_ready``
     - in, in, out
     - 1, 64, 1
     - feedback records
   * - ``ack_valid``, ``ack_data``, ``ack_ready``
     - in, in, out
     - 1, 64, 1
     - acknowledgments
   * - ``grant_valid``, ``grant_vc``, ``grant_dest``
     - out
     - 1, 3, 10
     - one flit grant
   * - ``credit_return``
     - in
     - 8
     - one bit a VC, each a returned flit credit
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - register ring frames in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - register ring frames out
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - scan chains 0 to 3 on ``core_clk``, chain 4 on ``ring_clk``

In functional mode ``scan_en`` and ``test_mode`` are 0.

Feedback record
~~~~~~~~~~~~~~~

``mark_data`` is ``{reserved[4:0], rx_ts[23:0], tx_ts[23:0], ce, dest[9:0]}``
from bit 63 down. The round-trip sample is ``rx_ts - tx_ts`` modulo 2^24, in
timestamp ticks. Reserved bits are ignored.

Acknowledgment
~~~~~~~~~~~~~~

``ack_data`` is ``{reserved[33:0], bytes[19:0], dest[9:0]}`` from bit 63
down. ``bytes`` is the number of bytes that the far end has acknowledged for
the destination.

Stream handshake
~~~~~~~~~~~~~~~~

A record is transferred at a rising edge when ``valid`` and ``ready`` are both
high. ``mark_ready`` and ``ack_ready`` come from registers, and a source may
hold ``valid`` high while ``ready`` is low. The block accepts one mark and one
acknowledgment in every cycle under the sustained workload (see the plan).
``mark_ready`` and ``ack_ready`` are low while the core is in reset and during
the SRAM clear sweep.

A mark or an acknowledgment whose local ID is out of range is accepted and
dropped, and each counts one in ``DROP_COUNT`` at the top, so a cycle that
drops one of each adds two.

Grants and credits
~~~~~~~~~~~~~~~~~~

``grant_valid`` is high for one cycle for each granted flit, with the
destination on ``grant_dest`` and its VC on ``grant_vc`` (always
``grant_dest[2:0]``). ``grant_dest`` and ``grant_vc`` are undefined while
``grant_valid`` is low. At most one grant is made in a cycle.

The testbench holds every grant to the calendar rules. From a core reset
until ``SLOT_CYCLES`` is first written it knows ``T`` in every cycle, and no
grant may come before the sixth cycle after the start of the earliest
departure slot that the reference model allows for the destination. That
slot is exact once a probe has read the departure back, and it stays exact
over later grant notices as long as each grant comes less than a gap after
its departure, because such a notice moves the departure on by exactly one
gap. A grant with an exact departure must come in that sixth cycle. It may
come one cycle later when the drain waited on its bank, and later still by
the number of cycles just before it in which other grants were made, because
the order in which the pickers and the gate serve candidates that are ready
together is left to them. The testbench checks this with six destinations on
one VC and two on another. For a destination alone on its VC it also checks
that the grants keep ``SLOT_CYCLES`` cycles for every slot between their
departures, with the same allowance.

After a write of ``SLOT_CYCLES`` the testbench knows ``T`` only to within the
ring access that made the write. A grant is then checked against the slot of
the earliest departure that the model allows, with no slot of tolerance. The
model does not follow the drain pointer, the spill of full slots, the drain's
waits or the queue of due notices, which can only delay a grant. Those delays
are bounded only by the testbench's liveness check, and an entry that the
calendar places later than its departure slot is checked against its
departure slot.

The scheduler keeps one credit counter per VC. A grant needs a credit on its
VC and takes it. A pulse on ``credit_return[v]`` (high for one cycle) returns
one credit to VC ``v``. Returns are registered at the east edge and reach the
counter one cycle after the pulse. A counter does not count past 255.

Grants are off after every core reset until software writes 1 to ``START``.
That write loads every credit counter from its ``INIT_CREDIT`` register.
Later writes of ``INIT_CREDIT`` change no counter until the next core reset
and start. ``credit_return`` is ignored in reset and until the start.

Register ring
-------------

The ring carries 48-bit frames on ``ring_clk``, one frame in a cycle while
``ring_in_valid`` is high. It runs from the top's node through slices 0 to 3
and the scheduler, and leaves at ``ring_out_*``.

.. list-table:: Frame fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:46
     - kind
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - 45
     - error
     - set in a response when the access failed
   * - 44:42
     - node
     - 0 top, 1 to 4 slices 0 to 3, 5 scheduler
   * - 41:32
     - address
     - register address in the node
   * - 31:0
     - data
     - write data, or read data in a response

Each node passes frames on with one ``ring_clk`` cycle of delay. A node takes a
request addressed to it off the ring, performs it on the core side, and puts
the response, with the same node and address, into the first empty ring cycle
after the access completes. Responses and frames for other nodes pass
unchanged. A frame for nodes 6 and 7 leaves the ring unchanged.

A read response carries the register's value and a write response carries
the data as sent. An error response carries data 0. Kind, node and address
are those of the request, with the kind changed to the response.

A node handles one access at a time. A request that reaches a node while it is
still busy with an earlier one is answered at once with an error response and
has no effect. Software issues one access at a time and waits for its
response.

An access returns an error response when:

* the address is not a register of that node, or a read-only register is
  written (the write has no effect),
* the core side of the node is in reset or in the SRAM clear sweep,
* a reset of either domain cuts off the access before it completes, or
* the register rejects the value, as listed below.

A write takes effect in the core cycle after it reaches the core side. Write
data bits above a register's field are ignored (``START`` uses bit 0,
``DEST_CTRL`` bits 9:0), except that ``PERIOD_SHIFT`` and ``SLOT_CYCLES``
check the whole 32-bit value against their range. A write to a ``RW1C``
register clears each bit whose data bit is 1 and leaves the other bits as
they are.
Operations already in a pipeline may use the old or the new value, and the
order is free. A read returns the value in the core cycle in which it reaches
the core side.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x43435500
     - identification
   * - 0x001
     - ``STATUS``
     - RW1C
     - 0
     - bit 0: a mark or an acknowledgment with an out-of-range local ID was dropped
   * - 0x002
     - ``DROP_COUNT``
     - RO
     - 0
     - marks and acknowledgments dropped for an out-of-range local ID, 16 bits, saturating

Slice registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x43435510 + slice
     - identification
   * - 0x001
     - ``STATUS``
     - RW1C
     - 0
     - bit 0: an acknowledgment exceeded the bytes in flight and was clamped;
       bit 1: a record was dropped because its destination is not enabled
   * - 0x002
     - ``AI_STEP``
     - RW
     - 16
     - additive increase in rate units per update period, 8 bits
   * - 0x003
     - ``PERIOD_SHIFT``
     - RW
     - 6
     - update period of 2^``PERIOD_SHIFT`` slots, 4 bits, 0 to 11 (larger values are rejected, because the period index must wrap with the 16-bit slot count)
   * - 0x004
     - ``DELAY_TARGET``
     - RW
     - 1023
     - delay target in units of 16 timestamp ticks, 10 bits
   * - 0x005
     - ``DEST_RATE``
     - RW
     - 4095
     - initial rate for the next enable, 12 bits (values below 8 act as 8)
   * - 0x006
     - ``DEST_LIMIT``
     - RW
     - 65536
     - window limit in bytes for the next enable, 20 bits
   * - 0x007
     - ``DEST_CTRL``
     - RW
     - 0
     - write: bits 9:8 command (1 enable, 2 disable), bits 7:0 local ID. Read: bit 0 a command is pending, other bits 0
   * - 0x008
     - ``STAMP_LOCAL``
     - RO
     - 0
     - bit 8 valid, bits 7:0 local ID of the last window update made for a grant
   * - 0x009
     - ``STAMP_TIME``
     - RO
     - 0
     - cycle number of that update
   * - 0x00a
     - ``PROBE_SELECT``
     - RW
     - 0
     - write: bit 8 selects the window word (1) or the rate word (0), bits 7:0 local ID; starts a probe. Read: bit 9 the probe is pending, bits 8:0 the last selection. A probe of a local ID at or above ``DESTS_PER_SLICE`` reads 0 in ``PROBE_LOW``, ``PROBE_HIGH`` and ``PROBE_FLAGS``
   * - 0x00b
     - ``PROBE_LOW``
     - RO
     - 0
     - bits 31:0 of the probed word
   * - 0x00c
     - ``PROBE_HIGH``
     - RO
     - 0
     - bits 63:32 of the probed word
   * - 0x00d
     - ``PROBE_FLAGS``
     - RO
     - 0
     - for the probed local ID: bit 0 enabled, bit 1 token present, bit 2 grant notice pending, bit 3 due notice pending

A write of ``DEST_CTRL`` with a command other than 1 or 2, with an out-of-range
local ID, or while an earlier command is pending, gets an error response and has
no effect. So does a write of ``PROBE_SELECT`` while a probe is pending. A
command or a probe normally completes within a few core cycles, far less than
one ring access. It waits while its window bank takes a grant in every cycle,
while the slice's queue of messages to the scheduler is full, or while the
window's queue of status updates has no free place.

Scheduler registers (node 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x43435520
     - identification
   * - 0x001
     - ``STATUS``
     - RW1C
     - 0
     - bit 0: a calendar or table message broke the token rules and was dropped
   * - 0x002
     - ``SLOT_CYCLES``
     - RW
     - 2
     - core cycles per slot, 4 bits, 2 to 8 (other values are rejected)
   * - 0x003
     - ``START``
     - RW
     - 0
     - write 1: load the credit counters and enable grants. Reads 1 once started. Writing 0 has no effect
   * - 0x004
     - ``STAMP_DEST``
     - RO
     - 0
     - bit 12 valid, bit 10 kind (0 insert, 1 reschedule), bits 9:0 destination of the last calendar entry written
   * - 0x005
     - ``STAMP_TIME``
     - RO
     - 0
     - cycle number of that write
   * - 0x006
     - ``TIME_NOW``
     - RO
     - 0
     - bits 31:16 drain pointer, bits 15:0 slot count ``T``
   * - 0x008 to 0x00f
     - ``INIT_CREDIT[v]``
     - RW
     - 32
     - initial credits of VC ``v``, 8 bits
   * - 0x010 to 0x017
     - ``CREDIT[v]``
     - RO
     - 0
     - present credits of VC ``v``

A change of ``SLOT_CYCLES`` takes effect at the next slot boundary. The slot
count goes on from its present value, so departures already computed keep
their slots.

Destinations
------------

Every destination starts disabled after a core reset. A destination is enabled
by writing ``DEST_RATE`` and ``DEST_LIMIT`` in its slice and then ``DEST_CTRL``
with command 1.

* Enable sets the destination's window limit to ``DEST_LIMIT``. If the
  destination holds no token, enable also creates one: it sets the rate word
  to rate ``DEST_RATE``, its gap, a mark fraction and RTT average of 0, the
  departure at the present slot, and the last increase at the present period,
  and sends an insert for the present slot.
* If it already holds a token (it was disabled and the token has not yet come
  back), enable only sets the enabled flag and the limit, and the rate state
  is left as it is.
* Disable clears the enabled flag. The token is retired when it next comes back
  to the slice as a grant or due notice: that notice sends no insert and clears
  the token flag. The window still counts the granted flit.

Every enabled destination holds exactly one token. A token is in one of these
places: a pending notice bit of the slice, an operation in the rate pipeline,
an insert on its way to the scheduler, or the scheduler's table as a waiting,
deferred or eligible destination. A destination is *out* when its table state
is out.

Rate and departure arithmetic
-----------------------------

The rate word of a destination holds these fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - rate
     - pacing rate, 1/4096 flit per slot, 8 to 4,095
   * - 24:12
     - gap
     - ``floor(65535 / rate)``, 1/16 slot
   * - 32:25
     - alpha
     - running mark fraction, alpha/256
   * - 42:33
     - rtt
     - RTT average, 16 timestamp ticks, saturating at 1,023
   * - 58:43
     - dep
     - departure, 1/16 slot, modulo 2^16
   * - 63:59
     - last_inc
     - update period of the last increase, modulo 32

The fields add up to 64 bits. Each operation reads the slice's copy of the slot
count ``T`` once, when it enters the rate pipeline, and uses ``now = (T mod
4096) * 16`` and the period ``p = (T >> PERIOD_SHIFT) mod 32``. The copy is
one register behind the scheduler's count, because ``time_out`` leaves the
scheduler's slot count register and ``time_in`` ends at the copy with no
station between them (document *grebe-ccu bus plan*), so an operation that
enters the rate pipeline in cycle ``c`` uses the slot count of cycle ``c - 1``.

A feedback record for the destination updates the word in this order. Shifts
of signed values round toward minus infinity.

1. ``s = min((rx_ts - tx_ts mod 2^24) >> 4, 1023)``, and
   ``rtt' = rtt + ((s - rtt) >> 3)``.
2. ``alpha' = alpha + (((ce ? 256 : 0) - alpha) >> 4)``.
3. ``n = (p - last_inc) mod 32``. If ``rtt' <= DELAY_TARGET``, the rate
   becomes ``min(rate + n * AI_STEP, 4095)``, else it is unchanged. In both
   cases ``last_inc' = p``.
4. If ``ce`` is set, ``rate' = max(rate - ((rate * alpha') >> 9), 8)``, using
   the rate of step 3.
5. ``gap' = floor(65535 / rate')``.

The departure ``dep`` of a destination is the departure of its present or last
calendar entry. A departure ``x`` is clamped to the window from ``now`` to
``now + g`` for a gap ``g``. Let ``d`` be ``x - now`` as a signed 16-bit value.
If ``d < 0`` the result is ``now``, if ``d > g`` it is ``now + g``, and else
it is ``x``. An entry for a clamped departure ``x`` goes to slot ``T + ((x -
now) mod 2^16) >> 4``, sent as a 16-bit slot count.

.. list-table:: Departures by operation
   :header-rows: 1

   * - Operation
     - New departure
     - Message to the scheduler
   * - grant notice
     - ``clamp(dep + gap, gap)``
     - insert
   * - due notice
     - ``clamp(dep, gap)``
     - insert
   * - record, gap grew by ``D > 0``
     - ``clamp(dep + D, gap')``
     - reschedule
   * - record, gap did not grow
     - ``dep``
     - none
   * - record with a grant notice of the same destination pending
     - ``clamp(dep + gap', gap')``
     - insert
   * - record with a due notice of the same destination pending
     - ``clamp(dep + max(D, 0), gap')``
     - insert
   * - enable of a destination without a token
     - ``now``
     - insert
   * - notice of a disabled destination
     - ``dep``
     - none, and the token is retired

A mark therefore never brings a departure forward. A destination whose
departure lies more than 2,048 slots in the past reads as if it lay in the
future, and the clamp then delays its next departure by at most one gap.
A destination that gets no feedback record for 32 or more update periods
gets ``n`` modulo 32 increases on its next record.

Rate pipeline rules
-------------------

The rate pipeline takes one operation a cycle. When both a pending notice and
a feedback record are ready, they are taken in turn, so neither starves. A
record is taken together with a pending notice of its own destination as one
operation (the two rows above) when the notice is pending at the moment the
record is taken. A grant notice is pending within two cycles of its grant, and
a mark reaches the rate pipeline three cycles after it is registered at the
port, so a mark that arrives after its destination's grant finds the notice
either pending (one merged operation) or already in the pipeline (the record
follows it without waiting). A notice that arrives while a record of its
destination is already in the pipeline waits for it, and the two then send two
messages. Either outcome is allowed.

* A record or an enable waits while an earlier record or enable of the same
  destination is in the pipeline, because the rate loop does not close in one
  cycle. Two records for one destination are therefore at least the pipeline
  depth (at most 8 cycles) apart.
* A notice waits while a record or enable of its destination is in the
  pipeline.
* A record does not wait for a notice of its destination that is already in
  the pipeline. It takes the notice's new departure when that writes back.
* Records are taken in arrival order within a slice.
* A record for a destination that is not enabled is dropped, and its word is
  left as it is. The slice's ``STATUS`` bit 1 is set in the cycle in which the
  rate pipeline takes and drops the record, and reads 1 from the next cycle.
  A record of an enabled destination never sets it. When a drop and a write
  that clears bit 1 fall in the same cycle, the drop wins and the bit stays
  set, so no drop goes unseen.
* An enable or disable takes effect in the cycle in which the rate pipeline
  takes its command, which is no later than the cycle in which the pending bit
  of ``DEST_CTRL`` falls. A record taken before that cycle sees the old enabled
  flag. A record taken after an enable that creates a token waits for it and
  applies to the word that the enable wrote, so of the records that meet an
  enable in progress, those applied are always the last ones.
* Disable, and enable of a destination that holds a token, change only the
  flags and the window limit and use no pipeline cycle.

Pending notices are served in the order of a notice pointer, a local ID of the
slice that is 0 after a core reset. The notice at the pointer is taken at the
first turn that it gets. The pointer moves in every cycle in which no notice
is pending at it, in which its notice is taken, or in which its notice must
wait for a record or enable of its destination. It then holds, from the next
cycle, the lowest local ID above it with a notice pending in the present
cycle, or, when there is none above it, the lowest local ID with a notice
pending, which can be its own. With no notice pending it stays where it is. A
move goes straight to that ID. A notice that the pointer passes while it waits
for a record is served when the pointer comes round again.

A notice is therefore taken in the cycle in which its bit is set only when the
pointer already holds its ID, and otherwise no earlier than the next cycle. A
grant notice is pending from cycle ``g + 2`` for a grant in cycle ``g``. In a
slice whose rate pipeline is empty and has nothing else waiting for it, the
notice is taken in cycle ``g + 2`` when the pointer holds its ID and in cycle
``g + 3`` when the pointer must move. Its insert is written to the calendar 12
cycles after the notice is taken when nothing is ahead of it on the way, so the
scheduler's ``STAMP_TIME`` then reads ``g + 14`` or ``g + 15``.

Window rules
------------

The window word holds ``inflight`` (bits 20:0, bytes in flight, saturating at
2^21 - 1), ``limit`` (bits 40:21, bytes) and ``open`` (bit 41, the status last
sent to the scheduler). A destination's window is open while ``inflight <
limit``.

* A grant adds 256 bytes.
* An acknowledgment subtracts its bytes. If they exceed ``inflight``, the
  count clamps at 0 and the slice's ``STATUS`` bit 0 is set.
* An enable sets ``limit``.

Whenever the open state changes, the slice sends a window update to the
scheduler. A closed window keeps an eligible destination eligible but stops
it being picked. Because the status comes back within 7 cycles of a grant and
the destination cannot be granted again before its insert returns, a
destination overruns its limit by at most one flit.

Each slice runs one window pipeline per bank (``local[0]``). A grant and an
acknowledgment for destinations in opposite banks are applied in the same
cycle. Within a bank a grant goes first and the acknowledgment waits a cycle.
A grant and an acknowledgment for the same destination in one cycle are both
applied, grant first, so the result does not depend on their order.

Scheduler rules
---------------

The destination table holds, for every destination, a state (out, waiting,
deferred, eligible), a count of stale calendar entries (0 to 3) and a
window-open bit. The eligible destinations with open windows form the
candidates of the eight VC pickers.

.. list-table:: Table events
   :header-rows: 1

   * - Event
     - State before
     - Result
   * - insert
     - out
     - waiting, entry written
   * - insert
     - any other
     - dropped, ``STATUS`` bit 0
   * - reschedule
     - waiting, stale count below 3
     - new entry written, stale count plus 1
   * - reschedule
     - waiting, stale count 3
     - deferred, no entry written
   * - reschedule
     - eligible
     - waiting, new entry written
   * - reschedule
     - out or deferred
     - dropped
   * - drain of ``k`` entries, ``k`` above the stale count
     - waiting
     - eligible, stale count 0
   * - drain of ``k`` entries, ``k`` above the stale count
     - deferred
     - out, stale count 0, due notice to the slice
   * - drain of ``k`` entries, ``k`` at most the stale count
     - waiting or deferred
     - stale count minus ``k``
   * - drain of any entries
     - out or eligible
     - dropped, ``STATUS`` bit 0
   * - pick
     - eligible, window open
     - out, grant and grant notice

``k`` counts all entries of the destination in the drained slot together, so
two entries of one destination in one slot are handled as one drain.

When events meet on one destination in one cycle they take effect in this
order: drain, pick, insert, reschedule. The meetings that can occur are:

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - drain accepts a waiting destination, reschedule
     - eligible, then waiting with the new entry, stale count 0
   * - drain of stale entries, reschedule
     - stale count minus ``k``, then the reschedule rule on that count
   * - drain, pick
     - the pick uses the state at the start of the cycle, so a destination
       made eligible by the drain is picked no earlier than the next cycle
   * - pick, reschedule
     - out, and the reschedule is dropped (no second token)
   * - insert and reschedule
     - cannot meet, because both come from the one slice stream of the
       destination

The pickers and the injection gate use the table as it stands at the start of
the cycle. A candidate that has become waiting, out or closed since it was
chosen is not granted.

Calendar rules
--------------

The calendar has 512 slots of up to five destination IDs. The drain pointer
``N`` (16 bits) is the next slot to drain. In every cycle in which ``N <= T``
(as a signed difference), the drain reads slot ``N`` and ``N`` advances by one,
except that it waits one cycle when an insert reads the same SRAM bank in that
cycle.

The entries of a drained slot are grouped by destination. In each cycle the
grouping stage passes at most one group of each slice into that slice's queue
of three, and the slice's lane into the destination table takes the groups
from the queue in order. The drain reads no further slot while groups of a
slot still wait for their queues and one more slot is already held.

A destination that the drain makes eligible by reading slot ``N`` in cycle
``c`` can be granted from cycle ``c + 6``. It is granted in that cycle when
nothing holds it back: no earlier group waits in its slice's queue, its
slice's lane into the destination table is free (see "Load on one slice"),
its window is open, its VC has a credit, and the gate grants no other
destination in that cycle. Because the drain reads slot ``N`` no earlier than
the first cycle in which ``T`` is ``N``, no entry is granted before the sixth
cycle after the start of its slot.

An insert or reschedule for slot ``s`` is written to slot
``N + min(max(s - N, 1), 511)``, with ``s - N`` as a signed 16-bit value, so
it never lands in a slot that is being drained or has been drained. An entry
that is already due (``s - N < 1``) from slice ``k`` of 1 to 3 goes to slot
``N + 1 + k`` instead when, in that cycle, slice 0's lane takes a new
message, another of slices 1 to 3 that comes first in that cycle's lane order
takes one while none of its entries waits, or the lane of another slice holds
a waiting entry for, or takes a new message for, a slot in the SRAM bank of
slot ``N + 1``. The lane order rotates by one slice every cycle, and slice
0's due entries always go to slot ``N + 1``. Due entries of several slices
therefore do not queue on one bank, and a due entry that meets no other
lane's message or waiting entry is placed as one of slice 0. A spill is not
counted, so a due entry can still wait a cycle for a spill's read of its
bank. An entry that waited for its bank until the drain reached its slot
moves to slot ``N + 2 + k``. A full slot spills the entry to the next slot
with room, one slot a cycle, never past ``N + 511``. An entry that finds no
room there waits until the drain frees a slot.

A full grant rate needs ``SLOT_CYCLES`` of at most 2 (see the plan for the
wheel's capacity). ``SLOT_CYCLES`` 1 is not allowed, because the drain reads
at most one slot a cycle. At one cycle a slot the slot count would also move
one a cycle, so a lag that built up while the drain waited would never be
made up. Drained due notices for one slice leave one a cycle, and the drain
waits while they cannot be queued.

Credits and the injection gate
------------------------------

In each cycle the injection gate checks the credit counter of each VC with a
candidate, picks round-robin among the VCs that have a candidate and a credit,
takes that credit and registers the grant, all in that cycle. A credit return
and a grant on one VC in one cycle leave the count unchanged. A counter at 0
allows no grant in the cycle in which a return arrives, and allows one in the
next, so a return pulse in cycle ``P`` to a counter at 0 gives a grant on
``grant_valid`` in cycle ``P + 3`` at the earliest.

Load on one slice
-----------------

The sustained workload spreads records, acknowledgments and grants over the
four slices. When the load gathers in one slice, three resources of that slice
set its rates. The rules below are per core cycle, for the slice's own grants
``g``, reschedules ``r``, accepted marks ``m`` and accepted acknowledgments
``a``. They hold on average over an interval, and each count can differ by one
for every enabled destination of the slice because of the tokens and records
held at the ends of the interval.

.. list-table::
   :header-rows: 1

   * - Resource
     - Takes in a cycle
     - Rule
   * - Slice's lane into the destination table
     - one message of the slice (insert or reschedule) or one drained group of
       the slice's destinations
     - ``2 * (g + r) <= 1``
   * - Rate pipeline
     - one operation, pending notices and records in turn
     - ``m >= g / 2`` while records wait
   * - Window tracker
     - one acknowledgment, which waits while a grant uses its bank
     - ``a >= 1 - g`` while acknowledgments wait and windows stay open

The scheduler's destination table has one lane for each slice. A drained
group is all the entries of one destination in one drained slot. When a
message and a drained group both wait, they take the lane in turn. Every
insert or reschedule writes one calendar entry, and that entry later drains as
a group of its own, so each grant and each reschedule costs the lane two
cycles. Two entries of one destination that drain from one slot share a group,
a message and a drained group of one destination take the lane together, and a
deferral writes no entry, all of which can only lower that cost. While messages
and drained groups of the slice wait in every cycle, the lane is busy in every
cycle and ``2 * (g + r)`` reaches 1.

Once the lane is full, the slice's messages wait in the scheduler's queue and
the slice runs out of credits. Every operation of the rate pipeline holds one
of eight places in the slice's output queue from its entry until its message
leaves for the scheduler, or until its last stage if it sends none. The
pipeline then takes a new operation only when a place comes free, and it gives
those turns to pending notices and records alternately. A record that takes its
destination's pending grant notice along serves that notice too. Every grant
notice is served once, so the records accepted are at least half the grants.

The window tracker takes one acknowledgment a cycle from the slice's queue.
Within a bank a grant goes first (see "Window rules"), so each grant costs the
acknowledgments at most one cycle.

A grant notice of a slice in which ``D`` destinations hold a token is taken
by the rate pipeline no later than cycle ``g + 4 * D + 9`` for a grant in
cycle ``g``, under any load. Each ring command or probe of the slice that the
pipeline takes meanwhile adds at most two cycles. The bound follows from the
rules above:

* The notice is pending from cycle ``g + 2``.
* A record of its destination taken before then can hold the notice for up to
  seven cycles, during which the pointer can pass it once.
* The pointer then stops at most once on each of the other ``D - 1``
  destinations before it reaches the notice, because each holds one token and a
  notice taken sends its token out of the slice.
* Each stop, and the notice itself, costs at most one notice turn and the one
  record turn before it. A stop whose notice was taken along with a record, or
  that passes a waiting notice, costs no more.
* While the notice waits, the pipeline gets a turn at least every second
  cycle. An operation holds one of the eight places only until its message
  leaves for the scheduler, and the lane takes a waiting message of the slice
  at least every second cycle.

That is at most ``2 * D`` turns, or ``4 * D`` cycles, from cycle ``g + 9``.
The one-slice test holds every grant notice to this bound, 269 cycles for the
65 destinations that hold tokens in its slice.

Nothing is lost under this load. A notice waits as a pending bit, and a
record waits in the slice's queue and then in the top's queue for the slice.
While that queue is full the top holds ``mark_ready`` or ``ack_ready`` low,
which holds back records for every slice.

For example, suppose that all traffic goes to one slice, with enough
destinations at the full rate that messages and drained groups always wait,
and a mark and an acknowledgment are offered in every cycle. If no record
moves a departure (unmarked records at rate 4,095), ``r`` is 0. The slice
then grants one flit every two cycles, accepts at least one mark every four
cycles and at least one acknowledgment every two cycles.

Latency bounds
--------------

Without contention:

* A mark reaches its updated calendar entry within 15 cycles. The bound is
  the scheduler's ``STAMP_TIME`` minus the mark's cycle number. It holds for a
  waiting, an eligible and an out destination. For an out destination the
  updated entry is the insert or reschedule that carries the new rate.
* A grant reaches the owning slice's bytes-in-flight update within 9 cycles.
  The bound is the slice's ``STAMP_TIME`` minus the grant's cycle number.

Contention here means another operation ahead in the same queue or pipeline,
a record or enable of the same destination already in the rate pipeline, an
exhausted credit, a full calendar slot, a deferral, or a pick of the
destination before the record's reschedule reaches the destination table (the
updated entry is then the grant's insert).

Resets
------

Core reset (``core_rst_n``)
  Clears all pacing, window and scheduler state and the core-side
  configuration. ``mark_ready``, ``ack_ready`` and ``grant_valid`` are low,
  ``credit_return`` is ignored, and ring accesses to core registers return an
  error response. After the reset ends, every partition clears its four SRAMs
  in one sweep of 128 cycles, and the block counts as in reset until the sweep
  ends. ``mark_ready`` and ``ack_ready`` rise in the first cycle after the
  sweep, and a ring access that reaches a core side from then on is served.
  Grants stay off until ``START`` is written. The packer's credit state must
  restart with the core reset (see the integration notes).

Ring reset (``ring_rst_n``)
  Drops every frame in flight on the ring and any access that a node holds,
  and leaves core state and configuration as they are. The nodes leave reset
  in the ring cycle that begins with the third rising edge of ``ring_clk`` at
  which ``ring_rst_n`` is sampled high. A frame that enters before that cycle
  is dropped.

Both resets are synchronized in their own domain at the top, so a partition
enters reset on the third rising edge after ``core_rst_n`` is sampled low, in
the same way as it leaves it. Records that the top accepts in those cycles are
lost with the rest of the core state.

Each reset acts only on rising edges of its own running clock. Hold
``core_rst_n`` low for at least three rising edges of ``core_clk``, and
``ring_rst_n`` for at least three rising edges of ``ring_clk``. A shorter pulse
may be missed.

A reset of either domain that falls between a node's request and acknowledge
edges cuts off that access. The node never performs it later and never
performs an access that was not requested.

* A core reset acknowledges an outstanding access with an error response
  without performing it. The core side answers every access with an error
  until the SRAM clear sweep ends.
* A ring reset drops the access that the node holds. If the core side has
  already performed it, it stays performed and its response is lost. The node
  keeps the core side aware of the ring reset for three ring cycles after it
  ends, and a request that arrives in those cycles is served once they end.

Partition ports
---------------

Every bus between partitions starts at a register and ends at a register.
The data of a bus with a valid bit is undefined while its valid is low.
Partition reset inputs are synchronous, and the top drives them from one
register each, so all partitions leave reset on the same edge.
``scan_in``/``scan_out`` are 5 bits at every level, chains 0 to 3 on
``core_clk`` and chain 4 on ``ring_clk``.

``ccu_slice``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - clocks and synchronous resets
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 5, 5
     - test
   * - ``slice_id``
     - in
     - 2
     - the slice's index, tied at the top
   * - ``mark_in_valid``, ``mark_in_data``
     - in
     - 1, 57
     - record ``{rx_ts, tx_ts, ce, local}``
   * - ``mark_in_credit``
     - out
     - 1
     - one record left the slice's mark queue
   * - ``ack_in_valid``, ``ack_in_data``
     - in
     - 1, 28
     - acknowledgment ``{bytes, local}``
   * - ``ack_in_credit``
     - out
     - 1
     - one record left the slice's acknowledgment queue
   * - ``grant_in_valid``, ``grant_in_local``
     - in
     - 1, 8
     - grant notice
   * - ``due_in_valid``, ``due_in_local``
     - in
     - 1, 8
     - due notice
   * - ``time_in``
     - in
     - 16
     - slot count ``T``
   * - ``sched_out_valid``, ``sched_out_kind``, ``sched_out_local``, ``sched_out_slot``
     - out
     - 1, 1, 8, 16
     - insert (kind 0) or reschedule (kind 1) with its slot count
   * - ``sched_out_credit``
     - in
     - 1
     - one message left the scheduler's queue for this slice
   * - ``window_out_valid``, ``window_out_local``, ``window_out_open``
     - out
     - 1, 8, 1
     - window status update
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, in, out, out
     - 1, 48, 1, 48
     - register ring on ``ring_clk``

The top sends a record only while it holds a credit for that slice's queue.
It starts with ``SLICE_QUEUE_DEPTH`` (8) credits per queue after every core
reset. A slice starts with ``SCHED_QUEUE_DEPTH`` (4) credits for the
scheduler.

``ccu_sched``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - clocks and synchronous resets
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 5, 5
     - test
   * - ``sched_in_valid``, ``sched_in_kind``, ``sched_in_local``, ``sched_in_slot``
     - in
     - 4, 4, 32, 64
     - the four slices' ``sched_out_*``, slice ``k`` in bits of index ``k``
   * - ``sched_in_credit``
     - out
     - 4
     - one credit back to each slice
   * - ``window_in_valid``, ``window_in_local``, ``window_in_open``
     - in
     - 4, 32, 4
     - the four slices' window updates
   * - ``slice_grant_valid``, ``slice_grant_local``
     - out
     - 4, 32
     - grant notice to each slice
   * - ``slice_due_valid``, ``slice_due_local``
     - out
     - 4, 32
     - due notice to each slice
   * - ``time_out``
     - out
     - 16
     - slot count ``T`` to all slices
   * - ``grant_valid``, ``grant_vc``, ``grant_dest``
     - out
     - 1, 3, 10
     - grants to the packer, straight from the output registers
   * - ``credit_return``
     - in
     - 8
     - credit returns from the packer
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, in, out, out
     - 1, 48, 1, 48
     - register ring on ``ring_clk``
