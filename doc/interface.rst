Interface
=========

The engine ``tre`` takes descriptors of TCP segments on one 128-bit stream and
releases them, in sequence order for each flow, on another. It grants free
cells of the external packet buffer to the upstream writer and takes them back
from the buffer neighbor. Every rule that you need to check the engine from its
ports is given here, and the plan gives the reasons behind them.

All interfaces are on ``core_clk`` (port ``clk``) except the time base, which is
on ``tb_clk``. A transfer on a valid/ready interface takes place in every cycle
in which valid and ready are both high at the rising edge of ``clk``. Valid never
waits for ready, and data holds while valid is high and ready is low.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, taken synchronously
   * - ``tb_clk``
     - in
     - 1
     - Time-base clock, 156.25 MHz, asynchronous to ``clk``
   * - ``tb_rst_n``
     - in
     - 1
     - Time-base reset, active low, taken synchronously in ``tb_clk``
   * - ``tb_gray``
     - in
     - 48
     - Time-base count in Gray code, changing on ``tb_clk``
   * - ``desc_in_valid``
     - in
     - 1
     - Descriptor input valid
   * - ``desc_in_ready``
     - out
     - 1
     - Descriptor input ready
   * - ``desc_in_data``
     - in
     - 128
     - Input descriptor
   * - ``rel_out_valid``
     - out
     - 1
     - Release output valid
   * - ``rel_out_ready``
     - in
     - 1
     - Release output ready
   * - ``rel_out_data``
     - out
     - 128
     - Released descriptor or configuration reply
   * - ``grant_valid``
     - out
     - 2
     - One valid bit for each granted pointer
   * - ``grant_ready``
     - in
     - 1
     - Taken with both pointers
   * - ``grant_ptr``
     - out
     - 26
     - Pointer 0 in bits 12:0, pointer 1 in bits 25:13
   * - ``ret_valid``
     - in
     - 2
     - One valid bit for each returned pointer
   * - ``ret_ready``
     - out
     - 1
     - Taken with both pointers
   * - ``ret_ptr``
     - in
     - 26
     - Pointer 0 in bits 12:0, pointer 1 in bits 25:13
   * - ``test_mode``
     - in
     - 1
     - Test mode: clock gates open, SRAMs disabled, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 65
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 65
     - Scan chain outputs

A pointer pair is valid in any of its three non-zero patterns. ``grant_valid``
is ``2'b01`` when only one pointer was left to grant as the grant port took the
pair, and a returner may send ``2'b01``, ``2'b10`` or ``2'b11``.

Scan chains are numbered as follows. Chains 0 to 47 belong to the lanes (lane
``L`` owns chains ``12L`` to ``12L+11``), chains 48 to 55 to the cell manager,
chains 56 to 63 to the top's ``core_clk`` logic, and chain 64 to the top's
``tb_clk`` logic. Chains hold at most 600 flops. The scan flop has only an
inverted output, so a chain with an odd number of flops inverts the data that
it shifts.

Input descriptor
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:125
     - ``kind``
     - 0 segment, 1 slot open, 2 slot close, 3 configuration write, 4 configuration read; 5 to 7 are treated as segments of a closed slot
   * - 124:122
     - ``reason``
     - Zero on input
   * - 121
     - ``keep_cell``
     - Zero on input
   * - 120:111
     - ``slot``
     - Reassembly slot; ``slot[1:0]`` selects the lane and ``slot[9:2]`` the slot inside it
   * - 110:79
     - ``seq``
     - Sequence number of the first byte
   * - 78:69
     - ``count``
     - Byte count, 1 to 512
   * - 68:60
     - ``offset``
     - Offset of the first byte in the cell
   * - 59:47
     - ``cell``
     - Cell pointer
   * - 46:39
     - ``flags``
     - TCP flags, carried unchanged
   * - 38:0
     - reserved
     - Carried on segments released at once, zero on parts released from a list; address and data on configuration descriptors

A configuration descriptor uses ``kind``, ``slot`` as a tag, ``cfg_addr`` in
bits 39:32 and ``cfg_data`` in bits 31:0. All other bits are ignored.

A segment's count must lie in 1 to 512, and ``offset + count`` must not exceed
512. The engine does not check either rule, and a descriptor that breaks one
gives undefined results for its slot.

Released descriptor
-------------------

A released descriptor has the input layout. ``reason`` and ``keep_cell`` are
set, ``slot[1:0]`` is the number of the lane that released it, and ``seq``,
``count`` and ``offset`` describe the bytes released, which may be fewer than
the input held.

