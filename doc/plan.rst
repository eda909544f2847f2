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

=================  ================  ==========================  ================  =========================================
Level              Module            Instances                   Cells (estimate)  SRAMs
=================  ================  ==========================  ================  =========================================
Top                ``tre``           1                           10,000 own        none
Reassembly lane    ``tre_lane``      ``u_lane0`` to ``u_lane3``  22,000 each       4 fakeram_256x64, 4 fakeram7_256x32,
                                                                                   1 fakeram_256x128
Cell manager       ``tre_cellmgr``   ``u_cellmgr``               20,000            4 fakeram_256x128
=================  ================  ==========================  ================  =========================================

The whole engine is about 118,000 cells and 40 SRAMs. The SRAMs are the ASAP7
platform's fakeram views. They are single-ported, have no bit mask, and come
with a typical-only Liberty view that gives a 218 ps clock-to-output and 50 ps
of setup and hold. Timing derates them by 10%. Every figure in this plan that
rests on that view is an estimate. Each SRAM is used through a wrapper
(``tre_sram_256x64``, ``tre_sram_256x32``, ``tre_sram_256x128``), and so are the
clock gates (``tre_clkgate``) and the synchronizers (``tre_sync2``,
``tre_reset_sync``).

Units
-----

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Segment input
     - Input skid buffer and register on ``desc_in``
   * - Distributor
     - Sends configuration descriptors to the decoder and the others to the lane
       that ``slot[1:0]`` names, through a two-entry buffer per lane. A
       descriptor for a full lane stops the input.
   * - Release merger
     - Takes the four lanes' releases and the configuration replies in
       round-robin order into the output skid buffer on ``rel_out``, and fills
       ``slot[1:0]`` with the releasing lane's number
   * - Configuration decoder
     - Register file (timeout, scan interval, lane enable, entry limit, error
       injection) and the 32-bit event counters of each lane and the manager.
       Values reach the partitions through registers.
   * - Time base
     - Capture register on ``tb_clk``, a two-stage synchronizer per bit, Gray to
       binary conversion, and the lanes' coarse time ``time_now``
   * - Port stages
     - Skid buffers on ``grant`` and ``ret`` between the pins and the manager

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
     - Reads and writes the 256x128 context SRAM (head, tail, expected and
       tail-end sequence, 16-bit timer, state, and the tail entry's count and
       link flags)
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
     - Visits one slot every ``SCAN_INTERVAL`` cycles and flushes an expired
       slot

Each lane owns 1,024 list entries. A descriptor is at most 512 bytes, so an
entry never needs more than one cell. Entry ``e`` lives at index ``e[7:0]`` of
link bank ``e[9:8]`` (sequence number, count, next pointer, flags) and of handle
bank ``e[9:8]`` (cell pointer, offset, TCP flags). Free entries are linked
through the next fields of the link banks, and the lane keeps two popped
entries ready so that an append never waits for a pop.

Because the SRAMs have no bit mask, every write replaces a whole word. An
append must set the old tail's next pointer without reading the old tail, so the
context keeps a copy of the tail entry's count and link flags, and the tail's
sequence number is the tail-end sequence minus that count.

Every list operation takes its slot in one lock table, which each unit checks
and sets before it starts. The intake holds the slot from its slot compare to
its context write, the walk contexts and the trimmer for the whole insertion,
the release unit while it releases, and the timeout scan from its context read
to the end of a flush. The scan skips a held slot and comes back on its next
pass. A descriptor whose slot is held waits in the intake's four-entry buffer,
which keeps order within a slot, while descriptors of other slots go ahead.

No operation waits for an entry while it holds a slot. The intake reserves the
entries that an operation needs before it starts, and a descriptor that cannot
have them, or whose slot is at its entry limit, is released at once with that
reason.

At the link banks the walker has fixed priority. The release unit, intake
writes, trimmer writes and free-list pushes take the remaining bank cycles, in
that order.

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
     - Bank read, a register for the raw word, the (112,104) SEC-DED decoder
       and corrector, and a 16-pointer grant buffer that sends two pointers a
       cycle
   * - Return arbiter
     - ``tre_cellmgr_retarb``, between five requesters: four lane return
       queues of eight entries with fill counts, and the buffer neighbor,
       which has every other cycle. Spare gates and flops stand next to it.
   * - Return assembly
     - Collects returned pointers into words, encodes them and writes them at
       the tail. Grants are taken from here when the FIFO holds no complete
       word.
   * - Free count
     - Counts the pointers held and drops, and counts, a return that would take
       the count above 8,192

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
open, holds the SRAM chip enables low, and lets ``rst_n`` and ``tb_rst_n``
bypass their synchronizers so that scan controls them. The clock gates are
ASAP7 ICG cells whose test enable is ``scan_en``.

