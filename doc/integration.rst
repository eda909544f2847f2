Integration
===========

The engine ``tre`` is a hard block of 577.8 x 181.71 um (0.105 mm2) in ASAP7,
with four reassembly lanes and the cell manager hardened inside it. The chip
places one for each 400GbE port, between the flow tracker that assigns slots,
the upstream writer that fills packet buffer cells, the consumer of released
descriptors and the buffer neighbor that returns consumed cells. Its ports and
their behavior are specified in the Interface document, and its outline and
grid are derived in the Plan document, sections Die and Power.

Place the engine with its north edge towards the flow tracker and the packet
buffer's logic, to keep the chip's side of the port budgets short. The engine
routes signals on M2 to M7 and carries only power on M8 and M9. Its abstract
blocks all layers from M1 to M9 over the whole outline, so the chip must
route no signal over the engine.

Hand-off views
--------------

The views are built by make from the repository's root. The top is routed on
the partitions' views and merged with their GDS, so the partitions come
first. ``make layout-all`` runs the same steps for both revisions.

.. code-block:: sh

   make final-tre_lane views-tre_lane
   make final-tre_cellmgr views-tre_cellmgr
   make BLOCK_VIEWS=views final-tre views-tre

The engine's views are the following. Figures in the last column come
from the files of the current build.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - View
     - File
     - Contents
   * - GDS
     - ``build/tre/final/final.gds``
     - Top cell ``tre``, with the lane (4 instances) and the manager merged
       from their GDS
   * - LEF
     - ``build/tre/views/tre.lef``
     - Macro ``tre``, class BLOCK, size 577.8 by 181.71, 504 pins (502 signal
       pins, ``VDD`` and ``VSS``)
   * - Liberty
     - ``build/tre/views/tre_ss.lib``, ``tre_tt.lib``, ``tre_ff.lib``
     - Cell ``tre`` in libraries ``tre_ss`` (0.63 V, 100 C), ``tre_tt``
       (0.70 V, 25 C) and ``tre_ff`` (0.77 V, 0 C), in ``func`` mode
   * - Liberty, shift
     - ``build/tre/views/tre_shift_ss.lib``, ``tre_shift_ff.lib``
     - Cell ``tre`` in libraries ``tre_shift_ss`` and ``tre_shift_ff``, in
       ``shift`` mode
   * - Netlist
     - ``build/tre/views/tre.v``
     - Module ``tre``: the top's own cells and the five partition instances
   * - SPEF
     - ``build/tre/views/tre_rcx.spef``
     - Parasitics of the top's nets, extracted as sign-off extracts them
   * - SPEF, layout
     - ``build/tre/views/tre.spef``
     - Parasitics of the top's nets from the router's extraction, which the
       Liberty views are written with
   * - SDC
     - ``build/tre/views/tre_MODE_CORNER.sdc``
     - The engine's constraints with plain port budgets, one file for each
       mode (``func``, ``shift``) and corner (``ss``, ``tt``, ``ff``)
   * - SDC, source
     - ``build/tre/views/tre.sdc``
     - The project's constraints, from which the plain files are written

**GDS.** The standard cells are taken from the kit's GDS. The kit has no layout
of its SRAMs, so the 40 SRAMs inside the partitions stay as black boxes with
the pins of their LEF, and the GDS is complete only up to them.

**LEF.** All layers that the engine uses, M1 to M9 and the threshold-voltage
layers, are blocked over the whole outline. The pins and the supply straps are
written as in the routed design (section Pins). The blockage covers the pins
too, so your router reaches a signal pin from outside the outline at the edge
it touches, and your bumps reach the M9 straps from above.

**Liberty.** Each corner's view is written from the routed top in a separate
session, with the router's parasitics, the partitions' views at the same
corner and the ``func`` constraints. The constraints are read without the
port drivers, which would count the driver's delay into each arc, and without
the OCV derates, so you apply your derates to the engine as to any other
block. Each port has a register next to its pin, so each input has setup and
hold arcs and each output a clock-to-output arc against its clock, the scan
ports included. ``scan_en`` and ``test_mode`` have no arcs in either mode,
because each mode holds them constant. The clock arcs are described in section
Clocks.