.. list-table::
   :header-rows: 1

   * - ``reason``
     - Name
     - Released when
   * - 0
     - ``IN_ORDER``
     - The bytes follow the slot's expected sequence number
   * - 1
     - ``TIMEOUT``
     - The slot's timer expired and its held entries were flushed
   * - 2
     - ``CLOSE``
     - A close or a second open flushed the slot's held entries
   * - 3
     - ``CLOSED_SLOT``
     - The slot is closed, or its lane is disabled; the segment passes through untouched
   * - 4
     - ``NO_ENTRY``
     - The lane had no free list entry for the segment, which passes through untouched, or for a later part of it, which passes through with its own ``seq``, ``count`` and ``offset``
   * - 5
     - ``SLOT_LIMIT``
     - The slot already holds ``ENTRY_LIMIT`` or more entries; the segment passes through untouched
   * - 6
     - ``CFG_REPLY``
     - Reply to a configuration read
   * - 7
     - ``LATE``
     - The bytes lie before the slot's expected sequence number in a slot that a timeout has flushed

A configuration reply keeps the request's ``kind``, ``slot`` (the tag, with
``slot[1:0]`` unchanged) and ``cfg_addr``, has ``reason`` 6, and carries the
register's value in ``cfg_data``. Its other bits are zero. Configuration
writes give no reply.

Sequence arithmetic
-------------------

Sequence numbers are compared modulo 2\ :sup:`32`. ``a`` is before ``b`` when
``(b - a) mod 2^32`` lies in 1 to 2\ :sup:`31` - 1. A segment covers the bytes
from ``seq`` up to its end, ``end = (seq + count) mod 2^32``, the end excluded.
Every other comparison below uses this order. A byte whose distance
``(byte - expected) mod 2^32`` is 2\ :sup:`31` or more counts as before
``expected``, so a byte exactly half the sequence space away is taken as
already released. A segment that starts after ``expected`` and runs past
``expected + 2^31`` is therefore cut there, and its bytes from that point on
are dropped as bytes before ``expected``.

Slots
-----

Each of the 1,024 slots is closed or open. An open slot has an expected
sequence number ``expected``, the first byte that it has not released, and a
list of held entries. Held entries never overlap, are sorted by ``seq``, and
all lie after ``expected``. Each entry refers to the cell of the segment that
it came from.

After a core reset every slot is closed.

**Open.** An open descriptor for a closed slot opens it with ``expected = seq``.
An open for an open slot first flushes the slot's entries, as a close does, and
then opens it with the new ``seq``. Open descriptors are not released, and
their ``cell`` is ignored.

**Close.** A close descriptor for an open slot releases every held entry in
list order with reason ``CLOSE`` and closes the slot. A close for a closed
slot does nothing. Close descriptors are not released.

**Disabled lane.** A lane whose ``LANE_ENABLE`` bit is clear releases every
segment at once with reason ``CLOSED_SLOT`` and ignores open and close
descriptors, so its slots keep their state until the lane is enabled again.
The timeout scan keeps running in a disabled lane.

**Segment for a closed slot.** The segment is released at once, unchanged but
for ``reason`` ``CLOSED_SLOT`` and ``slot[1:0]``.

**Segment for an open slot.** Bytes that the slot has already released or
holds win over new ones. The new segment is cut into parts: its byte range,
less every byte before ``expected`` and every byte of a held entry, gives zero
or more disjoint ranges. Each part keeps the segment's ``cell`` and ``flags``
and gets its own ``seq``, ``count`` and ``offset`` (the offset moves with the
sequence number).

- With no part, the segment is dropped and its cell is returned on the lane's
  return port to the cell manager, which puts it back on the free list.
- Every part that does not start at ``expected`` is held as a new entry.
- Then a part that starts at ``expected`` is released with reason
  ``IN_ORDER``, followed in list order by every held entry that has become
  contiguous, also with reason ``IN_ORDER``, and ``expected`` moves to the end
  of the last byte released.

Exactly one part of a segment has ``keep_cell`` clear, so that the consumer
returns the cell once, on the release of that part. It is the held part with
the highest sequence number if the segment holds any part, and otherwise the
part with the highest sequence number. Every other part is marked
``keep_cell``. Held entries keep their flag while held, and a held part is
always released after every part of its segment that was released at once.

A part released from a list carries zero in bits 38:0, because the lane does
not store them. A part released at once carries them unchanged.