Only the time base crosses between the clocks. Each of the 48 bits of the
``tb_clk`` capture register has its own two-stage synchronizer into
``core_clk``. The path from the capture register to the first synchronizer
stage has a maximum delay of one core period (1.0667 ns), so that the bits
cannot skew by more than one core cycle and at most one Gray bit is in flight
at a time. This maximum delay is the only timing exception between the two
clocks. The reset inputs are asynchronous at their pins and are taken only by
their synchronizers.

The ``tb_clk`` domain's reset state crosses to the core as a flag through a
synchronizer of its own. While it is set, and for four core cycles after it
clears, ``time_now`` holds and its bit-16 reference is reloaded. A core reset
alone leaves the ``tb_clk`` domain running.

Each partition and the top has its own ``core_clk`` tree. The SRAM clock pins
hang on the same tree as the flops around them, so that the walk loop sees no
extra skew between a bank and its address registers. The insertion delay
target is set at the first clock tree run of each partition, and the top
balances its own port registers to the partitions' insertion delay. New flops
of the ECO join existing clock-gate leaves.

Latency and throughput
----------------------

An in-order descriptor for a slot with an empty list, without contention, takes
the following stages.

=====  =====================================================
Cycle  Stage
=====  =====================================================
0      Accepted at ``desc_in`` into the input register
1      Lane buffer in the distributor
2      Lane input register
3      Context read issued
4      Context read data registered
5      Classified, context written, release registered
6      Lane release output register
7      Merger register
8      ``rel_out_valid`` high
=====  =====================================================

The plan is 8 cycles against the specification's limit of 11. The three spare
cycles allow a pipeline stage on the long routes between the outer lanes and
the merger, should the top need one.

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
out-of-order insertion costs two cycles per hop, and with two walk contexts a
lane sustains one hop a cycle. Note that the engine's rate assumes traffic
spread over the lanes. When every descriptor names one lane, the engine runs at
that lane's 234.4 M/s.

The testbench's sustained workload measures the in-order rate, and its latency
run the largest latency. Their goals are ``bench_inorder_cycles_per_segment``
(at most 4.0) and ``bench_release_latency_cycles`` (at most 11).

Timing budgets
--------------

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The
setup uncertainty is 32 ps and the hold uncertainty 8 ps. LVT is the base
flavor. SLVT may be used for at most 32% of the cells at each level.

Walk loop
~~~~~~~~~

The walk loop is the engine's critical path. The next entry's address comes
from the entry just read. The link bank's read data is registered, and in the
next cycle it goes through the modular sequence compare (the new end against
the entry's sequence, and the new start against the entry's end, as a
carry-save sum and one subtraction), the stop-or-advance decision and the bank
select, back to the address pins of the four link banks. Those pins stand up
to about 30 um apart across the walker channel and 84 um along it.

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
Drive and wire to four address pins (about 114 um, 4 x 5 fF pins)   110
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

In the manager the raw bank word is registered before the SEC-DED decoder, so
the SRAM's clock-to-output and the syndrome tree fall into different cycles.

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

Floorplan
---------

Partition outlines
~~~~~~~~~~~~~~~~~~

Utilization counts standard cells and macros over the core area. The outlines
start from the estimated cell counts at about 0.14 um\ :sup:`2` a cell. When
the first synthesis gives the real counts, you set the outlines again with the
same arithmetic.

=======================================  ==================================  ==================
Step                                     Lane                                Manager
=======================================  ==================================  ==================
Standard cells                           22,000 x 0.14 = 3,080 um2           20,000 x 0.14 =
                                                                             2,800 um2
Macros                                   4 x 702.24 + 4 x 351.12 +           4 x 1,404.48 =
                                         1,404.48 = 5,617.92 um2             5,617.92 um2
Total                                    8,697.92 um2                        8,417.92 um2
Starting utilization                     54%                                 52%
Core area (total / utilization)          16,107 um2                          16,188 um2
Aspect                                   1.5:1 tall, 103.6 x 155.4 um        square, 127.2 um
Outline, rounded up                      104 x 156 um                        128 x 128 um
Utilization at that outline              53.6%                               51.4%
=======================================  ==================================  ==================

