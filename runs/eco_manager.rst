Manager ECO: return arbiter by fill count
=========================================

The ECO revision's return arbiter grants the lane queue with the most
pointers, ties broken by the round-robin pointer (the Interface document,
Cell manager). Its RTL change is ``eco/rtl_retarb.patch``, which make applies
to a copy of the sources. The stage ``make final-tre_cellmgr_eco`` takes the
base revision's routed and filled database (``build/tre_cellmgr/final``) and
changes only the arbiter.

The arbiter is synthesized alone from the frozen and from the patched RTL,
the new one on the spare cells' kinds only. A planner finds the old gates in
the layout by simulating their function from the pointer registers and the
fill counts (repair had renamed two of them), checks the patch on 2,048
random register states, and writes it as layout commands::

  eco-plan: old module: 35 gates, 33 of them named u_retarb.*, 2 named by repair
  eco-plan: 87 gates (...), 16 inverters taken from the layout, 20 pins moved
  flow: 49 spares used, 38 new cells
  flow: 130 nets to route anew, 38 nets dropped
  flow: detailed route: 0 markers

The new gates take 49 of the 64 spares beside the arbiter, rewired where
they stand, and 38 new LVT cells (``eco_*``), placed by legalization with
every other cell locked (the farthest 1.49 um from its mean position). The
two pointer flops keep their names, places and clock pins, so no flop joins
a clock-gate leaf or a scan chain. The clock tree's 132 nets and 1,439 cells
are untouched. The changed nets are routed incrementally, then fill and GDS
follow as in the base flow.

=================================  ================  ================
Figure                             Base              ECO
=================================  ================  ================
Instances (without taps and fill)  6,605             6,608
Added, moved                       none              38, 0 (0.58%)
Removed                            none              35
Spares used                        none              49 of 64
Setup, func SS (extracted)         +132.3 ps         +42.3 ps
Hold, func FF (extracted)          +15.8 ps          +15.8 ps
Router markers                     0                 0
=================================  ================  ================

The share is ``make eco-size``'s: instances added or moved against 2% of the
manager's instances (132.1), with tap and fill cells left out and a spare
that keeps its place counted as neither. Its test (``make test-eco-size``)
fails a copy with 95 cells moved, one with a clock buffer moved, one with a
clock wire moved and a truncated one, and passes one at 94 moved. The
setup slack fell from +132.3 ps to +42.3 ps: the limiting path runs from a
lane queue's fill count through the new comparators and the grant into the
pointer select. The stage repairs the new cells alone, by threshold voltage
and size within their footprint, while setup is under 40 ps. On this base
it was not needed.

Sign-off's frozen check compares the routed ECO with the base's DEF, keeping
the clock tree, placement, pins and outline. The removed gates are its only
exceptions (``u_retarb.*`` and ``rebuffer344``, ``rebuffer345``); a first run
that also listed ``eco_*`` and ``spare_*`` failed, because those match no
change of the kept kinds. The equivalence tool proves the ECO's routed
netlist equal to the patched RTL with ``scan_en`` low (``make
eq-final-tre_cellmgr_eco``), and the scan shift and X check pass on its
netlist (``make checks-eco``).

The figures come from the layouts of commit ``46e1059``.
