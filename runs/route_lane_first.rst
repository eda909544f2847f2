Lane routed and checked
=======================

The lane went through the same stages as the manager, with the fixes that the
manager's run had brought (gaps between side-by-side SRAMs, port buffers, own
clock buffers for the SRAMs, repair on the extracted wires). Detailed routing
ended with no marker, and the first check of timing and layout failed one
item::

  fail slew/func/SS: 5 pins over; worst scan_enable_l2_2073/A 0.3469 ns (at most 0.32), scan_enable_l2_2071/A 0.3466 ns (at most 0.32)

Placement builds scan enable's tree in clusters and holds every net of it
against repair. In the lane the pin drives ten buffers of the tree's top level
spread over the whole die, and with that net held no step could buffer it.
The net from the pin to the top of the tree is now left to repair, and the
clustered levels below it stay held.

The next check failed the clock slew at TT::

  fail slew/func/TT: 62.549 ps (at most 60), gen_walker[1].u_walker.tail_seq[1]$_DFFE_PP_/CLK; 5 of 4444 pins over

All five pins hung on one leaf behind a walker's clock gate, a BUFx12f at
(63.4, 74.1) um that drove 11 flops of ``expected`` at x = 68 um and the five
``tail_seq`` flops at x = 39 um. The tree builder filled its clusters up to 16
sinks with no bound on their width. Clusters are now held to 20 um, which
costs the lane about 8 ps more insertion delay.

The same runs showed that the route stage's own timing reports read the
extracted wires without handing them to the timer, and so timed the routed
manager with no wire load (hold -8.4 ps at FF where sign-off read +14.0 ps).
The reports now write the extraction to a SPEF file and read it back, as the
repair stage already did.

===========================  ==========  ==========  =============  ============  ==========
Step                         Setup, SS   Hold, FF    Scan enable    Clock slew    IR drop
===========================  ==========  ==========  =============  ============  ==========
First route                  +62.1 ps    +12.3 ps    347 ps, fails  passes        0.348%
Root of the tree repaired    +53.4 ps    +14.1 ps    passes         62.5 ps       passes
Clusters held to 20 um       +37.7 ps    +13.2 ps    passes         27.0 ps       0.205%
===========================  ==========  ==========  =============  ============  ==========

Slack and drop are the sign-off's, func mode, and the clock slew its worst
register clock pin. On the last layout all 14 groups of timing and layout
pass, and so do the decks (drc on 36 of 176 windows, 14,491 markers in rules
that stock blocks break too, not judged), as they did on the two layouts
before.

The routed netlist of the last layout is proved equal to the RTL in
functional mode (``make eq-placed-tre_lane`` with ``PLACED_NETLIST_tre_lane``
set to ``build/tre_lane/final/final.v``).

The lane's setup margin is thin at SS (+37.7 ps, against +62.1 ps before the
cluster bound), and the SRAM inputs take about 4,200 hold buffers, which is
where the lane's area grew from 8,705 um2 placed to 9,142 um2 routed.