A fakeram_256x64 is 16.72 x 42 um (702.24 um2), a fakeram7_256x32 is
8.36 x 42 um (351.12 um2), and a fakeram_256x128 is 16.72 x 84 um
(1,404.48 um2).

Macros in the lane
~~~~~~~~~~~~~~~~~~

Every fakeram has its pins on its west edge on M4, so the macros stand in
columns with their pins facing a logic channel.

======================  ==========================================  ===========  ===========
Column                  Macros, south to north                      Orientation  Pins face
======================  ==========================================  ===========  ===========
West edge               link banks 0 and 1, handle bank 0           MY           east
Center                  link banks 2 and 3                          R0           west
Center, above           handle banks 1 and 2, back to back          R0 and MY    west, east
East edge               context SRAM, handle bank 3                 R0           west
======================  ==========================================  ===========  ===========

Each column is 126 um tall (3 x 42, 84 + 42 and 84 + 42 um), which leaves a
30 um band along the north edge for the intake and release logic under the
lane's port pins. The three columns are 3 x 16.72 = 50.16 um wide. The walker
sits in a 30 um channel between the west and center columns, where the four
link banks' address pins face it, and the intake, context and release logic
take the remaining 104 - 50.16 - 30 = 23.84 um between the center and east
columns. With M6 thinned for the top, the lane's 128-bit port buses and the
bank buses crowd M5 around the SRAM pins, so the channels are not narrowed
further.

Macros in the manager
~~~~~~~~~~~~~~~~~~~~~

Bank 0 stands on the west edge (MY) and bank 1 on the east edge (R0). Banks 2
(R0) and 3 (MY) stand back to back in the middle. The four banks take
4 x 16.72 = 66.88 um of width, which leaves two channels of 30.56 um for the
grant and return logic, each facing two banks' pins. Above the 84 um banks a
44 um band holds the grant buffer, the arbiter and the assembly buffer, under
the north pins.

Die
~~~

The partitions stand in one row, west to east ``u_lane0``, ``u_lane1``,
``u_cellmgr``, ``u_lane2``, ``u_lane3``, with plain channels of 12 um between
them (the specification allows at most 12 um). The west lanes are placed R0 and
the east lanes MY, so every lane's manager edge faces the manager.

The row is 4 x 104 + 128 + 4 x 12 = 592 um wide and 156 um tall. With 4 um at
each end, a 20 um strip along the north edge for the port registers and the
buses that turn from the pins to the distributor and merger, and a 14 um strip
along the south edge for the time-base synchronizer and the test logic, the
die is 600 x 190 um (0.114 mm2). The manager stands on the row's south line,
and the 128 x 28 um space north of it holds the distributor, merger and
configuration logic. The top's own 10,000 cells (1,400 um2) fill that space
to 39%, and the strips take the rest. The 40 SRAMs cover 28,090 um2, a
quarter of the die.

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
     - ``in_*``, ``rel_*``, ``cfg_*``, ``evt_*``, ``init_done``
     - ``ret_valid``, ``ret_ready``, ``ret_ptr[12:0]``
     - ``clk``, ``rst_n``, ``time_now[15:0]``, ``test_mode``, ``scan_*``
   * - Manager
     - ``grant_*``, ``nbr_ret_*``, ``cfg_*``, ``evt_*``, ``free_count``,
       ``inject_state``, ``init_done``
     - ``lane0_ret_*`` and ``lane1_ret_*`` west, ``lane2_ret_*`` and
       ``lane3_ret_*`` east
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_*``
   * - Top
     - ``desc_in_*``, ``rel_out_*``, ``grant_*``, ``ret_*``
     - none
     - ``clk``, ``rst_n``, ``tb_*``, ``test_mode``, ``scan_*``

The manager's west and east pins stand in its north band, above banks 0 and 1.

Routing layers
~~~~~~~~~~~~~~

The partitions route M1 to M6 and leave every third M6 track over them to the
top, which routes M1 to M7. M8 and M9 carry only power. The top needs the M6
tracks because the channels are kept narrow. Over a lane, M6 (horizontal,
0.064 um pitch) has 156 / 0.064 = 2,437 tracks, and the top's third is 812. The
buses that cross ``u_lane1`` to reach ``u_lane0`` (130 descriptor signals in,
130 out, 44 configuration, 6 event and status, and 15 return) need 325 of them, and the
same holds for ``u_lane2`` and ``u_lane3``.

