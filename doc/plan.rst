Plan
====

The engine ``tre`` restores sequence order for the TCP flows of one 400GbE
port. It handles descriptors only, because the payload already sits in 512-byte
cells of the external packet buffer. A descriptor that arrives in order is
released at once, and one that arrives early is held in a sorted list for its
slot until the gap before it is filled or the slot times out. The engine also
keeps the free list of the buffer's 8,192 cells. The chip carries four engines,
one per port.

The engine is built in ASAP7 for 937.5 MHz and has three levels. The lane and
the cell manager are hardened partitions, and the top places them and holds the
logic that they share. What the engine does at its ports is specified in the
Interface document.

=================  ================  ==========================  ========  ==========  =========================================
Level              Module            Instances                   Cells,    Cells at    SRAMs
                                                                 estimate  synthesis
=================  ================  ==========================  ========  ==========  =========================================
Top                ``tre``           1                           10,000    12,985 own  none
Reassembly lane    ``tre_lane``      ``u_lane0`` to ``u_lane3``  22,000    16,438      4 fakeram_256x64, 4 fakeram7_256x32,
                                                                 each      each        1 fakeram_256x128
Cell manager       ``tre_cellmgr``   ``u_cellmgr``               20,000    5,470       4 fakeram_256x128
Engine                                                           118,000   84,207      40
=================  ================  ==========================  ========  ==========  =========================================

The specification's estimates add up to about 118,000 cells. Synthesis of the
frozen RTL gives 84,207, because the lane and the manager keep their lists in
SRAMs and come out well below their estimates, while the top's own logic comes
out above its estimate (section Cell counts at synthesis). The engine has 40
SRAMs, all of them the ASAP7 platform's fakeram views. They are single-ported,
have no bit mask, and come with a typical-only Liberty view that gives a 218 ps
clock-to-output and 50 ps of setup and hold. Timing derates them by 10%. Every
figure in this plan that rests on that view is an estimate. Each SRAM is used
through a wrapper (``tre_sram_256x64``, ``tre_sram_256x32``,
``tre_sram_256x128``), and so are the clock gates (``tre_clkgate``) and the
synchronizers (``tre_sync2``, ``tre_reset_sync``).

Units
-----

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Distributor
     - Input skid buffer on ``desc_in``, then a two-entry buffer per lane.
       Configuration descriptors go to the decoder and the others to the lane
       that ``slot[1:0]`` names. A descriptor for a full lane holds the input.
   * - Release merger
     - A capture register at each lane's release pins and for the
       configuration replies, a round-robin arbiter over the five, and the
       output skid buffer on ``rel_out``. It fills ``slot[1:0]`` with the
       releasing lane's number.
   * - Configuration decoder
     - Register file (timeout, scan interval, lane enable, entry limit, error
       injection) and the 32-bit event counters of each lane and the manager.
       Values reach the partitions through registers.
   * - Time base
     - Capture register on ``tb_clk``, a two-stage synchronizer per bit, a
       pipelined Gray to binary conversion, and the lanes' coarse time
       ``time_now``
   * - Port stages
     - Skid buffers on ``grant`` and ``ret`` between the pins and the manager,
       and the ``grant_taken`` register, which tells the manager how many
       pointers left at the grant pins in the last cycle
   * - Reset registers
     - One register of the synchronized core reset for each partition and one
       for the top

Reassembly lane
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Intake
     - Input register, a two-entry queue, a four-entry buffer for descriptors
       whose slot is held, and the entry reservation
   * - Slot context update
     - Reads the 256x128 context SRAM, classifies the descriptor and commits
       the new context, the link and handle writes and the release
   * - Insertion walker
     - ``WALK_CONTEXTS`` walk contexts, each following a slot's list at two
       cycles a hop
   * - Overlap trimmer
     - Trims, splits or drops at the place that the walker found, and queues
       the cells to return
   * - In-order release
     - Releases the new descriptor and then every list head that has become
       contiguous
   * - Timeout scan
     - Visits the slots in turn, with a guaranteed share of the context port,
       and flushes an expired slot

Each lane owns 1,024 list entries. A descriptor is at most 512 bytes, so an
entry never needs more than one cell. Entry ``e`` lives at index ``e[7:0]`` of
link bank ``e[9:8]`` and of handle bank ``e[9:8]``. Free entries are linked
through the next fields of the link banks, and the lane keeps two popped
entries ready so that an append never waits for a pop.

The lane's ``in_*`` and ``rel_*`` ports carry descriptors in the Interface
document's layout on valid/ready, with ``slot[1:0]`` zero on ``rel_data``.
``ret_*`` moves one cell pointer a transfer. Each ``evt_*`` output pulses for
one cycle for each event of its lane counter, and ``init_done`` rises once the
entries are linked.

