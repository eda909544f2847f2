Protocol models
===============

The ordering and ownership rules of a reassembly lane are checked with the
explicit-state model checker Rumur before the lane's RTL is written. Each
model is a Murphi file in ``model/``. Rumur turns it into a C verifier, which
is compiled with ``cc -O2 -mcx16 -pthread`` and run on four threads. A model
fails when the verifier finds an error, when it runs past 300 s, or when its
source is missing.

Running the models
------------------

Rumur comes from the Debian package ``rumur``. Run every model with::

    make -C model

or one of them with ``make -C model slot`` or ``make -C model pipeline``. The
generated C, the verifiers and their logs go to ``build/model/``. Each model
prints its state count and prints ``PASS`` or ``FAIL`` with the time taken.
The models are not part of CI.

``make -C model findings`` puts back, one at a time, the rules of the
interface specification that the slot model found faulty, and passes only if
each of them still gives its counterexample. Use it to see a counterexample
again, with its full trace in ``build/model/slot_NAME.log``.

Slot model
----------

``model/slot_messages.m`` models one slot of a lane at the level of whole
messages. Its agents are the upstream writer, the lane, the other slots of
the lane, the consumer of the release stream and the cell manager.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - Sequence numbers
     - Modulo 16. ``a`` is before ``b`` when ``(b - a) mod 16`` lies in 1 to 7
   * - Segments
     - 1 to 5 bytes, starting up to 2 bytes before ``expected`` and ending up to
       6 bytes after it
   * - List entries of the lane
     - 5, shared with the other slots
   * - ``ENTRY_LIMIT``
     - 2 to 5, chosen at reset
   * - Cells
     - 3
   * - Release stream
     - 8 releases

The upstream sends open, close and segment descriptors through a one-place
input register. A segment carries a cell that the manager granted. The lane
takes one descriptor at a time and applies the rules of the interface
specification's sections "Slots" and "Order" to it, including the entry
reservation, ``NO_ENTRY``, ``SLOT_LIMIT`` and the cut into parts. The timeout
scan can flush the slot whenever it holds entries, which stands for every
timer value and scan interval. The other slots take and give back free
entries at any time. The consumer takes releases in order and returns a
cell on the release of its last part. The manager takes duplicate cells from
the lane's return queue.

A segment's sequence number is chosen when the lane takes it, relative to
``expected`` at that moment. The upstream may send any number, and only the
distance from ``expected`` decides what the lane does.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - every entry owned once
     - invariant
     - Every entry is free, held by another slot or in the slot's list exactly
       once, and no reservation outlives a descriptor
   * - held entries sorted and apart
     - invariant
     - Held entries are in sequence order and do not overlap
   * - held entries after expected
     - invariant
     - The first held entry lies after ``expected``
   * - slot within its entry limit
     - invariant
     - The slot never holds more than ``ENTRY_LIMIT`` entries
   * - every cell owned once
     - invariant
     - Every cell is on the free list, in the input register, with the last
       part of its segment (held or on the release stream), with the consumer
       or in a return queue, exactly once
   * - no part outlives its cell
     - invariant and consumer check
     - A part with ``keep_cell`` set is never held or streamed after the part
       that gives its cell away
   * - in-order release away from the released frontier
     - assertion
     - An ``IN_ORDER`` release starts where the last sequenced release ended
   * - flushed bytes already released
     - assertion
     - A ``TIMEOUT`` or ``CLOSE`` release never starts before that point
   * - every cell and entry can come home
     - liveness
     - From every state, a state with every cell and entry free can be
       reached
   * - deadlock
     - built in
     - Some rule can always change the state

Sequenced releases (``IN_ORDER``, ``TIMEOUT``, ``CLOSE``) are checked for
order and for bytes released twice. Pass-through releases (``CLOSED_SLOT``,
``NO_ENTRY``, ``SLOT_LIMIT``) are not, because they carry the segment as it
came.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``make -C model slot``
     - 417,822
     - 5,572,994
     - 106 to 118 s
     - pass
   * - Finding ``parts``
     - 154,911
     - 1,109,104
     - 9 s
     - no part outlives its cell
   * - Finding ``limit``
     - 9,048
     - 33,079
     - below 1 s
     - slot within its entry limit
   * - Finding ``hold``
     - 5,704
     - 18,629
     - below 1 s
     - held entries after expected
   * - Finding ``window``
     - 447
     - 1,129
     - below 1 s
     - held entries after expected

A state takes 21 bytes. The times were measured on four threads while other
jobs loaded the machine to about 10 of its 15 cores. About two thirds of the
passing run is the liveness proof. Note that a liveness violation in the full
model does not end quickly: the verifier spent more than 300 s on one and
was stopped by the time limit, which fails the run. The same violation was
reported in 8 s in a model with 3 entries and 2 cells.