Power
-----

A partition's grid is M1 and M2 rails with M5 and M6 straps. M5 straps cross
each SRAM to reach its M4 supply pins. The partition's supply pins are its M6
straps, which the top's M8 and M9 mesh reaches through M7.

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
0.63 V and 0.77 W/mm2 over the die, before any logic power. The logic power
comes from the activity of the testbench's sustained workload.

Scan
----

Every flop is in a scan chain of at most 600 flops, and a chain never mixes
clocks, so no lockup latch is needed. The chains of one clock domain in a level
are balanced to 10%, which means that the longest is at most 10% longer than
the shortest. Each partition's chains go straight to top-level scan ports, and
the top adds its own.

===========  ============  ======  ====================================
Level        Clock         Chains  Capacity at 600 flops
===========  ============  ======  ====================================
Lane, each   ``core_clk``  12      7,200 flops, about a third of 22,000
Manager      ``core_clk``  8       4,800 flops
Top          ``core_clk``  8       4,800 flops
Top          ``tb_clk``    1       about 50 flops, exempt from balance
===========  ============  ======  ====================================

That is 4 x 12 + 8 + 8 + 1 = 65 chains, with 65 ``scan_in`` and 65
``scan_out`` ports, numbered as the Interface document gives in section
Top-level ports. The ``tb_clk`` chain is exempt from the balance rule because
balancing the top's few ``tb_clk`` flops against at least 1,500 core flops would
take about 30 core chains.

The ASAP7 scan flop has only an inverted output, so chains invert. A chain
never ends on the first stage of a synchronizer, because the clock-domain
crossing check fails such a chain. ``scan_en`` has its own buffer
tree. The shift rate is 100 MHz on both clocks.

Sizing
------

``WALK_CONTEXTS`` is a parameter of ``tre_lane`` with a range of 1 to 3. It
is planned at 2, which gives the lane one hop a cycle. At 1 a lane walks at
half that rate, and at 3 the hop rate stays the same but a third walk can start
while two are in progress. Each context adds its registers and a sequence
compare. The value is set from the first synthesis so that the lane comes
nearest its estimate of 22,000 cells.

The specification's cell counts are ceilings at twice the estimates. The size
is held by ``WALK_CONTEXTS``, by the starting utilization of each partition,
and by the outline that joins the limits at RTL freeze.

Cell counts at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ================  ==============  ============================================
Level      Estimate          Ceiling         First synthesis
=========  ================  ==============  ============================================
Top        10,000 own        20,000          to be filled from the first synthesis run
Lane       22,000            44,000          to be filled from the first synthesis run
Manager    20,000            40,000          to be filled from the first synthesis run
=========  ================  ==============  ============================================

Model checking
--------------

The slot lists are model-checked before the lane's RTL is written. The slot
message model covers the descriptors of one slot (segments in any order, with
overlaps and duplicates, open, close and timeout), and a message that a state
does not expect is an error. The pipeline model covers the lane cycle by cycle
with two walk contexts, the release unit, the timeout scan, the lock table, the
entry reservation, the free list and the bank priority. Both check ownership of
entries and cells, data, order and deadlock, at the smallest size at which
requests collide.

You run them with ``make model``, outside CI. The Models document gives their
sizes, what each leaves out, what they found and what their writer had to
decide. Rules that the models settled are stated in the Interface document, and
each counterexample becomes a testbench case.

Verification and sign-off
-------------------------

The testbench is written from the Interface document by someone other than the
RTL's author and tests the partitions where they stand in the top. Sign-off is
configured for each hardened partition and for the top, and the ECO revision is
the variant ``rev=eco`` of the manager and the top. The project's own scripts
measure what sign-off does not: partition utilization, channel widths, the SLVT
share at each level, flat timing across the levels, scan shift through every
chain, an unknown-value check after reset, and the cycle trace of port activity
and link-bank accesses.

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

The RTL is not frozen yet. Until the first synthesis and floorplan have run,
every size and timing figure in this plan is an estimate. At freeze the outline
joins the locked limits, coverage joins the CI run, and the frozen RTL's cycle
trace of port activity and link-bank accesses becomes the reference. Any later
restructuring must match that trace cycle for cycle. The base design is frozen
again after routing, and the ECO starts from that database.
