Integration
===========

The engine ``tre`` is a hard block of 565.2 x 177.12 um in ASAP7. The chip
places one for each 400GbE port, between the flow tracker that assigns slots,
the upstream writer that fills packet buffer cells, the consumer of released
descriptors and the buffer neighbor that returns consumed cells. Its ports and
their behavior are specified in the Interface document.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - Clock
     - Port
     - Frequency
     - Source
   * - ``core_clk``
     - ``clk``
     - 937.5 MHz
     - The chip's PLL at six times the 156.25 MHz Ethernet reference
   * - ``tb_clk``
     - ``tb_clk``
     - 156.25 MHz
     - A separate timing oscillator, asynchronous to ``clk``

In scan shift both clocks are driven at 100 MHz by the tester. The engine's
timing allows 32 ps of setup and 8 ps of hold uncertainty on each clock, and
the chip's jitter at the clock pins must stay inside it. The engine's Liberty
view gives the clock latency from ``clk`` to its port registers. You balance
the chip's registers on the engine's interfaces to that latency, because the
port budgets below count from the mean clock arrival at the engine's port
registers.

Every reset in the engine is synchronous, so each clock must run while its
reset is low.

Resets
------

``rst_n`` resets the ``core_clk`` logic and ``tb_rst_n`` the ``tb_clk`` logic.
Both are active low and enter through a two-stage synchronizer in their own
domain. Hold each low for at least four cycles of its clock. After ``rst_n``
rises, the lanes link their list entries and the manager writes its free list
before the engine takes traffic. The Interface document, section Resets, gives
when each ready and valid rises.

A core reset voids every pointer that the engine granted before it. The
upstream writer and the buffer neighbor must therefore be reset with the core,
and must neither use nor return a pointer that they held before the reset. The
manager drops, and counts in ``STALE_RETURNS``, a return that would take it
above 8,192 pointers. That guards the free list against overrun but is no
recovery. A stale return that arrives while pointers are granted out is
accepted, and the pointer is then held twice.

A pointer counts as granted only once it has left the engine's ``grant`` pins.
The top reports the pointers taken there to the cell manager on its input
``grant_taken``, a cycle after the transfer. ``FREE_COUNT`` therefore includes
the pointers still waiting in the engine's grant port, and reads 8,192 after a
reset even while ``grant_ready`` is low.

A core reset also closes every slot. The flow tracker must open again each slot
that it still uses, and until it does, that slot's segments pass through with
reason ``CLOSED_SLOT``.

A time-base reset alone leaves the core running. ``time_now`` holds while
``tb_rst_n`` is low and for four core cycles after, and then continues without
a step, so no slot times out early or late because of it.

``test_mode`` lets both resets bypass their synchronizers, so that the tester
controls them directly.

Time base
---------

``tb_gray`` is a 48-bit Gray count, captured on every rising edge of ``tb_clk``
and synchronized bit by bit into the core. At most one bit may change between
two ``tb_clk`` edges, because the synchronizer is correct only for a count that
moves by one code at a time. The count should advance by one every ``tb_clk``
cycle. The lanes' coarse time then steps every 2\ :sup:`16` cycles (419 us),
which is the unit of the ``TIMEOUT`` register.

When the chip must load a new time into the counter, it should do so while
``tb_rst_n`` is low, to avoid a jump of several bits reaching the synchronizer.
The four engines of a chip can share one counter and one ``tb_clk``.

Port timing
-----------

Every port is driven from, or captured by, a register next to its pin, and no
path runs through the engine from an input to an output. The chip's share of
each interface in ``func`` mode is below. For an input, the chip's path from
its launching register to the pin may take up to the budget. For an output,
the chip's path from the pin to its capturing register may take up to the
budget, its setup included. The budget applies to every port of the
interface, the ready in the other direction included.

=====================  ===================================================  =============
Interface              Ports                                                Chip's share
=====================  ===================================================  =============
Descriptor input       ``desc_in_valid``, ``desc_in_ready``,                530 ps
                       ``desc_in_data``
Release output         ``rel_out_valid``, ``rel_out_ready``,                480 ps
                       ``rel_out_data``
Cell grants            ``grant_valid``, ``grant_ready``, ``grant_ptr``      430 ps
Cell returns           ``ret_valid``, ``ret_ready``, ``ret_ptr``            400 ps
Time base              ``tb_rst_n``, ``tb_gray``, against ``tb_clk``        3.2 ns
Scan and test          ``scan_en``, ``scan_in``, ``scan_out``,              5 ns in shift
                       ``test_mode``
=====================  ===================================================  =============

The engine is timed with every input driven by a ``BUFx4_ASAP7_75t_R`` and
every output loading 5 fF. A larger load needs a buffer on the chip's side.
The minimum external delay is zero, so the engine meets hold on its own and the
chip's side needs no minimum delay. ``test_mode`` is static in ``func`` mode.

Scan and test
-------------

The engine has 65 scan chains on ``scan_in[64:0]`` and ``scan_out[64:0]``,
numbered as the Interface document gives in section Top-level ports. Chain 64
is clocked by ``tb_clk`` and every other chain by ``core_clk``, and no chain
mixes the two. Chains hold at most 600 flops, the specification's limit.