Each property was seen to fail once on a faulty copy of the model in
``build/model``:

.. list-table::
   :header-rows: 1

   * - Fault put in
     - Property that failed
   * - Duplicate cell not returned
     - every cell owned once
   * - Reserved entries not given back
     - every entry owned once
   * - ``keep_cell`` set on every part
     - every cell owned once
   * - Parts appended instead of sorted in
     - held entries sorted and apart
   * - Timeout leaves ``expected`` one byte short
     - in-order release away from the released frontier
   * - Consumer never returns a cell
     - every cell and entry can come home (time limit in the full model)

What the slot model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A descriptor's whole operation on the slot is one step. The slot lock
  makes it atomic to every other message of the slot, and how the lane's
  units interleave under the lock is left to the pipeline model. So is the
  intake's buffer for descriptors whose slot is held.
- Timer values, ``TIMEOUT`` and ``SCAN_INTERVAL`` are not modeled. A flush
  may come at any time while entries are held.
- Other slots exist only as users of the entry pool. Lane enable,
  configuration writes in flight, resets in flight and the TCP flags are not
  modeled. Offsets are not modeled, because they move with the sequence
  number.
- The cell manager's FIFO order, its ECC and stale returns are left out.
  Cells are returned in any order.
- The release stream holds only the cell and ``keep_cell`` of each release.
  Sequence numbers and reasons are checked when a release is made.
- Segments stay inside a window of 9 bytes around ``expected``, so that
  every compare stays inside half the sequence space. Finding ``window``
  shows what happens outside it.
- A segment for a closed slot has a fixed sequence number and count, since
  it passes through untouched.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