The ``shift`` views are written in the same way from the ``shift`` constraints,
at SS and FF, with the partitions' ``shift`` views. Load them instead of the
functional views when you time scan shift (section Scan and test). They differ
from the functional views where ``test_mode`` changes the paths. Both resets
then bypass their synchronizers, so their setup arcs grow (at SS, ``rst_n``
from -98.0 to 176.6 ps and ``tb_rst_n`` from 47.0 to 621.7 ps), and the scan
inputs' setup arcs change by up to 7.6 ps. Neither view carries the bound on
the reset wires (section Port timing).

**Netlist and SPEF.** ``tre.v`` defines the top only. The lanes ``u_lane0`` to
``u_lane3`` are instances of ``tre_lane`` and the manager ``u_cellmgr`` of
``tre_cellmgr``, whose netlists and SPEF come with the partitions' views. For
gate-level simulation or flat timing you read all three netlists, the kit's
models of ``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeram_256x128``,
and each SPEF on its instances (for example ``read_spef -path u_lane0``).

Each level comes with two SPEF files of the same routed layout, both extracted
with the kit's single set of extraction rules, which serves all corners.
``LEVEL_rcx.spef`` is extracted by OpenROAD from the routed DEF, with the
platform's via resistances, as sign-off extracts it, and you should time with
this one. ``LEVEL.spef`` comes from the router's own extraction. The layout
stages and the Liberty views use it, and it reads 14 to 19% more capacitance
per net on average, which moved the lane's port slacks by up to 9.3 ps against
sign-off's (run record Hand-off views).

**SDC.** Each ``tre_MODE_CORNER.sdc`` holds the engine's constraints for one
mode and corner as plain SDC, which any timer reads. It is written by
``flow/stages/handoff_sdc.tcl`` from the routed views and the project's
constraints, and its first lines name its sources. The port budgets count from
the clock arrival at the engine's registers, which differs by corner. The
project's constraints (``tre.sdc``) place each budget against a reference
register that the sign-off command's SDC library picks next to the mean
arrival, and the plain file adds that register's arrival to each budget
instead. An input's ``-max`` delay is its budget plus the register's late
arrival and its ``-min`` delay the early arrival. An output's delays are the
budget less the same arrivals. The file also holds the port drivers and
derates of section Port timing, because the arrivals are taken under them,
and the numbers hold only with them. ``tre.sdc`` stays in the views as the
source, with the reasons for each exception, and needs the sign-off command's
library.

The reference arrivals of the top's ``core_clk`` budgets are the following,
from the views of the run record Hand-off views. The ``tb_clk`` budgets count
from a register that the clock reaches at 110.5 ps (early) and 126.6 ps
(late) at SS.

==========  ====================  ============================
Corner      Mean of registers     Reference register, early
            (ps)                  and late (ps)
==========  ====================  ============================
SS          404.5                 376.4, 432.6
TT          304.7                 283.2, 326.3
FF          248.1                 230.4, 265.9
==========  ====================  ============================

These are the arrivals with the port driver on ``clk`` and 5% OCV, so they
lie above the mean latency of section Clocks, which the Liberty views give
without either.