**Entries.** Each lane owns 1,024 entries. Before a segment for an open slot
that needs the list starts (any segment for an open slot whose list is not
empty, or that lies after ``expected``), the lane reserves two entries. When
fewer than two are free, or when the slot already holds ``ENTRY_LIMIT`` or
more entries, the segment is released at once, unchanged but for ``reason``
(``NO_ENTRY`` or ``SLOT_LIMIT``) and ``slot[1:0]``, and the slot is left as it
was. No ``LATE`` part is cut from such a segment, even one that lies wholly
before ``expected`` in a flushed slot whose list is not empty. A segment that needs more than two held parts takes a further entry for
each from the free list as the lane reaches that part. If none is free then,
that part and every later part of the segment are released at once with
reason ``NO_ENTRY``, and the rule above still sets ``keep_cell``: the highest
held part is the one with ``keep_cell`` clear. ``ENTRY_LIMIT`` is checked before the segment
starts, so the parts of one segment can take a slot above it. When both
apply, the reason is ``SLOT_LIMIT``. A walk holds its two reserved entries
until it ends, so a segment can pass as ``NO_ENTRY`` while a walk runs with
two entries free. The free count is known from the ports only once the lane
has settled (Settling after the ports fall idle, below).

**Timeout.** An open slot with held entries has a timer. The timer is loaded
with ``time_now`` when an entry is added to an empty list, and again whenever
in-order releases leave entries held. The slot expires when
``(time_now - timer) mod 2^16`` is at least ``TIMEOUT`` and ``TIMEOUT`` is not
zero, with the ``TIMEOUT`` and ``time_now`` of the scan's visit. The lane's timeout scan visits its slots in turn, one every
``SCAN_INTERVAL`` cycles when ``SCAN_INTERVAL`` is four or more, and below
that about one every three cycles. It skips a slot that another operation
holds. On an expired slot the scan releases every held entry in list order
with reason ``TIMEOUT``, moves ``expected`` to the end of the last entry, and
leaves the slot open with an empty list. A slot is therefore flushed no sooner
than its timer allows and, with the lane otherwise idle, at most
``256 x max(SCAN_INTERVAL, 4)`` cycles plus the flush itself later.