The link word (fakeram_256x64), handle word (fakeram7_256x32) and context word
(fakeram_256x128, one for each of the lane's 256 slots) are laid out as follows.

========  ==========================================  ========  ======================
Link      Field                                       Handle    Field
========  ==========================================  ========  ======================
31:0      Sequence number of the entry's first byte   12:0      Cell pointer
41:32     Byte count                                  21:13     Offset in the cell
51:42     Next entry                                  29:22     TCP flags
52        ``keep_cell``                               31:30     Zero
53        Last entry of the list (next is zero)
63:54     Zero
========  ==========================================  ========  ======================

=========  ==========================================================
Context    Field
=========  ==========================================================
9:0        Head entry
19:10      Tail entry
51:20      ``expected``
83:52      Tail-end sequence number, the end of the tail entry
99:84      Timer
109:100    Tail entry's byte count
110        Tail entry's ``keep_cell``
121:111    Entries held by the slot
122        Slot open
123        Flushed mark, set by a timeout flush, cleared by a close or open
127:124    Zero, never read
=========  ==========================================================

Because the SRAMs have no bit mask, every write replaces a whole word. An
append must set the old tail's next pointer without reading the old tail, so the
context keeps a copy of the tail entry's count and ``keep_cell``, and the
tail's sequence number is the tail-end sequence minus that count. A held part
has no room for bits 38:0 of its descriptor and is released with them zero.

The context stage steps through read, classify and commit. In commit it writes
the context, requests its release, its cell return and its link and handle
writes, and hands a walk or a flush to its unit. It keeps the slot until every one of those is
granted, because the next operation on the slot reads them. An in-order
descriptor for an empty list needs no link write and takes four cycles, while
an append can take longer under walk traffic. An in-order descriptor for a
flushed slot that starts before ``expected`` sends its ``LATE`` part in the
first commit cycle and its in-order part in the next.

Every list operation takes its slot in one lock table, which each unit checks
and sets before it starts. The intake holds the slot from its slot compare to
the end of its commit, the walk contexts and the trimmer for the whole
insertion, the release unit while it releases, and the timeout scan from its
context read to the end of a flush. The scan takes the lock when its read is
granted. Only one context read is granted in a cycle and the intake's read
wins the port, so the intake and the scan never take one slot at the same edge.
The scan skips a held slot and comes back on its next pass. A descriptor whose
slot is held waits in the intake's four-entry buffer, which keeps order within
a slot, while descriptors of other slots go ahead.

No operation waits for an entry while it holds a slot. The intake reserves the
entries that an operation needs before it starts, and a descriptor that cannot
have them, or whose slot already holds ``ENTRY_LIMIT`` entries, is released at
once with that reason (``SLOT_LIMIT`` when both apply). One take or reservation
of entries is made a cycle, through a token that the context stage owns in its
classify cycle and that otherwise goes to the lowest-numbered walk context that
may need an entry.

Each walk context holds one pending part and settles it when the next part
appears or the walk ends, because only then is the part's ``keep_cell`` known.
A walk in a flushed slot loads its ``LATE`` part as the pending part when it
starts. A walk therefore releases a ``LATE`` part first, then its in-order part,
then any ``NO_ENTRY`` parts, and only then does the release unit release the
list heads that have become contiguous.
A walk context ends only when its own link and handle writes are granted.

At the link banks the walker has fixed priority. A walk context that holds read
data claims the bank of its next entry in that cycle, before the sequence
compare, and it waits for a ready entry before it claims. The release unit,
intake writes, trimmer writes and free-list pushes take the remaining bank
cycles, in that order. The release output takes the intake first, then the
release unit, then the walk contexts, and the return output the intake and then
the walk contexts. After the intake has taken a push while the release unit or
a walk context was waiting, it stands back at the next push (one flag), so a
steady in-order stream leaves them every other push. The release unit starts
an intake flush first, then a walk's, then the scan's, except that a scan
flush that has lost one start goes first at the next.

The timeout scan visits one slot every ``SCAN_INTERVAL`` cycles, with a visit
taking three cycles (read, check, back to idle). Below an interval of 3 it
therefore visits a slot every three cycles. A held slot costs one cycle to
skip. At the context port the intake's read and commit come first, then a scan
read that has waited a cycle, then the release unit's and the walks' writes,
and then a scan read that has not. The intake's read and commit of one
descriptor are three cycles apart, so a visit waits at most three cycles at
any load. These three shares bound a flush under load (Interface document,
Slots). Without them, steady in-order traffic held a started flush at the
release output for about 8,100 cycles (Design review document, finding 22).

The Interface document's flush bound under load adds the scan's pass to the
release unit's work. With ``k`` of the lane's slots flushed in one pass
(``k`` at most ``N`` and at most 256), the unit runs at most ``2k + 1``
operations before the last flush starts: the flushes, one intake or walk
operation that wins a start ahead of each, and the one running at the time
step. An operation takes at most 8 cycles of its own (a start cycle, three
for a read that stops or an empty list, and up to four for its context write
behind the intake's write and read and a scan read). A released entry takes at
most 13 cycles: three to read it from the link bank and up to ten at the
lane's output, where the intake takes at most one push ahead of it and the
merger serves the lane once in five cycles. The first part then needs up to
10 cycles through the lane's output buffer and the merger. The sum,
``13N + 8(2k + 1) + 10``, is at most ``16(N + 256)`` for every such ``k``.
The lane registers ``time_now`` at its pin, so its timers see the coarse time one cycle late.

Cell manager
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Free list
     - Circular FIFO of 1,024 words of eight 13-bit pointers in four
       256x128 banks, word ``w`` in bank ``w mod 4`` at index ``w div 4``. The
       upper 16 bits of a word are written as zero and never read.
   * - Grant path
     - Bank read, the raw word register, the syndrome register, the (112,104)
       SEC-DED corrector, a grant buffer of two words (16 pointers) and a
       two-entry grant port that sends two pointers a cycle
   * - Return queues
     - A queue of eight pointers with a fill count for each lane, captured at
       the lane's pins, and a two-pair buffer for the buffer neighbor
   * - Return arbiter
     - ``tre_cellmgr_retarb``, between the five requesters. The neighbor has
       every other cycle, and the lanes share the rest in round-robin order.
       Spare gates and flops stand next to it.
   * - Return assembly
     - Collects returned pointers into words, encodes them and writes them at
       the tail. Grants are taken from here when the FIFO holds no complete
       word.
   * - Free count
     - Counts the pointers held and drops, and counts, a return that would
       take the count above 8,192

A grant takes the following stages, counted from the cycle in which the head
read is decided.

=====  ===========================================================
Cycle  Stage
=====  ===========================================================
0      Head read decided
1      Bank chip enable and address registered
2      Bank read
3      Raw word registered
4      Syndrome and overall parity registered
5      Corrected word loaded into the grant buffer, or dropped
6      First pair in the grant port
7      Top's grant register, ``grant_valid`` at the pins
=====  ===========================================================

A head read is issued when at most two words are ahead of it in the pipeline,
and never in two cycles running, so the raw register always has room for the
data. The grant port captures ``grant_ready`` in a flop and applies a transfer
in the next cycle, when it already shows the pair behind the one taken, so it
still moves a pair every cycle. When the FIFO runs out of complete words, the
port waits until the pipeline and the grant buffer are empty and then takes
pairs from the assembly buffer, so grants can pause for a cycle at the
switch.

A return is captured in its queue at the port and waits for the arbiter, which
moves up to two pointers of one requester a cycle into the assembly buffer.
With 8,191 or more pointers held it moves one, so a dropped return gets its
own event. A word closes at eight pointers, its check bits are registered in
the cycle of the write decision, and it is written at the tail.

The head read and the tail write share the four banks. A tail write that falls
on the bank of a head read in the same cycle yields and goes in the next cycle.
Reads never come in two cycles running, so a closed word waits at most one
cycle, and the assembly cannot fill another word in that time. The assembly
therefore never refuses a move.

``FREE_COUNT`` counts a returned pointer when it reaches the assembly and a
granted one when it leaves the engine's pins. The top reports the pointers
taken at its grant pins on the manager's input ``grant_taken[1:0]`` a cycle
after the transfer. The pointers between the manager's port and the pins still
count as held, so a stale return of one of them after a core reset is dropped.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Source
     - ``func``
     - ``shift``
     - Reset
   * - ``core_clk``
     - ``clk``
     - 6 x 156.25 MHz
     - 1.0667 ns
     - 10 ns
     - ``rst_n``
   * - ``tb_clk``
     - ``tb_clk``
     - timing oscillator
     - 6.4 ns
     - 10 ns
     - ``tb_rst_n``

The two clocks are asynchronous. In ``func`` mode ``scan_en`` and
``test_mode`` are low. In ``shift`` mode both are high and both clocks run at
100 MHz.

Every flop is a scan flop without an asynchronous reset, because ASAP7 has no
scan flop with one. Every reset is therefore synchronous and enters through a
two-stage reset synchronizer in its own domain. The core reset reaches each
partition through a register in the top. ``test_mode`` forces every clock gate
of the RTL open, holds the SRAM chip enables low, and lets ``rst_n`` and
``tb_rst_n`` bypass their synchronizers so that scan controls them. The RTL's
clock gates are ASAP7 ICG cells whose test enable is ``scan_en`` or
``test_mode``.

In the lane, synthesis also turns the enables of registers that no RTL gate
clocks into clock gates (run record Logic power and clock-gating gaps).
Their test enable is ``scan_en`` alone, which the scan swap connects, so in
capture they follow their enable as the multiplexers that they replace did.

Only the time base crosses between the clocks. Each of the 48 bits of the
``tb_clk`` capture register has its own two-stage synchronizer into
``core_clk``. The path from the capture register to the first synchronizer
stage has a maximum delay of one core period (1.0667 ns), so that the bits
cannot skew by more than one core cycle and at most one Gray bit is in flight
at a time. This maximum delay is the only timing exception between the two
clocks. The reset inputs are asynchronous at their pins and are taken only by
their synchronizers.

The ``tb_clk`` domain's reset state crosses to the core as a flag through a
synchronizer of its own. The maximum delay above lets the flag reach its
first stage a core cycle after a Gray bit, and each synchronizer can resolve a
cycle late, so the flag can reach the core two cycles after the Gray bits of
the reset. The RTL, not the constraints, covers that lag: ``time_now`` holds
from the synchronized flag, two cycles before the count of those Gray bits
reaches the step logic, and for four core cycles after the flag clears, and
its bit-16 reference is reloaded meanwhile. The constraints set no bound on
the skew between the flag and the Gray bits. A core reset alone leaves the
``tb_clk`` domain running.

Each partition and the top has its own ``core_clk`` tree. The SRAM clock pins
hang on the same tree as the flops around them, so that the walk loop sees no
extra skew between a bank and its address registers. The insertion delay
target is set at the first clock tree run of each partition, and the top
balances its own port registers to the partitions' insertion delay. New flops
of the ECO join existing clock-gate leaves.

Latency and throughput
----------------------

An in-order descriptor for a slot with an empty list, without contention,
passes the following registers. Edge 0 is the rising edge at which
``desc_in`` takes it.

====  =====  ========================================================
Edge  Level  Register loaded
====  =====  ========================================================
0     Top    Distributor input register
1     Top    Distributor lane buffer
2     Lane   Intake input register
3     Lane   Descriptor register, context read issued
4     Lane   Context read data
5     Lane   Classification
6     Lane   Context written, release output register (``rel_valid``)
7     Top    Merger capture register
8     Top    Merger output register, which sets ``rel_out_valid``
====  =====  ========================================================

The top takes the descriptor from edge 0 to edge 2 and the release from edge 6
to edge 8, and the lane needs four edges from its input register to its
release register. With ``rel_out_ready`` high the transfer completes at edge 9.
The latency is 8 cycles, counted as the specification counts it, against its
limit of 11. The testbench measures 8, or up to 10 when the timeout scan is
visiting the slot, since the scan holds the slot's lock for the read and check
of its visit. The spare cycles allow a pipeline
stage on the long routes between the outer lanes and the merger, should the top
need one.

A minimum-size Ethernet frame takes 64 bytes plus 8 bytes of preamble and
12 bytes of gap, 84 bytes or 672 bits on the line. At 400 Gb/s that is
400e9 / 672 = 595.2 M segments a second. Throughput is set as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Resource
     - Capacity at 937.5 MHz
     - Needed at 595.2 M/s
   * - ``desc_in``, one descriptor a cycle
     - 937.5 M/s
     - 63% of cycles
   * - One lane, one in-order descriptor every 4 cycles
     - 234.4 M/s
     - 148.8 M/s with traffic spread over the four lanes, one every 6.3 cycles
   * - ``rel_out``, one descriptor a cycle through the skid buffer
     - 937.5 M/s
     - 63% of cycles
   * - ``grant``, two pointers a cycle
     - 1,875 M pointers/s
     - 595.2 M/s, one cell a minimum segment

An in-order descriptor for a slot with an empty list needs one context read and
one context write. A lane therefore accepts one every four cycles and keeps two
context accesses in four for the timeout scan, the release and the walks. An
out-of-order insertion costs two cycles per hop, and with two or more walk
contexts a lane sustains one hop a cycle. Note that the engine's rate assumes
traffic spread over the lanes. When every descriptor names one lane, the engine
runs at that lane's 234.4 M/s.

The testbench's sustained workload measures the in-order rate, and its latency
run the largest latency. Their goals are ``bench_inorder_cycles_per_segment``
(at most 4.0) and ``bench_release_latency_cycles`` (at most 11). The testbench
measures 4.0 cycles per in-order segment, also with a long walk running on
another slot.

Timing budgets
--------------

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The
setup uncertainty is 32 ps and the hold uncertainty 8 ps. LVT is the base
flavor. The specification allows SLVT for at most 32% of the cells at each
level.

Walk loop
~~~~~~~~~

The walk loop is the engine's critical path. The next entry's address comes
from the entry just read. The link bank's read data is registered, and in the
next cycle it goes through the modular sequence compare (the new end against
the entry's sequence, and the new start against the entry's end, as a
carry-save sum and one subtraction), the stop-or-advance decision and the bank
select, back to the address pins of the four link banks. As placed, those pins
stand 26.4 um apart across the walker channel and up to about 85 um along it.

The address cycle is budgeted at SS below. Cell delays are for LVT scan flops
and gates at typical loads, and the SRAM setup comes from the typical-only
view, so every figure is an estimate.

==================================================================  ==========
Item                                                                ps
==================================================================  ==========
Clock period                                                        1,066.7
Setup uncertainty                                                   -32
SRAM address setup, 50 ps plus 10%                                  -55
Left for the path                                                   979.7
Allowed before the 5% OCV derate (979.7 / 1.05)                     933
Read-data flop, clock to output                                     90
Carry-save stage                                                    60
32-bit subtraction to sign and zero                                 290
Stop-or-advance decision                                            90
Bank select and address multiplexer                                 100
Drive and wire to four address pins (about 111 um, 4 x 5 fF pins)   110
Path total                                                          740
Margin                                                              193
==================================================================  ==========

The margin must absorb the skew between the read-data flops and the SRAM clock
pins, and the hold buffers on the address pins. The SRAM hold time is 55 ps
after the derate, more than a flop's clock-to-output at FF (about 40 ps), so
the router adds hold delay on every SRAM input that a flop drives directly.

The read cycle before it carries the SRAM clock-to-output (218 ps plus 10%,
240 ps), the four-bank read select (about 100 ps) and the wire to the
registers (about 60 ps), about 400 ps in all. A hop in a single cycle would
need 240 + 100 + 60 + 650 + 55 + 32 = 1,137 ps before any OCV derate, more
than the period. A hop is therefore fixed at two cycles, and two walk contexts
interleave so that the banks still serve one hop a cycle. Popping a free entry
is the same kind of loop without the compare, at about 300 ps of path, and is
also fixed at two cycles.

In the manager the raw bank word is registered before the SEC-DED decoder, and
the syndrome is registered before the correction, so the SRAM's
clock-to-output, the syndrome tree and the corrector fall into different
cycles.

Ports
~~~~~

Every port of the top is driven from, or captured by, a flop next to its pin,
and every valid/ready stage is a two-entry skid buffer. The ready is then
registered and a transfer can still take place every cycle. An interface's
budget applies to each of its ports, the ready in the other direction
included, and counts from the mean clock arrival at the port registers.

======================  ===========  ==================================  ================
Interface               Outside      Left inside (1,066.7 - outside      Inside path
                        (ps)         - 32 ps)                            (estimate)
======================  ===========  ==================================  ================
Descriptor input        530          504.7                               about 130 ps
Release output          480          554.7                               about 130 ps
Cell grants             430          604.7                               about 130 ps
Cell returns            400          634.7                               about 130 ps
======================  ===========  ==================================  ================

The longest inside path is a flop's clock-to-output (90 ps) and an output
buffer into the 5 fF load (about 40 ps). An input needs only a buffer, a few
micrometers of wire and the flop's setup. Even the tightest interface keeps
more than 370 ps, so the port budgets cannot limit the engine. Had the ready
been combinational, ``desc_in_ready`` would have come from the lane buffers
through the distributor, across a few hundred micrometers of the die, in
504.7 ps.

The time base (``tb_clk``, ``tb_rst_n``, ``tb_gray``) has half of 6.4 ns
outside, and the scan and test ports half of 10 ns in ``shift`` mode. Inputs are
timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 5 fF load.

Partition ports
~~~~~~~~~~~~~~~

The specification fixes only the driver (``BUFx4_ASAP7_75t_R``) and the load
(5 fF) of a partition port. The budgets are the project's own. Every partition
port is driven from, or captured by, a flop next to its pin on both sides of
the edge, and its budget counts from the mean clock arrival at those flops, as
at the top.

Every partition port has 0.6 T outside in ``func`` mode, 0.6 x 1,066.7 = 640 ps,
which leaves 1,066.7 - 640 - 32 = 394.7 ps inside. In ``shift`` mode every
partition port has half of 10 ns. The minimum external delay is zero, so each
side meets hold on its own.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Path
     - Inside the driving level
     - Top wire
     - Inside the receiving level
   * - Top register to partition input
     - Clock to output, within the 640 ps
     - The rest of 640 ps
     - 394.7 ps for the input buffer, fan-out and setup
   * - Partition output to top register
     - 394.7 ps for clock to output and output buffer
     - About 610 ps (640 ps less the top's setup)
     - Setup
   * - Lane return to manager, and the ready back
     - 394.7 ps
     - 1,066.7 - 32 - 2 x 394.7 = 245.3 ps
     - 394.7 ps

The top's wires are the long ones. The longest, from the logic above the
manager to a far lane's north pins, is about 250 um and has 610 to 640 ps. A
return from ``u_lane0`` crosses ``u_lane1`` on the top's M6 share or on M7 to
the manager's west pins, about 160 um in 245 ps. Inside a partition a pin is
at most about 30 um from its register, and 394.7 ps covers a scan flop's
clock-to-output (about 55 ps at SS LVT) and an output buffer, or an input
buffer, a reset or configuration fan-out tree and a setup. The split also
matches the budget that synthesis assumes for a black box without a timing
view (outputs from 0.4 T, inputs due at 0.6 T), so the top's synthesis sees
the same budgets before the partition views exist.

Placed timing
~~~~~~~~~~~~~

Each level is timed after global placement in ``func`` and ``shift`` mode with
ideal clocks, placement parasitics and the SS corner with 5% OCV. The lane runs
at ``WALK_CONTEXTS`` 3, and the top uses the partitions' placed timing views.
The figures below come from the run table's runs "Lane closure in its final
outline", "Grant count at the pins" and "Top with the final partitions".

==========  ====================  ======================  =====================
Level       Worst slack, func     Failing endpoints       Worst slack, shift
==========  ====================  ======================  =====================
Lane        +20.6 ps              0                       +4,673 ps
Manager     +18.2 ps              0                       +4,651 ps
Top         +82.3 ps              0                       +590 ps
==========  ====================  ======================  =====================

The first placement missed by 212 ps in the lane, 130 ps in the manager and
91 ps at the top, because partition ports were used deep inside without a
register at the pin and the time base converted Gray to binary in one cycle.
Every partition port is now captured or driven by a flop next to its pin, and
the lane's long compares are split into short carry chains. Global routing finds free tracks at
every over-full edge on all three levels.

Clock trees
~~~~~~~~~~~

Each partition's ``core_clk`` tree is built after placement from LVT buffers
(BUFx4, BUFx8 and BUFx12f in the manager, BUFx4 and BUFx8 in the lane, with a
BUFx12f at the root), in clusters of 16 sinks no wider than 20 um, and with
skew bounded to 30 ps. Clock wires are priced on
M5, whose resistance is well under the platform's clock estimate. Without the
bound on width, one leaf of the lane gathered two groups of flops 24 um apart
and reached 62 ps of clock slew at TT. The SRAM clock pins are taken off
the root before the build, so that the builder puts them on no tree of their
own. In the manager each SRAM is then driven by a copy of the leaf buffer of
registers nearest its clock pin, fed from that buffer's own input, so that a
bank sees the latency of the flops around it and its pin and wire load no leaf
of registers (on a shared leaf the clock pins behind it reached 79 ps of slew
at TT, against the 60 ps that sign-off allows). In the lane the copy is a
BUFx8 beside the buffer that drives that leaf, fed from that buffer's input,
so that each SRAM is clocked about one level ahead of its registers (section
Repair and hold cells gives the reason).

The lane's 47 clock gates (38 of the RTL and 9 that synthesis infers) are
moved to the centre of the registers that they drive before the build, and
the builder may size them within LVT only. After
the build, a step measures each gate's registers on global routes, midway
between SS and FF, against the tree's own registers, and gives each gate that
is off by more than 3 ps the LVT size that brings it nearest. A BUFx2 delay
buffer may go ahead of a gate that is early by more than half a buffer's
delay, and the gates and buffers are then kept through the repairs. Only
where a gate is still more than 6 ps late on the largest LVT cell (ICGx8DC)
may it take ICGx8DC in SLVT. One gate is SLVT in the current layout, the scan
unit's context gate (``u_scan.u_ctx_gate``, 125 registers of the slot
context). Its registers came 8.1 ps after the tree's own before the step and
still more than 6 ps after them on ICGx8DC in LVT, and 1.0 ps after them in
SLVT on the step's last global route. The gate hangs on a tree net of four
loads and 89 um, which the builder leaves it. Before these steps the builder left the lane's
earliest and latest registers behind two walker gates, both SLVT, and
sign-off read 44.3 ps of clock skew (run record Lane clock gates, SRAM
clocks and hold cells).

The insertion delay that the top balances its own port registers to is the mean
latency from the partition's ``clk`` pin to its register clock pins, as the
partition's hand-off timing views give it (no port driver, no derate). It is
measured on the routed partition.

============  ==========  ==========  ==========  ================================
Partition     SS          TT          FF          Registers, spread at SS and FF
============  ==========  ==========  ==========  ================================
Lane          217.5 ps    165.7 ps    136.8 ps    4,456, not measured again
Manager       153.5 ps    117.2 ps    96.6 ps     1,308, 43.7 ps and 20.3 ps
============  ==========  ==========  ==========  ================================

The spread is taken with the specification's port driver and 5% OCV, over
every register including those behind clock gates, which the builder
balances coarsely (it reaches the lane's first gate 117 ps before its last
register). The builder's own skew on the lane's tree was 18.7 ps against its
bound of 30 ps, and sign-off read 27.1 ps of clock skew between related
registers (48 ps in the flow before hold repair took every mode and the kit's
hold cells, when repair had moved some of the tree for setup). On the lane
rebuilt for finding 22, sign-off reads 44.3 ps, which is listed as open in the
README. The lane's row gives that layout. You should take the figures
again from the views (the view stage prints them in its log) whenever a
partition is routed anew, because the top's tree is built to them.

Top clock tree
~~~~~~~~~~~~~~

The top's ``core_clk`` has two parts, both fed from ``clk`` in the middle of
the south edge. The builder clocks the top's own 4,412 flops and their clock
gates alone, with the partitions' buffers, cluster size and skew bound. Each
partition's ``clk`` pin is taken off the net before the build and fed after it
by a trunk of its own: a BUFx12f (LVT) root under the port, then a chain of
BUFx12f repeaters along the south strip, one every 100 um, with the last one
under the pin. The partitions' pins lie on their south edges, 49 to 280 um
from the port, so each trunk is short and straight. The step of 100 um is
about where the wire's own delay between two repeaters grows to a BUFx12f's,
which gives the least delay per micron on M5.

The latency of the top's registers is set by the latest partition's mean
register, not by a partition's latest register plus the tree's way to its
pin, as the builder balances it. A partition's registers arrive at its
trunk's delay plus the mean insertion delay of its view, moved by the slope of
the view's clock tree path table to the pin's slew. The lanes at the die's
ends arrive last: at SS a trunk of three repeaters over 280 um takes 173 ps
and the lane's insertion is 211 ps, so their registers sit at about 384 ps.
The top's own tree climbs from the south edge to the north strip and spans
the 578 um width in ten levels (308 to 329 ps at SS from its root, by the
builder), and arrives at nearly the same time. The top's registers so sit at
390 ps, one delay buffer after their own tree, which is the shortest latency
that the partitions allow with the clock entering in the middle of the south
edge.

A step after the build delays whichever side is early, with BUFx2 (LVT)
buffers one at a time while the side is early by over half a buffer's delay:
the top's tree ahead of its first level, and each partition at its pin. The
offset is taken midway between SS and FF, because the trunks' wires scale less
between corners than the top's deeper tree: balanced at SS alone, the
partitions came up to 24.5 ps early at FF, which cost hold cells on every path
out of them. The step then reports the offset of every partition at SS and
FF, stops the flow where one is over 30 ps, and checks that ``tb_clk`` has a
tree of its own. The figures below are the routed top's, with the
partitions' hand-off views, against those of the previous plan (the builder
balancing the top's registers to each partition's latest register, then each
pin padded to the mean), built again from commit ``33d6740``.

==============================  ================  ================
Figure                          Before            After
==============================  ================  ================
Top registers, mean at SS, FF   496.6, 302.1 ps   390.1, 230.9 ps
Top registers, spread at SS     21.5 ps           20.3 ps
Partition offsets at SS         -5.4 to +5.5 ps   -5.7 to +17.9 ps
Partition offsets at FF         -2.3 to +7.5 ps   -11.7 to +3.5 ps
Delay buffers                   10                13 (7 at the manager)
``tb_clk`` registers, mean, SS  157.0 ps          163.0 ps
Hold cells at the top           4,568             2,275
==============================  ================  ================

Port budgets count from the mean arrival of each level's own port registers,
so the offsets show in the boundary's hold repair, not in the budgets.

Two more steps run on the built tree ahead of the balance, each by query and
not by name, so that another level can list them as well. The first splits
every clock net whose buffer has sinks over 50 um both north and south of it.
Such a buffer stands in a channel between two partitions, and the router can
reach one side through the other side's strip: on the release layout it led
lane 0's distributor gate round lane 0, about 250 um of wire for 92 um of
distance, so the gate's stage took 91.7 ps at SS against 29.5 ps for lane 1's
gate and its 128 registers came 60 ps after the others. The side with fewer
sinks goes to a copy of the buffer placed beside it, sized from the tree's
buffers so that those sinks keep their arrival. The step then moves any clock
gate or register whose wire is over five times its peers' median and over
50 um, or whose stage is 25 ps over their median, to a buffer of the same
tree and gating within 20 um, if it then arrives within 10 ps of its arrival
before, or else to a sized copy of its driver. The second step delays each
largest subtree whose registers all arrive over 15 ps before the mean of the
top's registers, with one sized buffer at a time at its input. East and west
sinks need no split, since the strips route along the die.

Both steps read the placement estimate, which misjudges single leaves by up
to 20 ps once they are routed, and the builder itself expects routing to add
about 27 ps to its 23 ps of skew. A last step therefore runs on the routed
tree, at the start of the repair on extracted wires. It sizes up the leaves
within 3 ps of the latest register where that brings them earlier, and then
brings every leaf whose registers arrive over 34 ps before the latest to
about 2 ps above that floor, by a smaller leaf buffer where one lands there or
else by a sized buffer at the leaf's input. The constraints are then read
again, so that the port budgets count from the new mean. The floor of 34 ps
leaves room for the 3 ps by which sign-off, at its worst RC, reads the
registers wider than the flow's extraction. The figures below are sign-off's,
on the partitions' routed views (run record Clock gates and hold cells of the
top).