Timing from the views
~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` times every level of both revisions in OpenSTA from
the hand-off views alone (netlist, ``LEVEL_rcx.spef``, the kit's and SRAMs'
Liberty, the partitions' Liberty views for the top and the plain SDC of each
mode and corner). It compares each port's worst setup and hold slack with
that of the level's sign-off run and fails on a difference over 1 ps or a
port that only one of them times. A port's slack is that of its own check for
an output, and for an input the worst among the endpoints whose worst path
starts there, which is how sign-off lists its paths. The ports that neither
times (``scan_en`` and ``test_mode`` under case analysis, and the lane's
unread descriptor bits) are not compared. Name another sign-off run with
``HANDOFF_REFERENCE_SUFFIX`` (for example ``_slack`` for
``build/signoff/LEVEL_slack``).

=================  ==================  =====================================
Level              Ports compared      Largest difference, 2 modes x 3
                                       corners
=================  ==================  =====================================
Lane               361                 0.001 ps
Manager, base      186 to 187          0.001 ps
Manager, ECO       186                 0.001 ps
Top, base          498                 0.001 ps
Top, ECO           498                 0.001 ps
=================  ==================  =====================================

The figures come from the run record Hand-off views. Note that OpenSTA and
OpenROAD lose the clock behind every clock gate in ``shift`` mode if they
read the kit's sequential cells as they are. The gate's first fall arc from
``CLK`` to ``GCLK`` holds the condition ``(ENA) + (!ENA * SE)``, which is
true once ``test_mode`` drives ``SE`` high, and the timer then drops the
gate's unconditional arc, the only one that passes the rising clock. The
check reads copies of those files without that condition
(``build/handoff/liberty``), as sign-off does, and you must do the same or
your ``shift`` timing misses every gated register.

Partitions
~~~~~~~~~~

The partitions' views are those that the top's build reads. You need their
netlists, SPEF and Liberty views for flat timing and simulation of the engine.
Each folder holds ``LEVEL.lef``, ``LEVEL_ss.lib``, ``LEVEL_tt.lib``,
``LEVEL_ff.lib``, ``LEVEL_shift_ss.lib``, ``LEVEL_shift_ff.lib``, ``LEVEL.v``,
``LEVEL_rcx.spef``, ``LEVEL.spef``, the plain ``LEVEL_MODE_CORNER.sdc`` and
``LEVEL.sdc``, as for the top, and the GDS is ``build/LEVEL/final/final.gds``.
The top's own build and sign-off read the functional Liberty views only.
Their abstracts block M1 to M3, M4 and M5 but for a window at each edge pin,
and two of every three M6 tracks (the two under the top's first free track at
the south edge among them), which leaves the top its M6 share. Their supply pins are their M6 straps. The
figures are those of the current views (outline and pins from the LEF, clock
insertion from the log of each Liberty view).

.. list-table::
   :header-rows: 1
   :widths: 22 24 18 12 24

   * - Level
     - Make target, folder
     - Outline (um)
     - Pins, signal and supply
     - Clock insertion, SS / TT / FF (ps)
   * - Lane
     - ``views-tre_lane``, ``build/tre_lane/views``
     - 102.168 x 154.44
     - 369 and 2
     - 217.5 / 165.7 / 136.8
   * - Manager, base
     - ``views-tre_cellmgr``, ``build/tre_cellmgr/views``
     - 112.968 x 114.48
     - 191 and 2
     - 153.4 / 117.1 / 96.6
   * - Manager, ECO
     - ``views-tre_cellmgr_eco``, ``build/tre_cellmgr_eco/views``
     - 112.968 x 114.48
     - 191 and 2
     - 153.4 / 117.1 / 96.6

The clock insertion is the mean latency from the partition's ``clk`` pin to
its registers, as the view's log prints it. The top's clock balance reads it
from these logs, so you build the top again after a partition is routed anew.

ECO revision
~~~~~~~~~~~~

The ECO revision changes only the cell manager's return arbiter, which serves
the fullest lane queue (the Interface document, section Cell manager). Its
manager is the base manager's routed layout with the change made in place, and
it keeps the module name ``tre_cellmgr``, the outline, the pins and the scan
chains. The ECO top is the base top's routed layout. Only its GDS, which takes
in the ECO manager's GDS, and its Liberty views, parasitics and plain SDC,
which are written against the ECO manager's views, are built anew.

.. code-block:: sh

   make BLOCK_VIEWS=views final-tre_cellmgr_eco views-tre_cellmgr_eco
   make BLOCK_VIEWS=views final-tre_eco views-tre_eco

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View of the ECO top
     - File
   * - GDS
     - ``build/tre_eco/final/final.gds``
   * - Liberty
     - ``build/tre_eco/views/tre_ss.lib``, ``tre_tt.lib``, ``tre_ff.lib``
   * - Liberty, shift
     - ``build/tre_eco/views/tre_shift_ss.lib``, ``tre_shift_ff.lib``
   * - SPEF and plain SDC
     - ``build/tre_eco/views/tre_rcx.spef``, ``tre_MODE_CORNER.sdc``, written
       from the base top's layout against the ECO manager's views
   * - LEF, netlist, SPEF, SDC
     - ``build/tre_eco/views/tre.lef``, ``tre.v``, ``tre.spef``, ``tre.sdc``,
       copies of the base top's
   * - Manager's netlist, SPEF and views
     - ``build/tre_cellmgr_eco/views/``

Both revisions have the same ports, pins and outline, so a chip floorplan
serves either. Their Liberty views of the top are written separately, each
against its own manager's views. Until both revisions pass sign-off at every
level, the views are built from the best routed database, and the README
states which levels are signed off.

Pins
----

The signal pins are on M5, 0.024 um wide and 0.084 um deep from the edge. The
east and west edges have none. Positions are the pin centres from the die's
lower left corner, as the LEF gives them.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports, west to east
     - x (um)
   * - North
     - ``desc_in_valid``, ``desc_in_ready``
     - 119.052, 120.156
   * - North
     - ``desc_in_data[63:0]`` and ``rel_out_data[63:0]``, bit by bit
       alternately, bit 0 first
     - 121.260 to 263.916
   * - North
     - ``grant_ptr[25:0]``, ``grant_valid[1:0]``, ``grant_ready``
     - 264.876 to 288.060
   * - North
     - ``ret_ptr[25:0]``, ``ret_valid[1:0]``, ``ret_ready``
     - 288.876 to 312.060
   * - North
     - ``desc_in_data[127:64]`` and ``rel_out_data[127:64]``, alternately,
       bit 64 first
     - 313.020 to 455.676
   * - North
     - ``rel_out_valid``, ``rel_out_ready``
     - 456.780, 457.884
   * - South
     - ``scan_in`` and ``scan_out`` of chains 0 to 11, under ``u_lane0``
     - 24.060 to 89.292
   * - South
     - Chains 12 to 23, under ``u_lane1``
     - 137.244 to 202.476
   * - South
     - Chains 56 to 59 (the top's), in the channel west of the manager
     - 222.540 to 230.412
   * - South
     - Chain 60 (the top's), under the west end of ``u_cellmgr``
     - 238.476 to 249.468
   * - South
     - Chains 48 to 55, under ``u_cellmgr``, interleaved with the next row
     - 251.052 to 325.836
   * - South
     - ``tb_gray[47:0]``, then ``tb_clk``, ``tb_rst_n``, ``clk``, ``rst_n``,
       ``test_mode``, ``scan_en``
     - 256.572 to 320.364
   * - South
     - Chains 61 to 64 (the top's), in the channel east of the manager
     - 346.524 to 354.396
   * - South
     - Chains 24 to 35, under ``u_lane2``
     - 374.460 to 439.692
   * - South
     - Chains 36 to 47, under ``u_lane3``
     - 487.644 to 552.876

That is 318 pins on the north edge and 184 on the south edge, 278 inputs and
224 outputs. The supply pins are the M9 straps of section Power.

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
the chip's jitter at the clock pins must stay inside it.

The engine's Liberty view gives the latency from ``clk`` to its registers,
which include all port registers. Its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` give the earliest and the latest
register, and the log of each view prints the mean latency of the top's own
registers. You balance the chip's registers on the engine's interfaces to
that mean, because the port budgets count from the mean clock arrival at the
engine's port registers. The figures below are those of the current views of
both revisions (``build/tre/views/tre_CORNER.log`` and the Liberty files), with
no slew at the pin.