Under load a flush is bounded as follows. A visit reads the slot's context,
and at the context SRAM the intake's read and write come first. A visit that
has waited one cycle goes ahead of the release and walk updates. The intake
takes the SRAM for at most two cycles in a row (a descriptor's write and the
next one's read), so a visit waits at most three cycles for it at any load.
One pass over the 256 slots then takes at most
``256 x (max(SCAN_INTERVAL, 3) + 3)`` cycles plus the flushes that the scan
hands to the release unit on the way. A flush waits for the operation that the
release unit is running and, if the intake or a walk wins the next start, for
that one too, but never for a third. At the release output the intake comes
first, but after it has taken a push while the release unit or a walk was
waiting, the next push goes to them. With ``rel_out_ready`` high, a flush
therefore releases one held entry at least every 13 cycles.

The bound below holds for a sustained run at the rated load, in which every
lane gets an in-order segment every four cycles for slots with empty lists and
``rel_out_ready`` stays high. Let ``E`` be the ``core_clk`` cycle in which
``tb_gray`` changes to the count that moves ``time_now`` to the expiring
value, and ``N`` the number of entries that the lane holds then. Every slot
that expires with that change, and that no other operation holds when the scan
reaches it, releases its first ``TIMEOUT`` part at ``rel_out`` no later than
cycle ``E + 17 + 256 x (max(SCAN_INTERVAL, 3) + 3) + 16 x (N + 256)``. The
first 17 cycles carry the change to the lanes (Time base), and the plan
derives the last term. A slot that is held when the scan reaches it waits for
the next pass.

The walker has fixed priority at the link banks, because its loop claims the
bank before its compare settles, and the free list's return of a released
entry comes last there. A walk that holds the entry's bank, or a full free-list
queue, therefore lengthens a flush by the cycles it takes, which the bound does
not count. While a lane flushes at the rated load, its in-order rate falls
below one segment every four cycles, because the flush takes pushes of
``rel_out`` that the merger would otherwise give to the lane's in-order
releases.

**Late bytes after a timeout.** A timeout flush also sets the slot's flushed
mark, which a close or an open clears. The bytes of the hole that the flush
skipped can still arrive, and they must reach the consumer. In a slot with the
mark, a segment's bytes before ``expected`` are therefore not dropped. They
form one part, from ``seq`` up to the earlier of the segment's end and
``expected``, which is released at once with reason ``LATE``. Bytes dropped by
the cut at ``expected + 2^31`` (Sequence arithmetic) never form a ``LATE``
part. The rest of the
segment is cut into parts as above, and the ``keep_cell`` rule counts the
``LATE`` part as a part released at once. The part needs no entry, so a
segment that lies wholly before ``expected`` is released whole with reason
``LATE`` and ``keep_cell`` clear, and its cell is not returned. The slot does not record which bytes
before ``expected`` it released before the flush, so a ``LATE`` part can
repeat such bytes, and the consumer must allow for that. A slot without the
mark drops bytes before ``expected`` as before.

**Settling after the ports fall idle.** A lane goes on with the descriptors
that it has taken after the ports fall idle (no transfer on ``desc_in``,
``grant`` or ``ret``, and ``rel_out_ready`` high), and nothing at the ports
shows when it is done. It can hold 15 descriptors then: two in the top's input
register, two in its lane buffer, seven in its intake, one in the slot context
update and three in the walkers. A descriptor that waits behind a walk on its
own slot starts its own walk only when that one ends. Each descriptor can walk
a list of up to 1,024 entries at two cycles a hop and then release up to 1,024
entries, one at least every 13 cycles (Timeout), which with the steps around
them takes at most 15 x 1,024 + 64 cycles. A walk holds its reserved entries
until it ends, and a walk that ends on a duplicate returns its cell and counts
only then. The free entry count and the lane counters are therefore final
15 x (15 x 1,024 + 64) = 231,360 cycles after the ports fall idle, and
``FREE_COUNT`` 512 cycles later (a run of uncorrectable words keeps it moving
for up to 400 cycles while the grant pipeline drops them), unless a timeout
flushes a slot meanwhile. Wait 232,000 cycles (0.25 ms) before you read them
as final.

Order
-----

Within a slot, ``IN_ORDER``, ``TIMEOUT`` and ``CLOSE`` releases leave in
sequence order, and in the order in which the rules above create them.
Pass-through releases (reasons 3, 4 and 5) leave when they are decided, so
they can come before lower parts that the slot still holds. Within one
segment, a ``LATE`` part leaves first, then a part released in order, and
then its ``NO_ENTRY`` parts in sequence order. Within a slot, the releases of
one descriptor leave before those of a later descriptor. Across slots, and
across lanes, the order of
releases is free. Cell returns from the lanes and the buffer
neighbor join the free list in an order that the return arbiter sets, and
grants leave in free-list order.

Configuration replies leave in the order of their reads. The merger serves the
four lanes and the replies in round-robin order, so once a reply has reached
it, at most one release from each lane leaves ahead of it. A read that is
accepted while no earlier read is unanswered, and that does not wait at the
input behind a descriptor for a full lane, is therefore answered after at most
ten releases that leave after its acceptance: up to two can wait at
``rel_out`` when the read is accepted, and up to four more pass the merger in
the four cycles that the read takes to reach it. Beyond that bound, the order
of replies against releases is free.

Time base
---------

``tb_gray`` is captured on every rising edge of ``tb_clk`` and synchronized
bit by bit into ``core_clk``. At most one bit may change between two
``tb_clk`` edges, and the engine takes any such change as the next count:
``time_now`` advances once for each change of binary bit 16. The core keeps the binary count, ``TIME_LO`` and ``TIME_HI``
below, and the lanes' coarse time ``time_now``, a 16-bit count that advances
by one whenever bit 16 of the binary count changes (every 2\ :sup:`16`
``tb_clk`` cycles, 419 us). A change of ``tb_gray`` reaches ``TIME_LO`` within
six ``core_clk`` cycles plus one ``tb_clk`` cycle, and the lanes' ``time_now``
within 17 ``core_clk`` cycles. A core reset sets ``time_now`` to zero.

Cell manager
------------

The manager holds the 8,192 pointers of the packet buffer. After a core reset
it holds all of them, and grants them in the order 0, 1, 2 and so on, two a
cycle while ``grant_ready`` is high. Returned pointers join the free list at
its tail, eight at a time as words. When the free list holds no complete word,
grants come from the words being assembled, so a returned pointer can be
granted again without waiting for seven more.

The manager counts the pointers that it holds (``FREE_COUNT``). A return that
would take the count above 8,192 is dropped and counted in ``STALE_RETURNS``,
so the free list can never overrun.

The five return requesters are the four lanes' return queues (eight pointers
each) and the buffer neighbor's ``ret_*`` port. The neighbor is offered every
other cycle. In the other cycles the lanes' queues are served in round-robin
order among those that are not empty. The arbiter is work-conserving: the
neighbor also takes a lane cycle when no lane queue holds a pointer, and a lane
takes the neighbor's cycle when the neighbor has nothing to return. A granted
requester moves up to two pointers. Which requester wins a given cycle is
visible only in the order of later grants, and the testbench must not depend
on it. Every lane queue with a pointer is served within 8 cycles, and the
neighbor within 2.