==============================  ==================  ==================  ==================
Figure                          Release layout      Steps after build   With routed step
==============================  ==================  ==================  ==================
Clock skew                      91.2 ps             51.4 ps             37.0 ps
Port-register skew              46.3 ps             25.4 ps             14.5 ps
Top registers, mean at SS       404.5 ps            393.8 ps            398.3 ps
Top registers, range at SS      372.0 to 465.1      368.4 to 419.8      383.4 to 420.3
Setup and hold slack            +97.6, +12.0 ps     +101.6, +12.5 ps    +80.0, +6.4 ps
Hold cells at the top           2,402               1,975               595
==============================  ==================  ==================  ==================

You should read the clock skew and port skew from sign-off and not from the
placement estimate. Sign-off's clock skew is the spread of the top's own
registers at SS, and its port skew the largest offset of a port register from
their mean at SS.

Repair and hold cells
~~~~~~~~~~~~~~~~~~~~~

Setup and hold are repaired after the tree, after global routing and once
more on the extracted wires of the detailed route. Each of these stages opens
the layout with four timing scenes, the ``func`` and ``shift`` modes at SS and
at FF, so the repair sees every check that sign-off times, the reset ports'
hold in ``shift`` mode among them. Hold keeps a margin of 10 ps, because hold
inside a block reads 4 to 6 ps worse in flat timing than in the block alone,
and slew and load repair keep a tenth of their limits, because the extracted
wires read a few percent worse than the estimates.

