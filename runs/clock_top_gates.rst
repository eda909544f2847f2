Clock gates and hold cells of the top
=====================================

The top's release layout signs off with 91.2 ps of clock skew and 46.3 ps of
port-register skew, against 39.7 ps and 20.5 ps on the layout before the
timeout change (run record Clock arrivals of the lane and the top). Sign-off
reads the clock skew as the spread of the arrivals of the top's 4,412
``core_clk`` registers at SS in ``func`` mode, and the port skew as the
largest offset of a port register from their mean. This record finds the
causes in the routed clock tree and in the hold repair, gives the steps that
the top's clock plan now runs, and reads the hold cells by class before and
after. The partitions were built once from the same commit and rebuilt with
the new flow, which gave the same layouts and views, so every run of the top
was laid out on the same views.

Cause
-----

The builder put ``clkbuf_leaf_6_clk`` in the channel between lane 0 and
lane 1, at (112.2, 86.1) um, and hung two sinks on it: lane 0's distributor
gate in the north strip, 78 um up, and ``clkbuf_8_2__f_clk`` in the south
strip, 79 um down and 41 um west. The placement estimate prices that net as a
short tree, and the gate's stage came to 42.8 ps at SS. The router instead led
the wire down the channel on M5, west along the south strip on M6 and north
over lane 0 on M7, about 250 um to the gate:

::

  clknet_leaf_6_clk ( clkbuf_leaf_6_clk Y ) ( clkbuf_8_2__f_clk A )
      ( u_distributor.g_lane\[0\].u_buffer.g_gated.u_main_gate.u_icg CLK )
    NEW M5 ( 114588 9104 ) ( * 86028 )
    NEW M7 ( 94096 8528 ) ( * 164304 )

Routed, the gate's stage took 91.7 ps at SS against 29.5 ps for lane 1's gate,
and its 128 registers arrived at 460 to 465 ps against a mean of 402.3 ps.

With that net split (section Fix), the rest of the skew comes from routing
as a whole. The builder reports the skew of its own tree and what routing may
add to it, and the routed tree spreads by about their sum:

::

  [WARNING CTS-0912] The tree of core_clk has a skew of 23.1 ps, and routing may add 27.3 ps. That passes -max_skew.
  flow: clock routed: core_clk registers mean 393.1 ps, 368.4 to 416.5 ps

The placement estimate misjudges single leaves by up to 20 ps. The earliest
leaf of ``top_try1`` (``clkbuf_leaf_4__05143_``, under the main gate of the merger's output
buffer)
arrives at 368.4 ps on the extracted wires and at about 388 ps on the
estimate, so the trim after the build, which reads the estimate, cannot find
it. Both ends of the spread sit on many leaves (5% of the registers before
375.6 ps and 5% after 416.2 ps at sign-off), so no single branch sets it.

Fix
---

Two steps run on the built tree ahead of the top's balance step, and one on
the routed tree ahead of the repair on extracted wires, each by query (Plan
document, section Top clock tree).

``clock_taps.tcl`` splits every clock net whose buffer has sinks over 50 um
both north and south of it, and moves clock gates and registers that are out
of line with their peers. ``clock_trim.tcl`` delays each largest subtree
whose registers all arrive over 15 ps before the mean on the estimate. On the
top they split four nets, moved the distributor's two input gates and delayed
four subtrees:

::

  flow: clock taps: clknet_leaf_6_clk split, 1 sinks to the south on clock_tap_2 (BUFx8_ASAP7_75t_L), first arrival 347.0 to 351.0 ps
  flow: clock taps: 4513 gates and registers, 4 nets split, 3 sinks out of line
  flow: clock trim: core_clk registers mean 403.3 ps, 4 subtrees over 15.0 ps early

``clock_routed.tcl`` reads the registers' arrivals on the extracted wires.
It sizes up the leaves within 3 ps of the latest register where that brings
them earlier, and then brings every leaf whose registers arrive over 34 ps
before the latest to about 2 ps above that floor: by a smaller size of its
buffer where one lands there, or else by a sized buffer at its input. The
timer prices the changed nets alone and keeps the extracted parasitics of the
others. The route repair then reads the constraints again, so that the port
budgets count from the new mean. In ``top_try3``:

::

  flow: clock routed: clkbuf_leaf_3__05153_ from BUFx4_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, latest register 421.3 to 401.8 ps
  flow: clock routed: core_clk, 4 late leaves sized up, registers 367.6 to 417.8 ps, floor 383.8 ps
  flow: clock routed: core_clk, 111 leaves delayed, registers mean 397.3 ps, 383.8 to 417.8 ps

Of the 111 leaves, 34 took a smaller buffer and 77 a delay buffer. The
smaller leaf buffers raise the clock slew at the registers to 39.4 ps at TT,
against sign-off's limit of 60 ps. The four
late leaves are the BUFx4 leaves of the merger's capture 0 spare gate.

