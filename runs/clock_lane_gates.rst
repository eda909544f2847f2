Lane clock gates, SRAM clocks and hold cells
============================================

The lane's tree clocks 4,447 registers and nine SRAMs, 4,093 of the
registers behind 38 clock gates. On the layouts of commit ``7101606`` sign-off
read 44.3 ps of clock skew, with the earliest and latest registers behind two
walker gates that were both SLVT, and repair put 2,427 hold cells into the
lane. The flow now moves each gate to its registers before the build, keeps
the gates in LVT and balances their branches after it (Plan document, section
Clock trees). The lane was synthesized once and laid out twice with that
flow, and each layout was signed off with ``--only timing`` and
``--only power``.

Causes
------

The first layout (``lane_t1``) was built with the library change below and
showed the two faults after it.

The flow's pattern for the SIMPLE RVT cells at FF matches two files
(``211120`` and ``250407``), and it read both. In the installed kit the
``211120`` file, which sign-off reads, is a link to ``250407``, so both reads
loaded the same library and no delay changed. The flow library now reads the
first file of each pattern in sorted order, once. No other script reads both.

The clock tree stage sized the scan enable tree's buffers down from BUFx4 to
BUFx2 and BUFx3. Their nets were held, but the cells were not, and sign-off
failed the slew of 25 pins::

  fail slew/func/SS: 25 pins over; worst scan_enable_l1_1899/A 0.3218 ns (at most 0.32)

The placement stage now keeps the tree's buffers as well as their nets.

Each SRAM clock pin was driven by a BUFx8 beside the pin, fed from the input
net of the nearest leaf. That net then carried the wire to the pin, so the
leaf beside it and its nine registers (``u_release.state``,
``u_context_stage.state`` and their neighbours) came last, and set the skew::

  tre_lane core_clk at SS: 4456 sinks, mean 244.3 ps, earliest 230.2 ps, latest 273.2 ps
  clkbuf_sram_8 (BUFx8_ASAP7_75t_L) 1 273.2 273.2 273.2
  clkbuf_leaf_46_clk (BUFx4_ASAP7_75t_L) 9 264.2 263.9 264.3

The SRAMs came 15 to 30 ps after the registers' mean at SS and about 21 ps
after it at FF. Their inputs have 50 ps of hold after the 10% derate, so 481
SRAM pins took a hold cell, and an HB1xp67 at an SRAM pin delays up to 90 ps
against the few ps that most pins lacked. The SRAM inputs kept 89.5 ps of
setup at SS, so an earlier SRAM clock costs no setup that matters.

Most of the other hold cells are not caused by skew. On the scan inputs and
register paths that took one, the capture register's clock came 0.7 ps and
2.2 ps after the launch register's on average at FF. The 5% derate on the
clock path below the point where two branches of the tree part costs about
10 ps between the tree's first branches, and a scan step has only the scan
flop's clock-to-output (about 32 ps at FF) against its 9 ps hold, the 8 ps
uncertainty and the 10 ps margin. The input ports take a cell each for the
same reason, since their budget counts from the mean register's clock.

Fixes
-----

- Each SRAM is clocked from a BUFx8 beside the buffer that drives its nearest
  leaf, fed from that buffer's input, so that it comes about one level ahead
  of its registers and no leaf's input net carries the wire to the pin.
- The scan reorder after the tree keeps leaves of one buffer or gate together,
  from the root down, so that most steps between leaves share the tree down to
  the last buffer (Plan document, section Repair and hold cells).
- The scan enable tree's buffers are kept at BUFx4.

The routing option that would have routed the tree's nets first was removed
with its empty step. On ``lane_t1`` five of the 666 clock nets are longer than
1.5 times their pins' span plus 10 um, all with 10 to 17 loads, where a
Steiner tree is longer than that anyway, so no clock net was seen to give way
to signal nets.

Results
-------

Release 1.0 is the sign-off run at commit ``7101606``. ``lane_t1`` and
``lane_t2`` are the builds described above, each signed off in
``build/signoff/lane_t1`` and ``build/signoff/lane_t2`` (timing) and
``build/signoff/lane_t1_power`` and ``build/signoff/lane_t2_power`` (power).
Hold cells come from ``make hold-cells-tre_lane`` on each final layout.

==============================  ==============  ==============  ==============
Figure                          Release 1.0     ``lane_t1``     ``lane_t2``
==============================  ==============  ==============  ==============
Clock skew, SS                  44.3 ps         33.0 ps         25.8 ps
Port-register skew, SS          20.0 ps         13.5 ps         8.9 ps
Latency, SS                     226.8 ps        243.1 ps        242.1 ps
Setup, worst corner (SS)        +66.8 ps        +62.5 ps        +71.8 ps
Hold, worst corner (FF)         +13.8 ps        +13.9 ps        +15.8 ps
Electrical                      pass            fail (slew)     pass
Hold cells, SRAM pins           725             548             273
Hold cells, ports               299             268             291
Hold cells, scan inputs         672             569             66
Hold cells, register paths      731             341             349
Hold cells, all                 2,427           1,726           979
Placed cells                    21,702          20,891          20,222
Clock power                     0.86 mW         0.820 mW        0.831 mW
Sequential power                0.83 mW         0.834 mW        0.832 mW
Combinational power             0.52 mW         0.511 mW        0.515 mW
Leakage power                   not read        1.170 mW        1.169 mW
Macro power                     42.2 mW         42.212 mW       42.214 mW
Total power                     44.4 mW         44.378 mW       44.392 mW
==============================  ==============  ==============  ==============

In ``lane_t2`` the worst SRAM input setup at SS is +103.7 ps and the worst
hold from an SRAM output at FF +170.3 ps. The SRAM clock pins come at
216.1 to 240.8 ps at SS, against 243.9 ps for the registers' mean in the
flow's own extraction (``make clock-arrivals-tre_lane``).

Not checked
-----------

- Only the timing and power groups were run. Routing, DRC, LVS, IR drop,
  equivalence and the function checks were not run on either layout, and
  neither was the top rebuilt on the new lane's views, whose insertion delay
  moved (230.9 ps at SS against 211 ps in the top's clock plan).
- The lane builds from BUFx4 and BUFx8 without BUFx12f, as in the flow before
  these runs. Its latency of 242.1 ps at SS is 15 ps over release 1.0's, and
  whether the missing BUFx12f or the moved gates cause the rise was not
  measured.
- The placement stage's change also applies to the top and the manager,
  which were not built again.
- No clock gate was added. The 354 registers that no gate clocks take
  0.417 mW of the lane's power (``lane_t1``), more than the 4,093 gated ones
  (0.363 mW). About 115 of them load on an enable that synthesis could gate
  (the free list's queue, ready, length and head registers, the
  initialization count, the walkers' state and the scan unit's slot). The
  others, the time pipeline and the copies of the configuration pins, load
  every cycle, which only a change of the RTL could gate. Gates that synthesis
  adds would need their test enable on ``scan_en`` and a new scan and
  equivalence check, which were not made.
- The logic power (clock, sequential and combinational) fell from 2.21 mW to
  2.178 mW, but rose by 0.013 mW from ``lane_t1``, with the clock power. The
  cause of that rise was not looked for.