Hold repair alone may use the kit's delay cells HB1xp67 to HB4xp67 (RVT),
which the platform's dont-use pattern ``*xp*`` otherwise bars. At FF, HB4xp67
delays 34 to 41 ps for 1.4 times the area of a BUFx2, which delays 13 to
19 ps, so one delay cell does the work of two or three buffers. The other
repairs never see them. They place, route and pass the rule deck in the
partitions' whole sign-off runs.

After the tree, each scan chain is reordered so that flops on one leaf net of
the tree follow each other. The chain keeps its flops and ports, and the
leaves follow in the order of their flops' mean place in the old chain. A
shift between two flops on one leaf sees no skew, so only the steps between
leaves can need a hold cell (the lane's 12 chains went from 3,121 leaf runs to
1,105, the top's from 3,011 to 397). Leaves under one buffer or gate of the
tree also follow each other, from the root down, because a step between two
branches carries the 5% derate on the whole clock path below the point where
they part. Between two leaves of one buffer that costs about 3 ps at FF,
between the first branches of the tree about 10 ps, and the scan input's
hold, the 8 ps uncertainty and the 10 ps margin leave a clock-to-output of
about 32 ps little room for it.

The SRAM inputs need about 55 ps of hold at FF after the 10% derate. In the
manager the SRAM clock pins hang on copies of the nearest leaf buffer, so
they see the latency of the flops around them. In the lane they hang one
level higher, on a BUFx8 beside the buffer that drives the nearest leaf, and
come 3 to 28 ps ahead of the registers' mean at SS. That takes part of the
hold, and costs the same time on every SRAM input's setup, which the lane can
spare: its SRAM inputs keep +103.7 ps of setup at SS, and the SRAM pins that
need a hold cell fell from 481 to 236. An HB1xp67 at an SRAM pin delays up to
90 ps, so a pin that lacks a few ps still takes a whole cell.

The hold cells of each routed level, by what their chain serves, are below.
A chain counts once: by its SRAM, port, partition or scan input end, or else
by the start of its worst hold path at FF (``make hold-cells``).

=====================  ========================  ========================  ========================
Class                  Lane (before, after)      Manager (before, after)   Top (before, after)
=====================  ========================  ========================  ========================
SRAM pins              1,044, 701                26, 66                    none
Ports                  624, 319                  241, 85                   1,427, 750
Partition pins         none                      none                      983, 458
Scan inputs            1,927, 487                88, 7                     1,763, 223
Register to register   640, 286                  115, 18                   395, 844
All                    4,235, 1,793              470, 176                  4,568, 2,275
Share of placed cells  18.4%, 8.6%               6.9%, 2.7%                15.8%, 9.1%
=====================  ========================  ========================  ========================

"Before" is the flow of commit ``33d6740`` built again, which reproduced that
commit's layouts, and "after" the flow of commit ``9584018``. Over the engine
the hold cells fell from 21,978 to 9,623 and the placed cells from 127,902 to
114,730, against the specification's about 118,000. Hold is no longer
repaired on global routes: there the top's hold read up to 40 ps worse at FF
than on the extracted wires, and repairing it put 2,718 hold cells where
about 1,250 served. At the top, more register-to-register paths than before
need a cell, most of them in the two-entry skid buffers of the merger's
capture stage, the register file's reply and the distributor's input (Q to a
multiplexer to D), whose two registers sit behind different clock gates.

The lane built with its gates balanced, its SRAMs clocked a level ahead and
its chains ordered by branch has 979 hold cells in 20,222 placed cells (273
at SRAM pins, 291 at ports, 66 at scan inputs, 349 register to register; run
record Lane clock gates, SRAM clocks and hold cells). Its figures below are
those of the release layout.

The lane's RTL change for finding 22, its finer M5 grid (run record Lane
drop at a row's end) and the partitions' new abstracts (run record Top short
at a lane's south edge) rebuilt the lane and the top with the same flow. The
lane then has 2,427 hold cells in 21,702 placed cells (725 at SRAM pins, 299
at ports, 672 at scan inputs, 731 register to register), and the top 2,402 in
23,871 (639 at ports, 551 at partition pins, 198 at scan inputs, 1,014
register to register). Over the engine that is 12,286 hold cells and 117,280
placed cells. Both counts rose from the layouts before: the lane's by about
700, where on its extracted wires 163 endpoints missed hold by up to 6.4 ps
at FF and the routed repair placed 1,468 cells to bring them to the 10 ps
margin, and the top's by about 900, most of them between its own registers.
The cause of the lane's rise was not found.

At the top, 423 of the rise were on lane 0's distributor buffer, whose main
gate the router reached round lane 0 (section Top clock tree). Most of the
rest were placed by the repair on extracted wires for ends that already met
the 10 ps margin: on the layout with the clock steps after the build, 22
register-to-register ends were under the margin at FF before that repair and
none at SS, and the repair placed 1,412 cells, after which the register ends
held +30 to +80 ps at FF. The top's hold repair therefore pads only the ends
that miss the margin (``hold_pad_met_ends`` in the top's settings), and the
margin is unchanged. With the clock steps of section Top clock tree and this
setting, the top has 595 hold cells in 23,305 placed cells (466 at ports,
16 at partition pins, 54 at scan inputs, 59 register to register). The
ends that still miss are mostly the register file's reply buffer, whose gate
and the stage gate part near the tree's root, eight and seven levels above
the registers, so CRPR gives back little of the OCV on their branches. The
partitions keep the padding, so their layouts are unchanged.

Floorplan
---------

Partition outlines
~~~~~~~~~~~~~~~~~~

Utilization counts standard cells after the scan swap, without tap cells, and
macros over the core area. The outlines are derived as follows from the
synthesis of the frozen RTL (section Cell counts at synthesis), and the
floorplan check fails a partition whose utilization is more than 2 points off
its target, which tells you when to derive them again.

=============================================  ==========================  ==========================
Step                                           Lane                        Manager
=============================================  ==========================  ==========================
Cells at synthesis                             16,438                      5,470
Cell area after the scan swap                  2,873.4 um2                 954.0 um2
Macros                                         4 x 702.24 + 4 x 351.12 +   4 x 1,404.48 =
                                               1,404.48 = 5,617.92 um2     5,617.92 um2
Total                                          8,491.3 um2                 6,571.9 um2
Target utilization                             54%                         52%
Core area (total / utilization)                15,725 um2                  12,638 um2
Aspect                                         1.5:1 tall, 102.39 x        square, 112.42 um
                                               153.58 um
Core on the row and site grid, as frozen       101.52 x 152.28 um          112.32 x 112.32 um
Utilization at that core                       54.9%                       52.1%
Die (core plus 0.324 um each side and          102.168 x 154.44 um         112.968 x 114.48 um
1.08 um top and bottom)
=============================================  ==========================  ==========================

The lane's core was set from a synthesis at ``WALK_CONTEXTS`` 3 that came
before the last timing changes, at 54.0% (run record "Lane timing closure at
three walk contexts"). The frozen RTL fills it to 54.9%
(``make utilization-tre_lane``), within the check's 2 points, so the core
stays as it was frozen. The manager's core is the same as at its first
derivation.

A cell takes about 0.17 um\ :sup:`2` after the scan swap, more than the
0.14 um\ :sup:`2` that the estimates assumed. A fakeram_256x64 is 16.72 x 42 um
(702.24 um2), a fakeram7_256x32 is 8.36 x 42 um (351.12 um2), and a
fakeram_256x128 is 16.72 x 84 um (1,404.48 um2). Macros have a keep-out of
2.16 x 1.08 um inside a partition, and partitions one of 1.08 x 1.08 um in the
top.

Macros in the lane
~~~~~~~~~~~~~~~~~~

Every fakeram has its pins on its west edge on M4, so the macros stand in
columns with their pins facing a logic channel. They stand on the south edge in
three rows at a pitch of 43.2 um (42 um and a gap on the 2.16 um grid), and the
context SRAM takes the two lower rows of its column.

======================  ==========================================  =============  =============
Column                  Macros, south to north                      Orientation    Pins face
======================  ==========================================  =============  =============
West edge               link banks 0 and 1, handle bank 0           MY             east
Center                  link banks 2 and 3                          R0             west
Center, top row         handle banks 1 and 2, back to back          R0 and MY      west, east
East edge               context SRAM, handle bank 3                 R0             west
======================  ==========================================  =============  =============

The columns are 3 x 16.72 = 50.16 um wide. The walker sits in a 26.4 um
channel between the west and center columns, where the four link banks' address
pins face it, and the intake, context and release logic take the
101.52 - 50.16 - 26.4 = 24.96 um channel between the center and east columns.
The macros reach 130.6 um, which leaves a north band of about 22 um for the
port registers under the lane's north pins. The manager-side pins stand at the
foot of that band, where the return queue sits between the walker and the
release logic.

Macros in the manager
~~~~~~~~~~~~~~~~~~~~~

The banks stand on the south edge. Bank 0 is on the west edge (MY) and bank 1
on the east edge (R0). Banks 2 (R0) and 3 (MY) stand back to back in the
middle. The four banks take 4 x 16.72 = 66.88 um of the 112.32 um core, which
leaves two channels of 22.7 um for the grant and return logic, each facing two
banks' pins. Above the 84 um banks a band of about 27 um holds the grant
buffer, the arbiter and the assembly buffer, under the north pins.

Each channel carries about 480 used SRAM pins, which leave the banks on M4
and turn along the channel on M3 and M5. The 18.4 um of rows between the
keep-outs hold about 890 tracks on those two layers, so about half are left
for the logic. The floorplan check fails any SRAM whose pins face less than
10 um.

Die
~~~

The partitions stand in one row, west to east ``u_lane0``, ``u_lane1``,
``u_cellmgr``, ``u_lane2``, ``u_lane3``, on a grid of 0.432 x 8.64 um that keeps
their M4 and M5 pins and the free M6 tracks on the top's tracks, mirrored
copies included. The west lanes are placed R0 and the east lanes MY, so every
lane's manager edge faces the manager.

============================================  =====================================
Step                                          um
============================================  =====================================
Partitions                                    4 x 102.168 + 112.968 = 521.64
Channels, 10.8 um asked, on the grid          11.016 each
Margins                                       5.616 west, 6.48 east
Die width                                     577.8
South strip, partitions, north strip          8.64 + 154.44 + 18.63 = 181.71
Die                                           577.8 x 181.71 (0.105 mm2)
============================================  =====================================

The channels are 11.016 um wide, inside the specification's limit of 12 um.
The north strip holds the port registers and the buses that turn from the pins
to the distributor and merger, and the south strip the pins of the clocks,
resets, time base and scan. The manager is shorter than the lanes, and the
113 x 59 um space north of it holds the distributor, merger and configuration
logic. The top's own cells take 2,353.5 um2 after the scan swap, about 8.5%
of the 27,580 um2 of core outside the partitions. The 40 SRAMs cover
28,090 um2, 27% of the die.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Level
     - North
     - Manager side (lane), west and east (manager)
     - South
   * - Lane
     - ``cfg_*``, ``evt_*`` and ``init_done`` to the west, ``in_*`` and
       ``rel_*`` from the walker channel eastward
     - ``ret_valid``, ``ret_ready``, ``ret_ptr[12:0]`` at 132 to 138 um
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_*`` in the walker channel,
       ``time_now[15:0]`` and ``scan_*`` in the east channel
   * - Manager
     - ``grant_*`` (``grant_taken`` included) and ``nbr_ret_*`` in the middle,
       ``cfg_*`` and ``inject_state`` to the west, ``evt_*``,
       ``free_count`` and ``init_done`` to the east
     - ``lane0_ret_*`` and ``lane1_ret_*`` west, ``lane2_ret_*`` and
       ``lane3_ret_*`` east, the far lane at 90 to 101 um and the near lane
       at 102 to 112.5 um
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_*`` in the two channels
   * - Top
     - ``desc_in_*`` and ``rel_out_*`` over about 340 um centered on the
       manager, ``grant_*`` and ``ret_*`` in the middle 48 um
     - none
     - ``clk``, ``rst_n``, ``tb_*``, ``test_mode``, ``scan_en`` under the
       manager, each partition's ``scan_*`` under its own scan pins, and the
       top's chains beside the manager

Heights of the manager-side pins count from the south edge of the partition.

Routing layers
~~~~~~~~~~~~~~

The partitions route M2 to M6 and leave every third M6 track over them to the
top, which routes M2 to M7. M8 and M9 carry only power. The top needs the M6
tracks because the channels are kept narrow. Over a lane, M6 (horizontal,
0.064 um pitch) has 154.44 / 0.064 = 2,413 tracks, and the top's third is 804.
The buses that cross ``u_lane1`` to reach ``u_lane0`` (130 descriptor signals
in, 130 out, 44 configuration, 6 event and status, and 15 return) need 325 of
them, and the same holds for ``u_lane2`` and ``u_lane3``. A partition's
abstract blocks M1 to M5, but for a window at each pin on the edge, and two of
every three M6 tracks, the two under the top's first track at the south edge
among them. The windows keep the top off the partition's own wires in the
strips outside its core.

Global routing keeps a quarter of the tracks of M2 to M6 in hand, and half of
those on M6. The partitions then route with no edge over its real capacity: the
manager has 35 edges over the adjusted capacity and the lane 1,879, all with
free tracks, and the lane's tightest spot (in the walker channel) is at 107% of
what detailed routing can fill. Detailed routing runs on four threads and must
end with no marker.

SRAMs that stand side by side are placed at least 72 nm apart. Their M4
obstruction covers the whole macro, and M4 that wide needs 72 nm of spacing,
so the 20 nm left by snapping to the site grid was the only marker of the
manager's first route.

Power
-----

A partition's grid is M1 and M2 rails with M5 and M6 straps, and its M6 straps
are its supply pins. The top's M8 and M9 mesh reaches them through M7 straps
over the whole die. The grid as built is as follows.

=========  ==============  ====================  =============================================
Level      Layer           Width at pitch (um)   Use
=========  ==============  ====================  =============================================
Partition  M1, M2          0.018, every row      Rails
Partition  M5              0.12 at 5.4           Straps
Partition  M5              0.12 at 2.7           Straps across every SRAM to its M4 supply pins
Partition  M6              0.288 at 5.4          Straps, and the partition's supply pins
Top        M1, M2, M5, M6  as in a partition     The top's own cells
Top        M7              0.544, a pair at 2.7  Straps over the die, joined to the partitions'
                                                 M6 pins
Top        M8              2.0, a pair at 6      Mesh that spreads the supply from the M9 straps
Top        M9              1.6, a pair at 50     Straps that the bumps land on
=========  ==============  ====================  =============================================

The M6 to M7 and M8 to M9 vias are cut at a pitch of 0.078 um and 0.114 um.
The grid generator's default via arrays break the rule deck's cut spacing on
those layers, so the pitch is set by hand.

The static IR drop limit of 2% per rail is shared between the levels, because
their drops add. At the SS supply of 0.63 V the shares are as follows.

=========  =======  =========  ===============================================
Level      Share    mV         Fed from
=========  =======  =========  ===============================================
Partition  0.4%     2.52       every M6 strap
Top        1.6%     10.08      bump pads on the M9 straps
Total      2.0%     12.6
=========  =======  =========  ===============================================

A partition fed on every M6 strap is expected to drop about 0.2%, half its
share. The top carries the current of every partition from the bumps through
M9, M8 and M7, so it takes the larger share. Its analysis models the supply as
bump pads of 16 um footprint on the M9 straps, on a 50 um pitch for each rail.
The Integration document states that as an assumption the chip must meet.

The partitions' current reaches the bump straps through M7 and M8, so those
two layers set the top's drop. Each partition takes its current from its own
M6 straps, a pair every 5.4 um over its whole area, so the current climbs
evenly over the partitions, about 2 W/mm2 with each at the power of its own
run (44.5 mW a lane, 27.4 mW the manager). An M8 pair every 50 um dropped
about 7% and a pair every 10 um 1.73%, so M8 runs at its largest width of
2.0 um with a pair every 6 um, the densest that its 1.0 um spacing leaves
room for, over the whole die.

The deck allows M7 up to 0.64 um wide, and no width that is an even multiple
of 32 nm (rules M7.W.2 and M7.W.3), so the widest M7 strap is 0.608 um. The
grid takes 0.544 um straps (17 times 32 nm) with a pair every 2.7 um, half
the pitch of the partitions' M6 pins. That is 40% of M7, the same metal as
the 1.088 um straps every 5.4 um that the deck refused, with twice the
crossings of M6 and of M8, so the via arrays between the layers double too,
and it leaves 60% of M7's tracks to the top's routes. The M6 to M7 cuts keep
the 0.078 um pitch that the deck's via spacing needs. The top's sign-off
drop with this grid is given in the README's table.

The SRAM power used for IR analysis is an estimate, because the typical-only
views carry none.

=================  ======  =========  =====================================
SRAM               mW      Per lane   Per manager
=================  ======  =========  =====================================
fakeram_256x64     2.2     4 x 2.2    none
fakeram7_256x32    1.4     4 x 1.4    none
fakeram_256x128    3.8     1 x 3.8    4 x 3.8
Total                      18.2 mW    15.2 mW
=================  ======  =========  =====================================

Over the engine this is 4 x 18.2 + 15.2 = 88 mW, about 140 mA a rail at
0.63 V and 0.84 W/mm2 over the 0.105 mm2 die, before any logic power. The
logic power comes from the activity of the testbench's sustained workload.

Scan
----

Every flop is in a scan chain of at most 600 flops (the specification's
limit), and a chain never mixes clocks, so no lockup latch is needed. The
chains of one clock domain in a level are balanced to 10%, which means that the
longest is at most 10% longer than the shortest. Each partition's chains go
straight to top-level scan ports, and the top adds its own. The chains of the
RTL are as follows. The lane's and the manager's are those that the
scan stitching after global placement reports (the lane's with the three flops
that finding 22 added), and the top's are its flop counts at synthesis, which
the stitching spreads evenly over its chains.

===========  ============  ======  ======  ==============  ========================
Level        Clock         Chains  Flops   Chain length    Capacity at 600 flops
===========  ============  ======  ======  ==============  ========================
Lane, each   ``core_clk``  12      4,447   370 to 371      7,200
Manager      ``core_clk``  8       1,304   163             4,800
Top          ``core_clk``  8       4,412   551 to 552      4,800
Top          ``tb_clk``    1       51      51              exempt from balance
===========  ============  ======  ======  ==============  ========================

That is 4 x 12 + 8 + 8 + 1 = 65 chains, with 65 ``scan_in`` and 65
``scan_out`` ports, numbered as the Interface document gives in section
Top-level ports. The top's eight core chains have room for about 390 more
flops before a ninth is needed. The ``tb_clk`` chain is exempt from the
balance rule because balancing its 51 flops against the top's 4,412 core flops
would take about 80 core chains.

The ASAP7 scan flop has only an inverted output, so a chain with an odd number
of flops inverts the pattern and one with an even number does not. A chain
never ends on the first stage of a synchronizer, because the clock-domain
crossing check fails such a chain. ``scan_en`` has its own buffer tree, with a
fanout of at most 24 at placement. The shift rate is 100 MHz on both clocks.

Sizing
------

``WALK_CONTEXTS`` is a parameter of ``tre_lane`` with a range of 1 to 3. It is
set to 3, the value that brings the lane nearest its estimate of
22,000 cells. At 1 a lane walks at half the rate of 2. Each link bank goes
to the lowest-numbered walk context that claims it, so at 3 a third walk on
the bank of the first two hops only in the cycles that they leave free (three
walks of 110 hops took 485 cycles), while walks on different banks proceed
together.
Each context adds its registers and a sequence compare. The floorplan, scan
and timing figures in this plan are taken at 3.

The specification's cell counts are ceilings at twice the estimates. The size
is held by ``WALK_CONTEXTS``, by the starting utilization of each partition,
and by the outline that joins the limits at RTL freeze.

Cell counts at synthesis
~~~~~~~~~~~~~~~~~~~~~~~~

The counts in this section come from the netlists that ``make synth`` writes
to ``build/LEVEL/synth/synth.v``, run at commit 52d159d on the RTL frozen at
commit 4f02696 (the synthesis script and the constraints have not changed
since). Cells are standard cells, flops and clock gates included, without the
SRAMs and, at the top, without the partitions. Areas are the Liberty areas of
the SS corner before the scan swap.

=================  ========  ========  ======  ======  ==========
Level              Estimate  Ceiling   Cells   Flops   Area (um2)
=================  ========  ========  ======  ======  ==========
Top, own logic     10,000    20,000    12,985  4,463   2,028.2
Lane, each         22,000    44,000    16,438  4,444   2,549.4
Manager            20,000    40,000    5,470   1,304   858.9
Engine             118,000             84,207  23,543  13,084.8
=================  ========  ========  ======  ======  ==========

The estimates are estimates, and no logic is added or removed to reach them.
A trial synthesis of the lane with LVT cells only and port delays of 300 ps
gave 10,139, 12,683 and 16,215 cells at ``WALK_CONTEXTS`` 1, 2 and 3, so the
largest setting is also the one nearest the estimate. SLVT takes 2.0% of the
lane's cells at synthesis, 2.1% of the manager's and 0.1% of the top's.

The tables below split each count by unit. Flops and clock gates keep their RTL
path in their instance names (``u_grantbuf.half_valid[0]``), so they are
counted by name. The other cells are written flat under made-up names. Each is
counted with the unit whose registers it drives, found by following its
fan-out to the next flop, clock gate, SRAM pin or port. A cell that drives
registers of several units is counted with the unit whose registers drive it,
and so is a cell that drives only SRAM inputs. A cell that neither rule places
goes to the SRAM port it drives, or else is counted as shared. The manager's
return arbiter keeps its module border, so its cells are counted by name. As a
check, a separate synthesis run that groups each cell into its RTL module after
the same optimization across module borders gave 16,438 cells for the lane and
5,469 for the manager. Applied to that run's netlists, the method puts 99% of
the lane's named cells and 94% of the manager's in the unit that names them.

Manager by function
^^^^^^^^^^^^^^^^^^^

The manager has 5,470 cells against its estimate of 20,000. The free list
itself, 1,024 words of eight pointers with their check bits (114,688 bits), is
held in the four SRAMs, and in flops it alone would take more than five times
the estimate. The logic around the SRAMs handles one 104-bit word at a time and
keeps short queues, so it needs only 1,304 flops. Every function of the
specification is present, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - Function
     - RTL
     - Flops
     - Cells
   * - Free-list FIFO: head and tail word pointers, word count, bank enables
       and addresses, head-read tracking, and the 1,024 words in four
       fakeram_256x128
     - ``tre_cellmgr``, ``tre_sram_256x128``
     - 79
     - 364
   * - Bank write data: the initial word or the tail word with its injection
       mask, 4 x 112 bits
     - ``tre_cellmgr``
     - 0
     - 540
   * - SEC-DED encode of the tail word, with the check-bit register
     - ``tre_cellmgr_ecc_encode``
     - 8
     - 167
   * - SEC-DED decode and correct: raw word register, syndrome register,
       corrector
     - ``tre_cellmgr_ecc_decode``, registers in ``tre_cellmgr``
     - 122
     - 602
   * - Grant buffer of two words
     - ``tre_cellmgr_grantbuf``
     - 214
     - 418
   * - Grant port, two pointers a cycle, with the choice between the grant
       buffer and the assembly buffer
     - ``tre_cellmgr_grantport``
     - 58
     - 349
   * - Return queues of the four lanes, eight pointers each
     - ``tre_cellmgr_retq`` (4)
     - 516
     - 1,197
   * - Neighbor return port and its two-pair buffer
     - ``tre_cellmgr_nbrq``
     - 59
     - 97
   * - Return arbiter, with the neighbor's slot parity
     - ``tre_cellmgr_retarb``
     - 3
     - 42
   * - Assembly buffer, with the selection of the granted requester's
       pointers
     - ``tre_cellmgr_assembly``
     - 199
     - 1,149
   * - Initialization of the 8,192 pointers: index counter and initial
       check bits
     - ``tre_cellmgr``, ``tre_cellmgr_init_word`` (4)
     - 10
     - 40
   * - Held-pointer count and stale-return drop
     - ``tre_cellmgr``
     - 16
     - 97
   * - Error injection: armed positions, read back on ``inject_state``
     - ``tre_cellmgr``
     - 16
     - 348
   * - Events: corrected, uncorrectable and stale (their 32-bit counters are
       in the top's configuration decoder)
     - ``tre_cellmgr``
     - 3
     - 9
   * - Configuration and scan: reset register, test enable of the clock
       gates, scan ports (the flops become scan flops at the floorplan, in 8
       chains of 163)
     - ``tre_cellmgr``
     - 1
     - 12
   * - Shared by several functions
     -
     - 0
     - 39
   * - Total
     -
     - 1,304
     - 5,470

The only setting that the manager takes is the error injection word. The bank
write data row holds the choice between the initial word and the tail word at
each bank, which serves the initialization, so the initialization costs more
than its own row shows.

Lane by unit
^^^^^^^^^^^^

The lane has 16,438 cells against its estimate of 22,000, with
``WALK_CONTEXTS`` at its largest setting. Its lists and slot contexts live in
the nine SRAMs (1,024 link and handle entries and 256 contexts, 131,072 bits),
so its flops hold only the descriptors and parts in flight. The three walk
contexts are the largest part, followed by the intake, the slot context update
and the ports of the link and handle banks.

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - Unit
     - RTL
     - Flops
     - Cells
   * - Walk contexts with overlap trimmer, three
     - ``tre_lane_walker`` (3)
     - 2,169
     - 5,991
   * - Intake, with the lock-table compares of its queries
     - ``tre_lane_intake``, ``tre_lane_lock``
     - 869
     - 2,183
   * - Slot context update
     - ``tre_lane_context``
     - 430
     - 1,820
   * - Link and handle bank ports: arbitration and address and data selection
     - ``tre_lane_linkarb``, ``tre_lane_handlearb``
     - 0
     - 1,801
   * - In-order release unit
     - ``tre_lane_release``
     - 270
     - 1,317
   * - Release output: arbiter and skid buffer
     - ``tre_lane_outarb``, ``tre_lane_skid``
     - 258
     - 1,050
   * - Context port: address and data selection
     - ``tre_lane_ctxarb``
     - 0
     - 469
   * - Free entry list
     - ``tre_lane_freelist``
     - 84
     - 469
   * - Timeout scan
     - ``tre_lane_scan``
     - 183
     - 453
   * - Pin registers (reset, settings, ``time_now``), timer limits and events
     - ``tre_lane``
     - 143
     - 275
   * - Return output: arbiter and skid buffer
     - ``tre_lane_outarb``, ``tre_lane_skid``
     - 28
     - 114
   * - Initialization of the entries and slots
     - ``tre_lane``
     - 10
     - 56
   * - Shared by several units, mostly the context port's selection, which
       reaches all seven of its users
     -
     - 0
     - 440
   * - Total
     -
     - 4,444
     - 16,438

Top by unit
^^^^^^^^^^^

The top's own logic has 12,985 cells against its estimate of 10,000, 30% over
it and well under the ceiling of 20,000. Three units carry 78% of it. The
distributor and the merger each hold ten 128-bit descriptor registers, as the
skid buffers at the pins and two entries for each lane, because every port is
registered next to its pin (section Ports). The 23 event counters of 32 bits
take another 3,331 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - Unit
     - RTL
     - Flops
     - Cells
   * - Distributor
     - ``tre_distributor``
     - 1,295
     - 3,413
   * - Release merger
     - ``tre_merger``
     - 1,387
     - 3,385
   * - Event counters, 23 of 32 bits
     - ``tre_counter`` (23) in ``tre_regfile``
     - 782
     - 3,331
   * - Configuration decoder and register file
     - ``tre_regfile``
     - 543
     - 1,671
   * - Time base
     - ``tre_timebase``
     - 330
     - 720
   * - Grant port stage and ``grant_taken``
     - ``tre_skid``, ``tre``
     - 59
     - 221
   * - Return port stage
     - ``tre_skid``
     - 57
     - 210
   * - Reset synchronizer, reset registers and port enables
     - ``tre_reset_sync``, ``tre``
     - 10
     - 33
   * - Shared
     -
     - 0
     - 1
   * - Total
     -
     - 4,463
     - 12,985

The synthesized netlists of all three levels are proved equivalent to the RTL,
and so are the placed, scan-stitched netlists of the lane and the manager.

Model checking
--------------

The slot lists are model-checked before the lane's RTL is written. The slot
message model covers the descriptors of one slot (segments in any order, with
overlaps and duplicates, open, close and timeout), and a message that a state
does not expect is an error. The pipeline model covers the lane cycle by cycle
with two walk contexts, the release unit, the timeout scan, the lock table, the
entry reservation, the free list and the bank priority. Both check ownership of
entries and cells, data, order and deadlock, at the smallest size at which
requests collide. Both pass at their default sizes, the slot message model
with 929,234 states and the pipeline model with 744,450.

You run them with ``make model``, outside CI. The Protocol models document
gives their sizes, what each leaves out, what they found and what their writer
had to decide. Rules that the models settled are stated in the Interface
document, and each counterexample becomes a testbench case.

Verification and sign-off
-------------------------

The testbench is written from the Interface document by someone other than the
RTL's author and tests the partitions where they stand in the top. Sign-off is
configured for each hardened partition and for the top, and the ECO revision is
the variant ``rev=eco`` of the manager and the top. You sign off every level,
partitions first because the top's run reads theirs, with ``make signoff``,
which rebuilds every level to GDS first and runs the own checks last.

The project's own scripts measure what sign-off does not. You run each on the
routed outputs with ``CHECK_STAGE=final`` (on the placed ones by default), all
of them with ``make checks-routed``, and their failure tests with
``make test-checks``. Each test breaks a copy of its input and must see the
check fail. A miss goes into the pending list with its figure.

.. list-table::
   :header-rows: 1
   :widths: 34 20 18 28

   * - Check
     - Make target
     - Limit
     - Routed design (commit e72cbbf)
   * - Setup and hold across the levels, with each partition copy's own
       parasitics, one corner a session, modes ``func`` and ``shift``
     - ``flat-timing``
     - 0 ps at SS and FF
     - setup +31.3 ps, hold +13.3 ps
   * - SLVT share of the standard cells, taps, fill and decaps left out
     - ``slvt-share``
     - 32% at each level
     - lane 0.9%, manager 0.3%, top 4.3%
   * - Starting utilization at the floorplan, with the final core unchanged
     - ``utilization-LEVEL``
     - 54% lane, 52% manager
     - 54.9%, 52.1%
   * - Plain channels between partitions at the top
     - ``channels``
     - 12 um
     - 11.02 um
   * - Scan shift through every chain, at the top through the partitions'
       netlists
     - ``scan-shift-LEVEL``
     - every chain shifts
     - lane 12, manager 8, top 65 chains shift
   * - No unknown control after reset in the netlists of all three levels
     - ``x-check-netlists``
     - none unknown
     - 29 controls clean for 461 cycles
   * - Floorplan and scan rules (outline, keep-outs, pin sides, macro
       orientation, chains, routing layers)
     - ``check-floorplan-LEVEL``
     - as the plan sets them
     - passes on all three levels
   * - Cycle trace against the frozen RTL's
     - ``trace-check``
     - identical
     - identical

Hold inside a partition reads a few picoseconds worse in flat timing than in
the partition's own run, because the top's clock tree and parasitics then
apply. The port budgets of the top's constraints count from the mean clock
arrival of every register in the flat design, partitions included.

CI runs the testbench with coverage and mutants at every level, the lane
through placement with its floorplan and scan checks and the placed
equivalence, the cheap own checks with their failure tests, the trace check
and the early sign-off of every level.

ECO revision
------------

The next stepping changes ``tre_cellmgr_retarb`` to grant the lane queue with
the largest fill count, with ties broken by the existing round-robin pointer.
The neighbor keeps its slot. The change is applied to the manager's routed
database by a script that uses the spare cells, adds or moves at most 2% of the
manager's instances, keeps the clock tree, and joins new flops to existing
clock-gate leaves and the manager's scan chains. Its RTL change is a patch,
and the result is proved equivalent to the patched RTL. The manager and then
the top are signed off again. Both revisions are delivered.

RTL freeze
----------

The RTL was frozen at commit 4f02696, which added the late-byte release
(Design review document, finding 13). From then on an RTL change needs a
reason from a sign-off or check report, a review finding or a failing test,
and its commit names that reason. One such change followed: commit dc8cc08
gives the lane's timeout scan its shares of the context port, the release
unit and the release output (finding 22), and adds three flops to the lane.
The routed levels' timing, hold cells and placed counts in this plan come from
the layouts of that RTL, while the tables of synthesized sizes give the RTL of
4f02696, which the change moves by under 2% of the lane's cells.

The frozen RTL's cycle trace of port activity and link-bank accesses is
``tests/cases/frozen_trace.txt.gz``, which ``make trace-record`` writes with a
first line naming its source. It was recorded again from the RTL of dc8cc08,
because the new order at the release output changes the trace from cycle 596
of its workload. ``make trace-check`` runs the same workload on
the current RTL and fails on any difference, so a later restructuring must
match the trace cycle for cycle. CI runs the check, and a reference with one
bank access changed was seen to fail it.

Coverage joins the CI run with the freeze. All twelve runs together reach
99.7% of the lines and 99.6% of the branches of the top's RTL, 99.8% and
99.7% of the lane's and 100% of the manager's, with no exclusion. The outline of each
level joins its sign-off configuration as a goal on the die area, so that a
later change of outline fails sign-off until it is reviewed. The base design
is frozen again after routing, and the ECO starts from that database.