Hold repair on the top now pads only the ends that miss the 10 ps margin
(``hold_pad_met_ends`` in the top's settings, section Hold cells below). The
margin itself is unchanged.

Results
-------

All figures are from ``signoff run signoff/tre.toml --only
slack,clocks,electrical`` (folders ``build/signoff/top_try1`` to
``top_try3``) and from ``make hold-cells-tre`` on the same layout. Each run
rebuilt the top from placement on the partitions' routed views.
``top_try1`` is the flow with the two steps after the build alone, and
reproduced the earlier ``top_final`` exactly. The release column is quoted
from the release run.

=============================  ==============  ==============  ==============  ==============
Figure                         Release 1.0     top_try1        top_try2        top_try3
=============================  ==============  ==============  ==============  ==============
Clock skew                     91.2 ps         51.4 ps         37.6 ps         37.0 ps
Port-register skew             46.3 ps         25.4 ps         15.8 ps         14.5 ps
Latency at SS                  404.5 ps        393.8 ps        402.2 ps        398.3 ps
Setup slack                    +97.6 ps        +101.6 ps       +81.8 ps        +80.0 ps
Hold slack                     +12.0 ps        +12.5 ps        +3.0 ps         +6.4 ps
Clock slew at TT               not read        30.5 ps         28.7 ps         39.4 ps
Hold cells, ports              639             854             538             466
Hold cells, partition pins     551             461             16              16
Hold cells, scan inputs        198             182             61              54
Hold cells, register to reg.   1,014           478             50              59
Hold cells, all                2,402           1,975           665             595
Placed cells                   23,871          24,590          23,448          23,305
=============================  ==============  ==============  ==============  ==============

``top_try2`` added the routed step without the late pass and the repair's
new setting. It met the skew targets, but each early leaf took a delay
buffer of about 16 ps where most needed a few, so the mean rose by 8 ps. Its
hold slack came from ``desc_in_data[126]`` into the distributor's input
buffer: the repair read the port budgets from the mean before the step, 8 ps
earlier than sign-off's, and saw that path 7 ps better. ``top_try3`` sizes
leaves where it can, sizes up the latest ones first and reads the
constraints again after the step. Its worst hold end is a scan input of the
merger's capture 0 buffer (``spare_data[66]``, from
``u_merger.u_output.main_data[50]``), at +6.4 ps against at least +10.2 ps on
the flow's extraction, which is the kind of gap that the margin is kept for.

Hold cells
----------

The classes come from ``make hold-cells-tre``. In the release layout, 423
of the 1,014 register-to-register cells were on lane 0's skid buffer, for 128
paths from its spare register to its main register that missed hold by up to
41.5 ps at FF, since the main gate's branch came 60 ps late (section Cause).
That buffer takes none from ``top_try1`` on.

The rest were placed by the repair on extracted wires for ends that already
met the margin. ``top_try1`` had 478 cells in the class, 421 of them from that
repair. On the same wires before it, 22 register-to-register ends were under
the 10 ps margin at FF and none at SS, and the repair still placed 1,412
cells:

::

  [INFO RSZ-0046] Found 51 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1304 hold buffers.
  [INFO RSZ-9495] 133 endpoints meet hold too narrowly for coupling and variation. They are padded for up to 0.6 % of the area ...
  [INFO RSZ-0032] Inserted 108 hold buffers.

After it, the register ends held +30 to +80 ps at FF. The capture buffer of
the merger's lane 1 is an example: its spare and main gates share
``clkbuf_leaf_2_clk``, CRPR gives back 24.5 ps, and ``main_data[28]`` ends at
+71.4 ps at FF with two cells. The skew between gates is therefore not what
set the class. The 22 ends that did miss are the register file's reply
buffer, fed from the stage registers behind ``u_regfile.u_stage_gate``
(branches part at ``clkbuf_2_1_0_clk``, eight and seven levels above the
registers, +7.1 ps at FF with 11.1 ps of CRPR), and a few scan inputs of the
merger's capture buffers. With the new setting, in ``top_try3`` the repair
after the tree placed 478 cells (536 before) and the repair on extracted
wires 77 cells for 79 ends.

Not done
--------

- The power groups were not run on any of these layouts, so the clock,
  sequential, combinational, leakage and macro power before and after are not
  known. The 111 leaf changes and 1,300 fewer hold cells both move them.
- Flat timing, the own checks, the ECO revision's top and the whole sign-off
  were not run on the new layout. Only the ``slack``, ``clocks`` and
  ``electrical`` groups ran.
- The register file's reply buffer still needs cells, because its gate and
  the stage gate part near the root. Tapping both gates from one buffer was
  not tried.
- The routed step reads the flow's extraction, which sign-off reads about
  3 ps wider at the late end. The floor of 34 ps leaves 3.0 ps of the
  40 ps target, and the step was judged on three runs only.
- The partitions' hold repair keeps padding ends that meet the margin, so
  their layouts are unchanged.
