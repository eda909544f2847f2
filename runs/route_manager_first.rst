Manager routed and checked
==========================

The manager was taken through the new clock tree, routing, repair, fill and
GDS stages (``make final-tre_cellmgr``) and checked with the sign-off's timing
and layout groups. The first route left one marker, and the first check failed
four items. Each had its own cause.

The only router marker lay between banks 2 and 3, which stand back to back::

  violation type: Metal Spacing
    srcs: inst:g_bank\[2\].u_sram.u_ram inst:g_bank\[3\].u_sram.u_ram
    bbox = (56.4640, 2.1600) - (56.4840, 86.1600) on Layer M4

The SRAMs' M4 obstruction covers the whole macro, and M4 wider than 25 nm
needs 72 nm of spacing, while snapping to the site grid had left 20 nm. SRAMs
placed side by side now keep a gap of at least 72 nm (74 nm after the snap).
The lane's handle banks 1 and 2 had the same fault, 10 nm apart.

The sign-off then failed these items::

  fail port_buffers: 47 ports meet logic with no buffer or pad between: cfg_inject_data[0], ...
  fail slew/func/TT: 79.299 ps (at most 60), tail_word[5]$_SDFF_PP0_/CLK; 30 of 1304 pins over
  fail drop/VDD: 0.43614 % (at most 0.4), 3.05 mV at clkbuf_leaf_8_clk (36.288, 87.75)

Placement put no buffer on the ports, so a buffer now goes on every input and
output before repair. The clock slew and the drop had one cause. The SRAM clock
pins were hung straight on the nearest leaf net of registers, and leaf 8 took
two banks, 21 um of extra wire and its own 16 flops. Its flops saw slow edges,
and the buffer's switching current made the one hot spot of the grid (11 pins
over the limit, all within 1 um of it). Each SRAM is now driven by its own copy
of the nearest leaf buffer, fed from that buffer's input, which keeps the
bank's latency equal to its neighbours' and takes the load off the leaf.

The next check failed hold by 1.6 ps at FF, from ``scan_in[6]`` through the
port buffer to a scan input, where the flow's own extraction read +2.1 ps. The
route stage now writes its extracted parasitics, and a repair stage fixes setup
and hold on them with the full 10 ps hold margin and routes the changes.

=========================  ===========  ============  =========  ==========  =======
Step                       Setup, SS    Hold, FF      Slew, TT   IR drop     Ports
=========================  ===========  ============  =========  ==========  =======
First route                +136.2 ps    +2.9 ps       79.3 ps    0.436%      47 bare
Own SRAM clock buffers     +112.8 ps    -1.6 ps       passes     0.22%       passes
Repair on extracted wires  +98.6 ps     +16.2 ps      23.5 ps    0.186%      passes
=========================  ===========  ============  =========  ==========  =======

Slack is the sign-off's, func mode. The last row also has the lane's bound of
20 um on clock clusters (``route_lane_first.rst``), which took 14 ps of setup
from the manager. On that layout all 14 groups of timing and layout pass, and
so do drc (36 of 144 windows, 9,442 markers in rules that stock blocks break
too, not judged) and lvs. Its routed netlist is proved equal to the RTL in
functional mode (``make eq-placed-tre_cellmgr`` with
``PLACED_NETLIST_tre_cellmgr`` set to ``build/tre_cellmgr/final/final.v``).

The GDS merge checks that the written GDS carries every via of the database.
It was seen to fail on a DEF whose via definitions had been stripped (72,727
via placements against 92,721), which the GDS reader drops with warnings only.