==========  ===================  ==========================  ==========================
Corner      ``clk``, mean (ps)   ``clk``, earliest to        ``tb_clk``, earliest to
                                 latest (ps)                 latest (ps)
==========  ===================  ==========================  ==========================
SS          362.3                312.49 to 415.00            132.81 to 141.67
TT          268.0                236.16 to 304.47            103.79 to 108.33
FF          216.5                193.32 to 248.17            87.06 to 90.86
==========  ===================  ==========================  ==========================

Inside the engine, the top's tree feeds each partition's ``clk`` pin through a
repeater trunk from under the clock port and then delays whichever side is early, so that
each partition's mean register lies close to the top's. The flow stops if a
partition is more than 30 ps off at SS or FF, and
``build/tre/cts/clock_balance.rpt`` gives the offsets of the delivered tree.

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
The top reports the pointers taken there to the cell manager a cycle after the
transfer. ``FREE_COUNT`` therefore includes the pointers still waiting in the
engine's grant port, and reads 8,192 after a reset even while ``grant_ready``
is low.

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
and synchronized bit by bit into the core. A count that advances by one every
``tb_clk`` cycle meets the Interface document's rule on how ``tb_gray`` may
change (Time base). The lanes' coarse time then steps every 2\ :sup:`16` cycles (419 us),
which is the unit of the ``TIMEOUT`` register.

When the chip must load a new time into the counter, it should do so while
``tb_rst_n`` is low, to avoid a jump of several bits reaching the synchronizer.
The four engines of a chip can share one counter and one ``tb_clk``.

Port timing
-----------