The model follows the interface specification except where a finding below
proposes a change. Each proposed rule is a constant of the model (1 for the
proposal, 0 for the specification's current wording), so that the
``findings`` target can put the current wording back.

**Parts beyond two reserved entries.** The specification takes an entry for
a third held part when the lane reaches it, and releases that part and every
later part with ``NO_ENTRY`` when none is free. The last part then carries
``keep_cell`` clear, so the consumer returns the cell while earlier parts of
the same cell are still held. The model instead counts every part to be held
before any is held or released, and releases the whole segment unchanged
with ``NO_ENTRY`` when the free list cannot supply them (constant
``ENTRIES_BEFORE_PARTS``). The count is known at the end of the walk,
because the walk has to pass every entry that the segment spans.

**Entry limit.** The specification tests only that the slot already holds
``ENTRY_LIMIT`` entries, so one segment can take the slot past the limit
that the register table calls its maximum. The model releases the segment
unchanged with ``SLOT_LIMIT`` when the entries held plus the parts to be held
exceed the limit (constant ``LIMIT_COUNTS_PARTS``). When both limits apply,
the model releases with ``SLOT_LIMIT``, which the specification does not
settle.

**Release after hold.** Read in the order of its list, the specification
releases the in-order part and the contiguous entries before the other
parts are held. A part that then starts at the new ``expected`` is held
although it is contiguous, and stays held until a flush. The model holds the
other parts first and then releases the in-order part and every entry that
has become contiguous (constant ``HOLD_BEFORE_RELEASE``). This matches the
in-order release unit of the lane, which releases the new descriptor and
then every contiguous list head.

**Half the sequence space.** A byte exactly half the sequence space after
``expected`` is neither before nor after it. The specification drops only
bytes before ``expected``, so such a byte is held, against the rule that
held entries lie after ``expected``. The model keeps segments inside a small
window instead of changing the rule. The proposal is to treat such a byte
as before ``expected``.

**Stale duplicates can pass through.** A segment whose bytes were all
released earlier still needs the list when the slot holds entries. With
fewer than two entries free, or the slot at its limit, it is released with
``NO_ENTRY`` or ``SLOT_LIMIT`` instead of being dropped. This follows the
specification, and the model therefore exempts pass-through releases from
the check on bytes released twice.

**Loop bounds.** Rumur runs a ``for`` loop whose upper bound is below its
lower bound downwards, not zero times. Every loop in the model therefore has
constant bounds and a guard.

Testbench scenarios
~~~~~~~~~~~~~~~~~~~

Each counterexample is given below as a sequence at the ports. Before each
scenario, write ``TIMEOUT`` (0x02) to 0 so that no flush interferes, and
wait for the lane to be idle. Slots ``A`` (0x004) and ``B`` (0x008) are both
in lane 0. ``E`` is 0xFFFF_FFFE, so every scenario crosses the wrap of the
sequence number. ``P``, ``Q``, ``R`` and ``S`` are cells granted to the
testbench, and every segment has offset 0. A release is listed as reason,
``seq``, ``count``, ``offset``, cell and ``keep_cell``. The expected releases
follow the model's rules, and the last column gives what the specification's
current wording would produce.

Scenario ``parts`` (``ENTRY_LIMIT`` 0x400):

.. list-table::
   :header-rows: 1

   * - Step
     - Descriptor
     - Expected
     - Current wording
   * - 1
     - open ``A``, seq ``E``; open ``B``, seq 0
     - nothing
     -
   * - 2
     - 1,020 segments for ``B``, seq ``2k`` for k = 1 to 1,020, count 1
     - all held
     -
   * - 3
     - segment ``A``, seq 0x0000_0000, count 1, cell ``P``
     - held
     -
   * - 4
     - segment ``A``, seq 0x0000_0002, count 1, cell ``Q``
     - held, 2 entries of the lane left free
     -
   * - 5
     - wait 64 idle cycles, then segment ``A``, seq 0xFFFF_FFFF, count 5,
       cell ``R``
     - ``NO_ENTRY``, 0xFFFF_FFFF, 5, 0, ``R``, 0
     - 0xFFFF_FFFF and 0x0000_0001 held with ``keep_cell``, then
       ``NO_ENTRY``, 0x0000_0003, 1, 4, ``R``, 0
   * - 6
     - close ``A``
     - ``CLOSE``, 0x0000_0000, 1, 0, ``P``, 0; ``CLOSE``, 0x0000_0002, 1, 0,
       ``Q``, 0
     - also releases both parts of ``R`` with ``keep_cell`` set, after ``R``
       was given away
   * - 7
     - close ``B``
     - 1,020 ``CLOSE`` releases in sequence order
     -

Check that cell ``R`` appears in no release after the one with
``keep_cell`` clear, and that ``LANE_PASSED`` rose by one.

Scenario ``limit`` (``ENTRY_LIMIT`` 2):

.. list-table::
   :header-rows: 1

   * - Step
     - Descriptor
     - Expected
     - Current wording
   * - 1
     - open ``A``, seq ``E``
     - nothing
     -
   * - 2
     - segment ``A``, seq 0x0000_0000, count 1, cell ``P``
     - held
     -
   * - 3
     - segment ``A``, seq 0xFFFF_FFFF, count 3, cell ``Q``
     - ``SLOT_LIMIT``, 0xFFFF_FFFF, 3, 0, ``Q``, 0
     - 0xFFFF_FFFF and 0x0000_0001 held, 3 entries in the slot
   * - 4
     - segment ``A``, seq ``E``, count 1, cell ``R``
     - ``IN_ORDER``, 0xFFFF_FFFE, 1, 0, ``R``, 0
     - ``SLOT_LIMIT``, 0xFFFF_FFFE, 1, 0, ``R``, 0
   * - 5
     - close ``A``
     - ``CLOSE``, 0x0000_0000, 1, 0, ``P``, 0
     - ``CLOSE`` for 0xFFFF_FFFF (``Q``, ``keep_cell`` set), 0x0000_0000
       (``P``) and 0x0000_0001 (``Q``, offset 2)

Scenario ``hold`` (``ENTRY_LIMIT`` 0x400):

.. list-table::
   :header-rows: 1

   * - Step
     - Descriptor
     - Expected
     - Current wording
   * - 1
     - open ``A``, seq ``E``
     - nothing
     -
   * - 2
     - segment ``A``, seq 0xFFFF_FFFF, count 1, cell ``P``
     - held
     -
   * - 3
     - segment ``A``, seq 0xFFFF_FFFC, count 5, cell ``Q``
     - ``IN_ORDER``, 0xFFFF_FFFE, 1, 2, ``Q``, 1; ``IN_ORDER``, 0xFFFF_FFFF,
       1, 0, ``P``, 0; ``IN_ORDER``, 0x0000_0000, 1, 4, ``Q``, 0
     - the last release is missing and 0x0000_0000 stays held
   * - 4
     - close ``A``
     - nothing
     - ``CLOSE``, 0x0000_0000, 1, 4, ``Q``, 0

Scenario ``window`` (``ENTRY_LIMIT`` 0x400):

.. list-table::
   :header-rows: 1

   * - Step
     - Descriptor
     - Expected
     - Current wording
   * - 1
     - open ``A``, seq 0
     - nothing
     -
   * - 2
     - segment ``A``, seq 0x8000_0000, count 1, cell ``P``
     - no release, ``P`` returned to the manager, ``LANE_DUPLICATES`` rises
       by one
     - held
   * - 3
     - close ``A``
     - nothing
     - ``CLOSE``, 0x8000_0000, 1, 0, ``P``, 0

Pipeline model
--------------

The pipeline model covers the lane's pipeline cycle by cycle.