The ECO revision of the manager (the next stepping) changes only the choice
among the lane queues. In a lane cycle, the queue that holds the most pointers
by its fill count is served. Among queues that hold equally many, the first at
or after the round-robin pointer wins, and the pointer still moves past the
lane served. The neighbor keeps its cycles, and the arbiter stays
work-conserving. The change follows a customer's retransmission trace, in
which one lane's walker stalled behind its full return queue while the other
lanes were idle.

.. list-table::
   :header-rows: 1

   * - Revision
     - A lane cycle goes to
     - Longest wait of a lane queue with a pointer
   * - Base
     - The next queue that is not empty, in round-robin order
     - 8 cycles
   * - ECO
     - The fullest queue, and among equals the first in round-robin order
     - 2 cycles for the fullest queue, none for the others (see below)

In the ECO revision only the fullest queue has a bound of its own. A queue
that holds fewer pointers than another waits for as long as some other queue
stays fuller, or as full and ahead of it from the pointer. While the neighbor
returns in each of its cycles, the lane cycles move one pointer a cycle on
average, and each lane's return port takes up to one pointer a cycle. Other
lanes that return one pointer a cycle between them therefore keep their queues
as full as they are, and a queue with a single pointer can wait without bound.
Once the other lanes stop returning, the queue is served within 50 cycles,
because each lane cycle that passes it over takes at least one of the at most
24 pointers that the other three queues hold, and a lane cycle comes at least
every other cycle. The neighbor's bound of 2 cycles holds in both revisions.

A returned pointer counts in ``FREE_COUNT`` when it leaves its queue, and a
granted one a cycle after its transfer, so the register is exact only once the
engine has settled (Slots, Settling after the ports fall idle). The stale check is made as a pointer
leaves its queue. With 8,191 or more pointers held, one pointer moves a cycle,
so each dropped pointer is counted once, and which requester's pointer is
dropped follows the arbitration order.

When the last complete word has been granted and grants switch to the
assembly buffer, grants can pause for a cycle. Grants from the assembly buffer
start only once the free list and the grant pipeline are empty, so the
free-list order holds.

The free list is protected by a (112,104) SEC-DED code. A word with one bit in
error is corrected and counted in ``ECC_CORRECTED``. A word with two bits in
error is counted in ``ECC_UNCORRECTABLE`` and its eight pointers are dropped,
so ``FREE_COUNT`` falls by eight. ``ECC_INJECT`` flips chosen bits of the next
word that returns write to the free list. The words written by the
initialization after a reset never take an injection.

.. list-table::
   :header-rows: 1

   * - Codeword bits
     - Contents
   * - 0
     - Overall parity
   * - 7:1
     - Hamming check bits
   * - 8+13k+12 : 8+13k
     - Pointer ``k`` of the word, ``k`` = 0 to 7
   * - 127:112
     - Written as zero, not read

An injection position of 112 or more flips nothing, and both enables on one
bit cancel. The enables clear once the word is written in every case.

Configuration registers
-----------------------