Every port is driven from, or captured by, a register next to its pin, and no
path runs through the engine from an input to an output. The chip's share of
each interface is below, as the SDC sets it. For an input, the chip's path from
its launching register to the pin may take up to the budget. For an output,
the chip's path from the pin to its capturing register may take up to the
budget, its setup included. The budget applies to each port of the
interface, the ready in the other direction included.

=====================  ===================================================  ==================
Interface              Ports                                                Chip's share
=====================  ===================================================  ==================
Descriptor input       ``desc_in_valid``, ``desc_in_ready``,                530 ps
                       ``desc_in_data``
Release output         ``rel_out_valid``, ``rel_out_ready``,                480 ps
                       ``rel_out_data``
Cell grants            ``grant_valid``, ``grant_ready``, ``grant_ptr``      430 ps
Cell returns           ``ret_valid``, ``ret_ready``, ``ret_ptr``            400 ps
Time base              ``tb_gray``, against ``tb_clk``                      3.2 ns
Scan and test          ``scan_en``, ``scan_in``, ``scan_out``,              5 ns in ``shift``
                       ``test_mode``
Resets in ``shift``    ``rst_n``, ``tb_rst_n``, each against its clock      5 ns
=====================  ===================================================  ==================

In ``func`` mode the resets are asynchronous, and the engine bounds the wire
from each reset pin to the first stage of its synchronizer to one core period
(1,066.7 ps) on its side, with no hold check. ``scan_en`` and ``test_mode``
are held low in ``func`` mode.

The plain SDC of each ``func`` corner applies that bound as a
``set_max_delay -ignore_clock_latency`` from the port to the stage's ``D``
pin and a ``set_false_path -hold``, so you keep it whenever you time the
engine from its netlist (section Timing from the views). The Liberty views
cannot bound a path to an inner pin, and show each reset instead with setup
and hold arcs against its clock. When you time the chip on the Liberty views,
add ``set_false_path -hold`` to each reset pin of the engine instance, since
the hold arc (up to 255 ps for ``rst_n`` at SS) guards a synchronizer input
that needs none, and bound your own wire to the pin with
``set_max_delay -ignore_clock_latency`` as for any asynchronous input. The
engine sets no limit on your side. Its own side takes the following, with the
port driver, 5% OCV and the first stage's setup, from the run record Hand-off
views.

===============  ==========  ==========  ==========  =======================
Reset            SS (ps)     TT (ps)     FF (ps)     Bound, engine side (ps)
===============  ==========  ==========  ==========  =======================
``rst_n``        220.4       142.3       100.1       1,066.7
``tb_rst_n``     96.8        64.0        47.3        1,066.7
===============  ==========  ==========  ==========  =======================

The engine is timed with each input driven by a ``BUFx4_ASAP7_75t_R`` and
each output loading 5 fF, with 5% OCV on cells and wires. A larger load needs
a buffer on the chip's side. The minimum external delay is zero, so the engine
meets hold on its own and the chip's side needs no minimum delay.

Power
-----

The engine has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal, and is timed
at 0.63 V (SS). Its supply pins are its M9 straps, each 1.6 um wide and
running from y = 1.071 um to 180.639 um, as the LEF gives them.

======  ======  ====================================
Rail    Straps  Strap centres, x (um)
======  ======  ====================================
VDD     11      37.324 to 537.324, every 50
VSS     12      12.324 to 562.324, every 50
======  ======  ====================================

The top's grid spreads the supply from the M9 straps over the die as its grid
script (``flow/tre/grid.tcl``) sets it, and the Plan document, section Power,
gives the reasons. The partitions' M6 straps are reached from the M7 straps.

=====  ==========  =======================  ==========  ============================
Layer  Direction   Width, spacing (um)      Pitch (um)  Use
=====  ==========  =======================  ==========  ============================
M9     vertical    1.6, 23.4                50          Supply pins, under the bumps
M8     horizontal  2.0, 1.0                 6           Mesh
M7     vertical    0.544, 0.806             2.7         Straps over the whole die
=====  ==========  =======================  ==========  ============================

Each pitch holds one VDD and one VSS strap, and the spacing is the gap between
them.

Bumps
~~~~~

The top's IR analysis models the supply as bump pads of 16 um on the M9
straps, on a pitch of 50 um for each rail, with the rows of the two rails half
a pitch apart. This is an assumption that the chip must meet. Your bump map
must give each rail pads of at least that size on the engine's M9 straps, at
least as densely as below. With fewer or smaller pads, the engine's drop
exceeds its share. The analysis places the pads as follows, with centres
from the die's lower left corner. They come from ``signoff/tre_bumps.toml``,
which ``flow/tre/bumps.tcl`` generates from the outline and the M9 straps
and which must be generated again after either changes.