====================  =================  ====================
Chains                Owner              Flops at placement
====================  =================  ====================
0 to 47, 12 a lane    Lanes              279 to 280
48 to 55              Cell manager       162 to 163
56 to 63              Top, ``core_clk``  537 to 538
64                    Top, ``tb_clk``    51
====================  =================  ====================

These lengths are those of the first placement and change with the RTL, so you
take the final lengths from the delivered netlist. At 538 flops a full load
takes 538 shift cycles (5.4 us at 100 MHz). The ASAP7 scan flop has only an
inverted output, so a chain with an odd number of flops inverts the pattern and
one with an even number does not.

During scan test ``test_mode`` is high. It opens every clock gate, holds the
SRAM chip enables low and lets the resets bypass their synchronizers. Scan
therefore does not reach the SRAM contents. ``scan_en`` is high while shifting
and low for capture. In functional operation both are held low.

Power
-----

The engine has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal, and is timed
at 0.63 V (SS). Its own grid ends in an M8 and M9 mesh over the whole die, and
the chip connects to the M9 straps.

The engine's static IR drop, from the bump pads to its cells, is at most 2% of
the supply on each rail (12.6 mV at 0.63 V), shared as 1.6% at the top and 0.4%
in each partition. Drop ahead of the pads belongs to the chip's budget.

The M9 straps are 1.6 um wide, with one VDD and one VSS strap every 50 um,
over M8 straps of 2.0 um with a pair every 10 um. The top's IR analysis
models the supply as bump pads of 16 um footprint on the M9 straps, on a
50 um pitch for each rail, with the rows of the two rails half a pitch apart.
This is an assumption that the chip must meet. The bump map must give each
rail at least one pad of that size on the engine's M9 straps in every 50 um
square. With fewer or smaller pads, the engine's drop exceeds its share. Over
the current 577.8 x 181.71 um die the analysis places the pads as follows
(centres from the die's lower left corner).

=====  ======  ====================================  ==================================
Rail   Pads    Strap centres, x (um)                 Pad rows, y (um)
=====  ======  ====================================  ==================================
VDD    44      37.324 to 537.324, every 50           15.855, 65.855, 115.855, 165.855
VSS    36      12.324 to 562.324, every 50           40.855, 90.855, 140.855
=====  ======  ====================================  ==================================

The SRAMs are estimated at 88 mW (18.2 mW a lane and 15.2 mW in the manager),
about 140 mA a rail at 0.63 V. This rests on the typical-only SRAM views and is
an estimate. The logic power comes from sign-off's power run on the
testbench's sustained workload, and the IR drop from the IR runs. With each
partition at the power of its own run so far (44.4 mW a lane, 27.4 mW the
manager, 8.2 mW in the top's own logic, about 213 mW in all), the top drops
1.18% on VDD and 0.74% on VSS at TT from the pads above.

Floorplan footprint
-------------------

The die is 565.2 x 177.12 um (0.100 mm2), derived in the Plan document,
section Floorplan, from the first synthesis. That synthesis had two walk
contexts in each lane. With three, as the Plan document sets them, the die is
expected to grow to about 580 x 183 um (estimate). The outline is fixed when
it joins the limits at RTL freeze, and the LEF view gives the final outline and
pin positions.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins at first placement
   * - North
     - ``desc_in_*`` and ``rel_out_*`` over about 340 um centered on the die,
       with ``grant_*`` and ``ret_*`` in the middle 48 um
   * - South
     - ``clk``, ``rst_n``, ``tb_clk``, ``tb_rst_n``, ``tb_gray``,
       ``test_mode`` and ``scan_en`` in the middle, and the scan ports of
       each chain under the partition or channel that holds it
   * - East, west
     - none

Place the engine with its north edge towards the flow tracker and the packet
buffer's logic, to keep the chip's side of the port budgets short.

The engine routes signals up to M7 and uses M8 and M9 for power only. The chip
must route no signal over the engine.

Hand-off views
--------------

The Makefile builds the following views for both revisions, base and ECO.
Both have the same ports, pins and outline. The ECO revision changes only the
order in which cell returns join the free list, which the Interface document
leaves free.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - View
     - Contents
     - Corners
   * - GDS
     - The engine's layout with the partitions and SRAMs merged
     - one
   * - LEF
     - Abstract with outline, pins and routing obstructions on M1 to M9
     - one
   * - Liberty
     - Timing model of the engine at its ports
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
   * - Netlist
     - Gate-level Verilog of the top and the partitions
     - one
   * - SPEF
     - Extracted parasitics of the top and the partitions
     - one for each corner
   * - SDC
     - The engine's constraints for the ``func`` and ``shift`` modes
     - one

The SRAMs have only a typical Liberty view, so every corner of the engine's
Liberty carries their typical timing with a 10% derate, and its SRAM figures
are estimates. Until both revisions pass sign-off at every level, the views are
built from the best routed database, and the README states which levels are
signed off.