A configuration write with an address in the table below writes the register.
A write to a read-only register or an unknown address is ignored. A read of an
unknown address returns zero. Bits that a register does not define read as
zero, and writes to them are ignored. A write takes effect for descriptors
accepted four cycles or more after it, and the order against those accepted
sooner is free. A ``SCAN_INTERVAL`` write reaches the scan when the interval
in progress has run out.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - read
     - 0x7E6E_0001
     - Engine identifier and revision
   * - 0x01
     - ``LANE_ENABLE``
     - read/write
     - 0xF
     - Bit ``L`` enables lane ``L``
   * - 0x02
     - ``TIMEOUT``
     - read/write
     - 0x0004
     - Timeout in ``time_now`` steps, bits 15:0; zero disables timeouts
   * - 0x03
     - ``SCAN_INTERVAL``
     - read/write
     - 0x0004
     - Cycles between two slot visits of the timeout scan, bits 15:0
   * - 0x04
     - ``ENTRY_LIMIT``
     - read/write
     - 0x400
     - Entries at which a slot takes no further segment, bits 10:0
   * - 0x05
     - ``ECC_INJECT``
     - read/write
     - 0
     - Bits 6:0 first bit to flip, bit 7 its enable, bits 14:8 second bit, bit 15 its enable; the enables clear once a word has taken them
   * - 0x06
     - ``TIME_LO``
     - read
     - 0
     - Binary time base, bits 31:0; a read captures bits 47:32 for ``TIME_HI``
   * - 0x07
     - ``TIME_HI``
     - read
     - 0
     - Binary time base, bits 47:32, as captured by the last ``TIME_LO`` read
   * - 0x08
     - ``FREE_COUNT``
     - read
     - 8192
     - Pointers held by the cell manager
   * - 0x09
     - ``ECC_CORRECTED``
     - read
     - 0
     - Words corrected
   * - 0x0A
     - ``ECC_UNCORRECTABLE``
     - read
     - 0
     - Words dropped as uncorrectable
   * - 0x0B
     - ``STALE_RETURNS``
     - read
     - 0
     - Returns dropped because the manager already held 8,192 pointers
   * - 0x10 + 8L
     - ``LANE_ACCEPTED``
     - read
     - 0
     - Segments accepted by lane ``L``
   * - 0x11 + 8L
     - ``LANE_HELD``
     - read
     - 0
     - Parts held as entries by lane ``L``
   * - 0x12 + 8L
     - ``LANE_DUPLICATES``
     - read
     - 0
     - Segments dropped as duplicates by lane ``L``
   * - 0x13 + 8L
     - ``LANE_PASSED``
     - read
     - 0
     - Segments and parts released with reason 3, 4, 5 or 7 by lane ``L``
   * - 0x14 + 8L
     - ``LANE_TIMEOUTS``
     - read
     - 0
     - Slots flushed on timeout by lane ``L``

Counters are 32 bits wide, wrap, and are cleared only by a core reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What keeps running
   * - ``rst_n`` low
     - Every ``core_clk`` register: slots close, entries and pointers return to the free lists, registers and counters take their reset values
     - The ``tb_clk`` capture register
   * - ``tb_rst_n`` low
     - The ``tb_clk`` capture register
     - Everything on ``core_clk``; ``time_now`` holds

The core reset is taken through a two-stage synchronizer. ``desc_in_ready``,
``rel_out_valid``, ``grant_valid`` and ``ret_ready`` are low from the fifth
rising edge of ``clk`` after ``rst_n`` falls, or the sixth when the
synchronizer's first stage goes metastable, and a transfer after ``rst_n``
falls and before then is voided by the reset. The core leaves reset two or
three cycles after ``rst_n`` rises. In the first cycle after that,
``desc_in_ready``, ``rel_out_valid``, ``grant_valid`` and ``ret_ready`` are low.
The lanes then link their entries and the manager writes its free list, which
takes about 260 cycles. ``desc_in_ready`` and ``ret_ready`` rise once that is
done, and ``grant_valid`` once the first word can be granted. A transfer
offered in the first cycle after the reset waits for its ready.

A core reset voids every pointer held outside the engine. The upstream writer
and the buffer neighbor must be reset with the core, and a return of a pointer
granted before the reset is dropped and counted if it would overrun the free
list.

While ``tb_rst_n`` is low, and for four ``core_clk`` cycles after its
synchronized state clears, ``time_now`` holds. Its bit-16 reference is then
reloaded from the new count without a step, so ``time_now`` never moves
backwards and never gains a step from a time-base reset. While ``tb_rst_n``
is low the capture register holds zero, so ``TIME_LO`` and ``TIME_HI`` soon
read zero, and they follow the count again once the reset has ended.

Latency and throughput
----------------------

An in-order segment for a slot with an empty list, with no other traffic,
is offered on ``rel_out`` 8 cycles after it was accepted on ``desc_in``, or up
to 10 when the timeout scan is visiting its slot: ``rel_out_valid`` is set by
the eighth rising edge after the edge that took the segment, and the transfer
completes at the ninth with ``rel_out_ready`` high. The scan holds the slot
for the read and check of its visit, and the segment waits for it. Each lane
accepts an in-order segment every four cycles, and the four lanes together one
descriptor a cycle. With ``rel_out_ready`` high, ``rel_out`` can send one
descriptor a cycle, and with ``grant_ready`` high, ``grant`` sends two pointers
a cycle.