=====  ======  ====================================  ==================================
Rail   Pads    Columns, x (um)                       Rows, y (um)
=====  ======  ====================================  ==================================
VDD    44      37.324 to 537.324, every 50           15.855, 65.855, 115.855, 165.855
VSS    36      12.324 to 562.324, every 50           40.855, 90.855, 140.855
=====  ======  ====================================  ==================================

IR drop
~~~~~~~

The specification allows the engine a static IR drop of 2% of the supply on
each rail, from the bump pads to its cells. Because the drops of the levels
add, the 2% is shared between them, and none of it is left to the chip.

==============  =======  =============  =================================
Level           Share    mV at 0.63 V   Fed from
==============  =======  =============  =================================
Partition       0.4%     2.52           Its M6 straps
Top             1.6%     10.08          The bump pads on the M9 straps
Chip            none
Engine          2.0%     12.6
==============  =======  =============  =================================

The drop ahead of the pads, in the package and the chip's grid, belongs to
the chip's own budget. The measured drop of each level is in the README's
table, section Status.

The SRAM power in the IR analysis is an estimate, because the kit's SRAM views
carry none. As the partitions' sign-off limits set it, each fakeram_256x64
is taken at 2.2 mW, each fakeram7_256x32 at 1.4 mW and each fakeram_256x128
at 3.8 mW, which gives 18.2 mW a lane and 15.2 mW in the manager, 88 mW over
the engine. The logic power comes from
sign-off's power run on the testbench's sustained workload.

Scan and test
-------------

The engine has 65 scan chains on ``scan_in[64:0]`` and ``scan_out[64:0]``,
numbered as the Interface document gives in section Top-level ports. Chain 64
is clocked by ``tb_clk`` and the others by ``core_clk``, and no chain mixes
the two. The lengths below are counted in the routed netlists of the views.
The chains are stitched at placement and reordered by clock leaf after the
clock tree, which changes their order but not the number of flops in each,
and the ECO manager keeps the base manager's chains.

====================  =====================  ======================  ==================
Chains                Owner                  Flops                   Inverts the data
====================  =====================  ======================  ==================
12L to 12L+11         Lane L (0 to 3)        371 in 12L+2, 12L+5,    in the chains of
                                             12L+8 and 12L+11,       371
                                             370 in the others
48 to 55              Cell manager           163                     yes
56, 58, 60, 62        Top, ``core_clk``      551                     yes
57, 59, 61, 63        Top, ``core_clk``      552                     no
64                    Top, ``tb_clk``        51                      yes
====================  =====================  ======================  ==================

The specification's limit is 600 flops a chain. At 552 flops a full load takes 552 shift
cycles (5.52 us at 100 MHz). The ASAP7 scan flop has only an inverted output,
and the buffers and inverter pairs in the chains leave that unchanged, so a
chain with an odd number of flops inverts the pattern and one with an even
number does not.

During scan test ``test_mode`` is high. It opens every clock gate, holds the
SRAM chip enables low and lets the resets bypass their synchronizers. Scan
therefore does not reach the SRAM contents. ``scan_en`` is high while shifting
and low for capture. In functional operation both are held low.

To time scan shift on the chip, load the engine's ``shift`` Liberty views
(``tre_shift_ss.lib`` and ``tre_shift_ff.lib``) in place of the functional
ones and drive both clocks at 100 MHz. To time the engine itself in shift,
use its netlist with ``tre_shift_CORNER.sdc``. Both hold ``scan_en`` and
``test_mode`` high, as sign-off does, so neither times the switch of
``scan_en`` between shift and capture. The ``shift`` views are written at the
slow and fast corners only.

Estimates
---------

The kit's SRAMs come with a typical-only Liberty view and no layout, and the
following rest on that.

- SRAM timing. The engine's timing takes the typical view at all corners,
  derated by 10%, so the slack of any path that starts or ends at an SRAM is
  an estimate. The port arcs of the Liberty views start or end at registers
  next to the pins and do not rest on the SRAM views.
- SRAM power for the IR analysis, 2.2, 1.4 and 3.8 mW a macro (section
  Power), and so the engine's IR drop figures.
- The GDS, in which the SRAMs are black boxes.
