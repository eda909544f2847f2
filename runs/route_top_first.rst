Top routed on the partitions' views
===================================

The top was placed again with the partitions' hand-off views and taken
through the clock tree, routing, repair on the extracted wires, fill and the
GDS merge, and checked with the sign-off's timing and layout groups. A
rehearsal on development views of the same routed partitions came first. Four
things had to change, each for its own cause.

Clock balance
-------------

The tree builder reads each partition's insertion delay from its view and
balances the top's registers to it, but it takes the view's max clock tree
path, which is the partition's latest register. On the rehearsal the
partitions' registers came out early on the top's by 32 to 43 ps at SS, taken
to the midpoint of the view's min and max path, and by about 50 ps taken to
their mean::

  flow: corner SS partition u_lane2   pin_arrival_ps  179.3 insertion_ps  212.6 ... offset_ps  -43.3
  flow: clock balance: worst offset -43.3 ps (limit 30.0 ps)
  Error: cts.tcl, 91 the top's registers and the partitions' are -43.3 ps apart, over 30.0 ps

A step after the build now delays each partition's ``clk`` pin with BUFx2
buffers until the partition's mean register latency (pin arrival plus the mean
insertion delay of its view) meets the mean of the top's registers at SS. One
buffer went ahead of each pin on the first routed top, and two ahead of
``u_lane3`` on the second. That second buffer overshot (-10.4 ps at SS), so
the step now takes its next buffer only while the offset is over half the
delay that the last buffer added. On the last run it placed ten buffers and
left every partition within 5.5 ps at SS and 7.5 ps at FF.

Scan enable slew
----------------

The rehearsal's electrical check failed on the scan enable tree::

  fail slew/func/SS: 95 pins over; worst u_lane2/scan_en 0.7364 ns (at most 0.16),
    u_timebase.time_now[36]$_DFF_P_/SE 0.7533 ns (at most 0.32)

Placement builds that tree in clusters of 24 and keeps it from repair. At the
top its root net reaches ten buffers across the 578 um die and the
partitions' ``scan_en`` pins, whose views allow 160 ps. The top now opens the
tree to a slew repair after the clock tree and closes it again. The worst
scan enable pin then read 204 ps in the flow (flops allow 320 ps), and the
electrical check passed.

Hold as the sign-off times it
-----------------------------

The first routed top missed hold in shift mode on two paths, ``rst_n`` and
``tb_rst_n`` into the first stage of their synchronizers::

  mode shift corner SS worst_hold_slack_ps -34.5 total_hold_negative_slack_ps -36.1 failing_hold_endpoints 2

The flow repairs in ``flow`` mode, in which the top's constraints give the
reset ports no input delay and take hold off their paths, while ``shift`` mode
times them with a minimum input delay of 0 ps. A later run also missed hold at
FF by 0.1 ps on ``rel_out_data[50]``, which the repair had read at +12.6 ps.
With SS and FF loaded together the port budgets count from a register chosen
over both corners, while sign-off loads one corner at a time and can take
another. After the repair on the extracted wires, hold is now repaired once
more in each sign-off mode, first with both corners and then with FF alone,
and each change is routed (0 markers). The repair stage or the constraints
must take this over.

Supply drop
-----------

The first sign-off check passed the drop at 1.27%, but counted only the top's
own 8.1 mW, because the partitions' whole sign-off runs do not exist yet::

  note: the power of tre_cellmgr, tre_lane is only what Liberty and power.macro_mw state, if anything

With each partition at the power of its own flow run (44.4 mW a lane,
27.4 mW the manager, about 213 mW in all, or 2.0 W/mm2), the same check on the
rehearsal layout read far over the 1.6% limit::

  fail drop/VDD: 7.2136 % (at most 1.6), 50.5 mV at u_lane3 (520.236, 86.217)
  fail drop/VSS: 6.4307 % (at most 1.6), 45 mV at u_lane1 (169.884, 85.833)

The drop lay over the whole die, at least 13 mV even beside the bumps, and
deepest over the lanes. The partitions' current climbs through the top's M7
straps to M8, and with an M8 pair every 50 um it ran up to 25 um along M7 and
M8, whose sheet resistance (0.4 ohm) is no lower than M6's. Grid variants were
compared with the layout tool's own drop analysis, with the same bumps, layer
resistances and powers on the placed top. That analysis reads low against the
sign-off, by a fifth on the first grid and by half on the denser ones, so only
its ratios were used.

==============================================  ==========  ==========
Top grid (M9 kept at a pair every 50 um)        VDD drop    VSS drop
==============================================  ==========  ==========
As first built: M7 0.544 at 10.8, M8 1.6 at 50  44.3 mV     35.3 mV
M9 a pair every 10 um                           43.2 mV     33.8 mV
M7 1.088 at 5.4                                 28.9 mV     22.5 mV
M8 2.0, a pair every 10 um                      7.0 mV      8.2 mV
M8 as above, M7 0.544 at 5.4                    5.8 mV      5.7 mV
M8 2.0, a pair every 6 um                       4.0 mV      4.4 mV
M8 as above, M7 1.088 at 5.4                    3.4 mV      3.6 mV
==============================================  ==========  ==========

The second routed top took M8 at 2.0 um with a pair every 10 um and M7 at
0.544 um every 5.4 um, and the sign-off, with the partitions' power, still
read 1.73% on VDD::

  fail drop/VDD: 1.7313 % (at most 1.6), 12.1 mV at u_lane2 (407.052, 86.217)

The last run takes the densest grid that the rule deck allows: M8 at its
maximum width of 2.0 um with the 1.0 um spacing that wide M8 needs (a pair
every 6 um), and M7 at 1.088 um every 5.4 um. M7 still leaves more than half
of its tracks to the top's routes, and M8 carries no signal. The M9 straps and
the bumps stay as the Integration document states them.

Results
-------

The three routed tops, each checked with ``signoff run signoff/tre.toml --only
timing,layout``. The drop with the partitions' power comes from the same check
with ``power.macro_mw`` set to the partitions' flow runs (44.4 and 27.4 mW),
in a scratch configuration, since the committed one takes each partition's
power from its whole sign-off run.

==========================================  ============  ============  ============
Figure                                      First         Second        Third
==========================================  ============  ============  ============
Top grid, M7 / M8                           10.8 / 50     5.4 / 10      5.4 / 6
Top registers, mean at SS (flow)            448.6 ps      476.5 ps      496.6 ps
Partition offsets, SS and FF (flow)         within 3.8    within 11.5   within 7.5
Global route, edges over adjusted capacity  138, free     139, free     157, free
Router markers                              0             0             0
Hold buffers                                about 4,050   4,579         4,568
Setup, func SS (sign-off)                   +110.0 ps     +26.5 ps      +43.0 ps
Hold, func FF (sign-off)                    +13.9 ps      +12.5 ps      +13.4 ps
Port register skew at SS (limit 53.3 ps)    20.2 ps       35.0 ps       34.7 ps
Clock slew at TT (limit 60 ps)              31.5 ps       35.5 ps       37.5 ps
Drop, top's own power (sign-off)            1.27%         0.53%         0.57%
Drop with the partitions' power             7.2% (1)      1.73%         1.18%
Sign-off verdict                            PARTIAL       FAIL (2)      PARTIAL
==========================================  ============  ============  ============

(1) On the rehearsal layout with the same grid. (2) Only the check of the
partitions' LEFs failed, because the partition views were written again while
the check ran. The third top was placed again on those views.

The second and third tops took later views of the partitions, whose latest
registers came later, and the builder's balance to them raised the top's
latency by about 50 ps, which took most of the setup margin of the port paths
(``grant_ready`` and ``ret_valid`` into their skid buffers, through the hold
buffers that the same ports need). The third top passes every item of the
timing and layout groups: placement, parasitics, electrical, slack (36 of 36),
corners, grid, power, macros, routing, drop, clocks, SDC, constraints and
exceptions, with antenna not applicable.

Not run: DRC and LVS of the merged GDS, the partitions' whole sign-off (the
check ``levels``), flat timing across the levels and the top's own hand-off
views.
