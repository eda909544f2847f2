Logic power and clock-gating gaps
=================================

The sign-off's power check gives each level one total, and at every level
that total is mostly SRAM. The lane's 44.43 mW holds 42.22 mW of macro power
and only 2.21 mW of logic, and the top's 212.16 mW holds the partitions' own
totals as macro power. This record separates the engine's logic power from
the rest, finds the registers that are clocked every cycle although they
load only on an enable, and estimates what clock gates on them would save.
All figures come from the release sign-off of commit ``1d14360``
(``make signoff RELEASE=1``), on the testbench's ``workload`` run at TT,
unless a row says otherwise.

What the power figures hold
---------------------------

The power check reads the kit's TT Liberty for the cells and, for the SRAMs,
a copy of each kit view (``fakeram_256x64``, ``fakeram7_256x32``,
``fakeram_256x128``) that differs from the kit's file in one line only: the
read data's arc is combinational instead of rising-edge. Those views carry
power. Their clock pin has 1.345 pJ of internal energy on each edge, whatever
the chip enable does, which comes to 2.52 mW per SRAM at the workload's
clock, and each SRAM leaks 128.9 uW. The check writes each instance's power to
a table, and the report's groups are sums over that table. The macro group
then adds the specification's per-macro estimates from the level's locked
limits (``power.macro_mw``). The sums agree with the report to four decimals.

=========================================  ============  ============
Macro group                                Lane          Manager
=========================================  ============  ============
SRAMs                                      9             4
Liberty, clock pins (internal)             22.72 mW      10.10 mW
Liberty, leakage                           1.16 mW       0.52 mW
Liberty, switching of the outputs          0.13 mW       0.05 mW
The specification's estimates              18.20 mW      15.20 mW
Macro power in the report                  42.22 mW      25.87 mW
=========================================  ============  ============

Each SRAM is therefore counted twice, once by Liberty and once by the
estimate. The Plan document (section Power) says the typical-only views carry
no power, which is not so. The report's ``leakage_power_mw`` is 99% SRAM
leakage (lane 1.160 of 1.172 mW), and its ``internal_power_mw`` includes the
SRAM clock pins. At the top, the check counts each partition with the total
of its own run, and reports that sum as macro power (4 x 44.43 + 27.35 =
205.07 mW). The top's leakage holds only its own cells.

======================  ========  ========  ========  ========  ===========  ========  =========
Level                   Power     Clock     Sequen-   Combi-    Leakage      Macro     Logic
                                            tial      national  (logic)
======================  ========  ========  ========  ========  ===========  ========  =========
Lane, base              44.43     0.860     0.832     0.523     1.172        42.22     2.215
                                                                (0.012)
Manager, base           27.35     0.471     0.662     0.346     0.518        25.87     1.479
                                                                (0.003)
Top, base               212.16    1.797     1.986     3.311     0.019        205.07    7.095
                                                                (0.019)
Manager, ECO            27.35     0.471     0.662     0.345     0.518        25.87     1.479
                                                                (0.003)
Top, ECO                212.16    not       not       not       not          not       not
                                  taken     taken     taken     taken        taken     taken
======================  ========  ========  ========  ========  ===========  ========  =========

Figures are in mW, and "Logic" is clock, sequential and combinational
together, leakage included. The ECO top's groups were not taken, and its
total is the one that the sign-off recorded. Over the base engine the logic takes
4 x 2.215 + 1.479 + 7.095 = 17.43 mW of the reported 212.16 mW (8.2%). The
SRAMs take 194.73 mW, of which 106.73 mW come from Liberty and 88.0 mW from
the estimates.
Only the logic's share responds to the design's activity, because the SRAM
views charge every clock edge alike.

Where the logic's clock and flop power goes
-------------------------------------------

A flop that is clocked every cycle costs about 1.14 uW of internal power at
TT, whether or not its data changes, and its share of the leaf buffer and
clock wire is another 0.3 to 1 uW. A flop behind one of the RTL's clock gates
costs 0.09 uW on average in the lane and 0.27 to 0.29 uW in the manager and
the top. So the few flops outside the gates take about half of the flop
power.

=======================================  ===========  ===========  ===========
Figure                                   Lane         Manager      Top
=======================================  ===========  ===========  ===========
Flops                                    4,447        1,304        4,463
Behind an RTL clock gate                 4,093        1,035        3,657
Clocked every cycle                      354          269          806
Internal power, gated flops              0.361 mW     0.298 mW     0.991 mW
Internal power, flops clocked always     0.415 mW     0.320 mW     0.903 mW
Leaf share, flops clocked always         0.216 mW     0.142 mW     0.456 mW
Leaf share, the RTL gates' clock pins    0.191 mW     0.049 mW     0.254 mW
RTL clock gates, own power               0.054 mW     0.039 mW     0.088 mW
=======================================  ===========  ===========  ===========

The leaf share of a sink is its leaf buffer's internal and switching power
split by the clock pin capacitance of the leaf's sinks. The top's flops
include the 51 of ``tb_clk``. Most of the lane's 38 gates come out of the
layout as ICGx8DC, whose clock pin takes 6.17 fF against 0.48 fF for a flop,
so the gates' own pins cost the lane 0.19 mW of leaf power.

The clock-gating gaps
---------------------

``scripts/gating_gaps.py`` reads a level's routed netlist, the power check's
instance table and the workload's activity. It traces each clock through
buffers and clock gates to its flops, and for every flop outside a gate it
builds the logic cone of the data pin (eight levels deep, fewer where the cone
has more than 18 inputs) as truth tables from the Liberty functions. A flop
is a gap where the data pin gives back the flop's own output under some
condition that does not depend on that output, which is the multiplexer or
AND-OR of an enable. Where one net of the cone is low only when the flop
holds, the script names it as the enable and takes its duty from the
workload. The script stops with FAIL and exit code 1 on an input that it
cannot read, as it did on the top's instance table while the sign-off was
still writing it, and on an activity line or Liberty file that it cannot
parse.

==================================  ===========  ===========  ===========
Flops outside the RTL gates         Lane         Manager      Top
==================================  ===========  ===========  ===========
Hold on an enable (gaps)            161          143          241
Load every cycle                    182          123          549
Hold never, or cone too wide        11           3            16
Power of the gaps (flop and leaf)   0.293 mW     0.247 mW     0.446 mW
==================================  ===========  ===========  ===========

Each level's figures come from one call on the release build, here the
lane's (the top takes ``--clock clk --clock tb_clk``)::

    python3 scripts/gating_gaps.py --top tre_lane \
      --netlist build/tre_lane/final/final.v \
      --power build/signoff/tre_lane/power/instances.tsv \
      --activity build/signoff/tre_lane/activity/activity.tcl \
      --macro-lib build/signoff/tre_lane/power/macro0.lib \
      --macro-lib build/signoff/tre_lane/power/macro1.lib \
      --macro-lib build/signoff/tre_lane/power/macro2.lib \
      --out build/gaps/tre_lane.json

It prints the power groups, which match the report's, the flops by kind, and
the gap words by power.

The enable's duty shows in the netlist for only some words, because the
enable is often spread over two or three cells. The shares in the tables
below were therefore counted in a separate RTL run of the same ``workload``
case (Verilator, with counters bound into the RTL and not kept): for each gap
word the share of cycles in which its value changed, which is the least that
any enable can load, and for each proposed gate the share of cycles its
enable is high. That run gave the same bench summary as the sign-off's
(4,991 descriptors accepted, 4,479 released).

The gaps by unit, before any saving, are as follows. A lane's rows count
once, so the engine has four of each.

===============================  ==============================  ====  =========  ============
Unit                             Module                          Bits  Flop and   Data changes
                                                                       leaf, uW
===============================  ==============================  ====  =========  ============
Lane ``u_freelist``              ``tre_lane_freelist``           76    122.1      0 to 0.06%
Lane ``gen_walker[*].u_walker``  ``tre_lane_walker``             29    59.6       0%
Lane ``u_scan``                  ``tre_lane_scan``               21    38.2       24 to 71%
Lane own logic                   ``tre_lane``                    11    23.2       0 to 4.7%
Lane ``u_context_stage``         ``tre_lane_context``            11    22.0       0 to 91%
Lane intake, release and skids   four modules                    13    27.9       0 to 46%
Manager own logic                ``tre_cellmgr``                 80    131.0      0 to 94%
Manager ``g_lane[*].u_retq``     ``tre_cellmgr_retq``            40    69.4       0%
Manager, five more units         nbrq, grantbuf, assembly,       23    46.9       0 to 94%
                                 grantport, retarb
Top ``u_regfile``                ``tre_regfile``                 80    138.1      0 to 0.04%
Top ``u_ret``, ``u_grant``       ``tre_skid``                    112   200.1      0 to 94%
Top ``u_timebase``               ``tre_timebase``                18    31.5       0 to 0.09%
Top merger and other skids       ``tre_merger``, ``tre_skid``    31    76.1       0 to 82%
===============================  ==============================  ====  =========  ============

Most gaps are control and bookkeeping registers written as
``if (enable) q <= d``, or counters and state machines that idle in this
workload. The free list and the walkers take no part in in-order traffic, and
the return queues and configuration registers change only in reset. The top's
``u_ret`` and ``u_grant`` are 26-bit skid buffers, which ``tre_skid`` leaves
ungated because it gates only data of 32 bits or more.

Proposal: the RTL's own clock gates
-----------------------------------

Each gate below uses ``tre_clkgate`` with the block's ``test_enable``
(``tre_lane_freelist`` and ``tre_timebase`` need that port added), and the
registers behind it keep their assignments, moved into an ``always_ff`` block
on the gated clock. Registers that load every cycle stay on ``clk``:
``late_*`` in the free list, ``init_done``, ``init_finished``, the return
queues' ``ready``, the register file's ``inject_write`` and the time base's
``step_reference``. The gate's enable is the OR of the reset and of every
condition under which one of its registers is assigned a value other than
its own, so whenever the gate is closed the old next-state logic would have
given back the old value, and the cycle behaviour cannot change. Two enables
rest on an invariant of the block rather than on the text alone: the walker's
flags are clear while it is idle, and ``avail_above`` always holds ``avail``'s
compares with 0, 1 and 2. Those have to be shown by an equivalence proof of
the changed RTL against the frozen RTL from reset, and ``make trace-check``
compares the cycle trace as well.

=========================================  =====  ================================================================  ========  ========
Gate                                       Bits   Enable                                                            Load      Saving,
                                                                                                                    share     estimate
=========================================  =====  ================================================================  ========  ========
Lane free list: head, length, popping      22     ``!rst_n | popping | (push_to_list | pop_request) & link_grant``  0.37%     32.5 uW
Lane free list: queue pair, count          22     ``!rst_n | push_accept | queue_pop``                              0.29%     32.3 uW
Lane free list: ready pair, count          22     ``!rst_n | take | popping | push_to_ready``                       0.33%     32.5 uW
Lane free list: ``avail`` and flags        15     ``!rst_n | avail_took | late_reserve | late_take |``              0.29%     22.7 uW
                                                  ``avail_gain != 0 | unreserved_take``
Lane walker control, each of three         10     ``!rst_n | !idle | start``                                        0.29%     15.6 to
                                                                                                                              15.9 uW
Lane ``init_count``                        9      ``!rst_local_n | init_active``                                    5.0%      13.7 uW
Manager FIFO pointers                      31     ``!reset_n | read_go | write_go``                                 34%       29.4 uW
Manager ``init_index``, ``init_busy``      9      ``!reset_n | init_busy``                                          5.0%      11.1 uW
Manager ``inject_armed``                   16     ``!reset_n | cfg_inject_write |``                                 0.29%     23.1 uW
                                                  ``bank_tail & (inject_armed[7] | inject_armed[15])``
Manager syndrome and parity holds          8      ``raw_valid & !raw_checked``                                      24%       7.3 uW
Manager return queue indexes, each         10     ``!rst_n | port_valid | pop_count != 0``                          0.29%     13.7 to
of four                                                                                                                       14.8 uW
Top register file settings, ``time_hi_q``  79     ``!rst_n | request_take``                                         1.1%      131.5 uW
Top ``time_now_count``                     16     ``!rst_n | step``                                                 0.28%     24.8 uW
Top ``u_ret``, ``u_grant``: data gated     104    ``tre_skid``'s ``main_load``, ``spare_load``                      0 to 94%  86.6 uW
from 16 bits in ``tre_skid``
=========================================  =====  ================================================================  ========  ========

The saving is an estimate. It is the flops' internal power and leaf share
times the share of cycles the gate is closed, less the gate's cost, which is
0.37 uW for the cell with its enable low (an ICGx3 of the lane's power table)
and its clock pin's leaf share, 4.8 times a flop's. Per lane the eight gates save
0.181 mW of 0.212 mW, the manager's eight gates 0.128 mW and the top's six
0.243 mW. Over the engine that is 46 gates and an estimated 1.09 mW, 6.3% of
the logic's 17.43 mW and 0.5% of the reported total. Lowering ``tre_skid``'s
width bound adds gates to both main registers too, where ``u_grant``'s loads
94% of cycles and its gate saves nothing (-0.3 uW). The gaps left out hold
about 0.09 mW in each lane, 0.08 mW in the manager and 0.10 mW at the top,
mostly counters and flags that load 20 to 100% of cycles.

The free list's and the walkers' savings hold for this workload only. With
reordering traffic they take part in most operations, and their gates then
save less.

Clock gates inferred in synthesis
---------------------------------

The lane's synthesis now turns register enables into clock gates, for
registers that no RTL gate clocks (Tools document, section Synthesis). Each
gate is an ICGx3 in LVT and takes a set of at least 4 bits that share one
enable. ICGx1 to ICGx5 all have a clock pin of 2.27 fF, and in a scratch build
of the lane ICGx1 alone needed 22 gates of 3 to 7 bits for the 106 flops that
ICGx3 gated with 13 gates of up to 16 bits, so ICGx3 loads the tree with
fewer pins. A gate's clock pin loads its leaf like 4.6 flops (0.49 fF each),
and the clock gate balance may size it up to ICGx8DC (6.17 fF), so a set of
3 bits would win back little of its gate. The bound leaves 57 bits in small
sets, among them the walkers' and the release unit's state.

==========================  ===========================================================  ====
Gate                        Registers                                                    Bits
==========================  ===========================================================  ====
``clockgate$_1``            ``u_freelist.queue_second``                                  10
``clockgate$_4``            ``u_freelist.queue_first``                                   10
``clockgate$_7``            ``u_freelist.ready_first``                                   10
``clockgate$_8``            ``u_freelist.ready_second``                                  10
``clockgate$_5``            ``u_freelist.head``, one bit of ``u_freelist.length``        11
``clockgate$_6``            ``u_freelist.length``                                        10
``clockgate$_2``            ``u_scan.slot``                                              8
``clockgate$_9``            ``u_scan.wait_left``                                         16
``clockgate$_3``            ``init_count``                                               9
==========================  ===========================================================  ====

Synthesis ties each inferred gate's test pin low, and scan shift then stops
at every gate whose enable is low. The scan swap stage therefore connects the
test pin of every clock gate that a tie-low cell drives to ``scan_en`` (9 in
the lane) and stops on one tied high. ``test_mode`` is left out, so in capture
an inferred gate follows its enable as the multiplexer that it replaces did.
The floorplan and scan check now fails on a clock gate whose test pin is
tied or open (rule ``scan_enable``), and its own test ties one gate low in a
copy of the placed lane and sees that rule fail.

The register names did not change. Every register with an enable ends in
``$_DFFE_PP_``, gated or not, and the lane's netlist without inference has
the same 572 such names, so the sign-off's RTL check pairs them as before.

=============================================================  ========================================
Check on the lane with inferred gates                          Result
=============================================================  ========================================
``make scan-shift-tre_lane`` (placed)                          PASS, 12 of 12 chains
The same, nine test pins tied low again in a copy              FAIL, 9 of 12 chains
``make eq-tre_lane``, ``make eq-placed-tre_lane``              pass, pass
``make check-floorplan-tre_lane``                              pass, scan_enable largest fanout 24
``make test-check-floorplan``                                  7 of 7 broken copies fail
``make test-scan-shift``                                       7 of 7 cases as expected
Sign-off ``design``, ``rtl``, ``equiv``                        PASS, 4,447 of 4,447 registers proved
Sign-off ``size``, ``structure``, ``crossings``                PASS
Sign-off ``gatesim``                                           PASS, 24 of 24 items
=============================================================  ========================================

The lane was built through routing and views from commit ``9310fe5``, once
with inference and once without, both on three threads, and each was timed
and its power taken by the sign-off's ``timing`` and ``power`` groups alone.

==============================  ================  ================
Lane figure                     Without           With inference
==============================  ================  ================
Cells at synthesis              16,671            16,821
Clock gates                     38                47
Placed cells, hold cells        20,222, 979       20,361, 1,006
Setup slack, SS                 +71.8 ps          +45.2 ps
Hold slack, FF                  +15.8 ps          +14.1 ps
Clock skew, port skew           25.8, 8.9 ps      28.5, 16.9 ps
Clock latency, SS               242.1 ps          238.9 ps
Clock slew                      35.3 ps           42.2 ps
Clock power                     0.831 mW          0.772 mW
Sequential power                0.832 mW          0.739 mW
Combinational power             0.515 mW          0.527 mW
Logic power                     2.178 mW          2.038 mW
Power                           44.392 mW         44.251 mW
==============================  ================  ================

The lane's logic power falls by 0.140 mW (6.4%), and by 0.177 mW against
release 1.0's 2.215 mW. The sequential group takes most of the saving,
because the flops' clock pin energy is counted there. The clock group falls
less. Its buffers rose from 627 to 720, although their power fell from 0.794
to 0.727 mW, and three of the inferred gates came out of the tree's sizing
as ICGx8DC, whose clock pin takes 6.17 fF. The combinational group rose by 0.012 mW and is 0.004 mW above
release 1.0's 0.523 mW. The enable logic of the gates is small, but synthesis
built the lane differently as a whole (150 more cells, 20 more buffers), and
that difference was not traced further. Over the engine, four lanes save
about 0.7 mW against release 1.0, if the manager and the top stay as they
are.

The setup slack fell by 26.6 ps. The worst path is now the port ``rel_ready``
to the enable of the release skid's first RTL gate
(``u_rel_skid.u_first_gate``), which the tree builder sized as ICGx5p33DC.
Its enable needs 89.9 ps of setup at SS, where the ICGx1 of the build without
inference needed 41.8 ps, and that endpoint had +81.1 ps there. No inferred
gate or its enable is on the five worst paths. The hold cells at SRAM pins
rose from 273 to 362 and those between registers fell from 349 to 308. Port
skew rose from 8.9 to 16.9 ps, and the cause was not looked for.

The manager was built the same way with 4 inferred gates on 42 bits
(``tail_word``, ``head_word``, ``inject_armed`` and the syndrome and parity
holds). Its sequential power fell from 0.669 to 0.628 mW, but its clock power
rose from 0.471 to 0.549 mW and its logic power from 1.492 to 1.534 mW. The
tree builder gave it 35 BUFx12f buffers where the build without inference
had 17 (the manager's clock plan allows BUFx4, BUFx8 and BUFx12f), and its
clock buffers took 0.510 mW against 0.431 mW. Setup fell from +124.9 to
+78.3 ps on a path from a return queue's ``fill_count`` through the return
arbiter to ``held_count``, which no inferred gate touches. The manager's
inference is therefore off in ``tools/tools.mk``. Its checks passed (scan
shift, both equivalence jobs, the floorplan and scan check, sign-off
``design``, ``rtl`` and ``equiv``). The RTL check leaves the same 16 holding
registers of the decoder undecided with and without inference and rests
them on its random runs.

========================  ================  ================
Manager figure            Without           With inference
========================  ================  ================
Setup slack, SS           +124.9 ps         +78.3 ps
Hold slack, FF            +17.0 ps          +15.1 ps
Clock skew                14.3 ps           9.6 ps
Hold cells                247               238
Clock power               0.471 mW          0.549 mW
Sequential power          0.669 mW          0.628 mW
Combinational power       0.352 mW          0.357 mW
========================  ================  ================

``scripts/gating_gaps.py`` on the two routed lanes counts 160 bits in gaps
with 0.294 mW of flop and leaf power without inference, and 69 bits with
0.131 mW with it. The largest gaps left are ``u_freelist.avail`` (11 bits,
19.1 uW), which synthesis did not gate, and the 2 and 3-bit states of the
walkers, the release unit and the context stage.

The manager without inference already comes out at 1.492 mW on this commit's
flow, 0.013 mW above release 1.0's 1.479 mW, so the manager does not meet the
release's figure either way.

Other registers that load every cycle
-------------------------------------

Most flops that load every cycle hold values that hardly move: 181 of the
lane's 182 (0.31 mW), 538 of the top's 549 (0.86 mW) and 69 of the manager's
123 toggle in under 1% of cycles. In the lane they are the registers of the
settings and ``time_now`` at its ports and what is computed from them, and at
the top the per-lane copies of the settings (172 bits, 0.29 mW) and of
``time_now`` (64 bits, 0.12 mW), the time base's own stages and the captures
of the manager's state. They are not gaps in the sense above, since their
data pin does not read their own output. The top's copies could take a gate opened by a flop that registers
the settings' write (or the time step) one cycle late, which would save about
0.4 mW without changing any cycle. The lanes' port registers could be gated
only with a strobe over the partition ports, which changes the Interface
document.

What was not checked
--------------------

- The ECO revision's gaps were not analysed separately. The ECO changes only
  the return arbiter's logic, whose ``rr_pointer`` is the same register.
- No RTL was changed, so the proposal's savings were not measured by a
  sign-off run, and nothing shows the gates' placement, timing or hold cells.
- The estimate ignores the gates' enable logic, the buffers that the tree
  builder would put behind a gate, and the upper levels of the tree. The
  enables' setup at the gates was not timed, and ``link_grant`` and
  ``read_go`` settle late in the cycle.
- The load shares come from one 5,438-cycle ``workload`` run, which has no
  reordering. They are lower bounds for traffic that uses the free list and
  the walkers.
- The RTL run's counters read reset cycles as enabled, so each share includes
  16 reset cycles (0.29%).
- The lane with inferred gates ran only the sign-off's ``design``, ``rtl``,
  ``equiv``, ``size``, ``structure``, ``crossings``, ``gatesim``, ``timing``
  and ``power`` groups, and no whole sign-off, release bars, ``ir``, ``drc``
  or ``lvs``. CI (``make ci``), the reset X check of the netlists and the flat
  timing were not run.
- The top was not built on the new lane views, so its port budgets, its
  partition offsets and its hold cells at the lane pins were not checked. The
  lane's views give 230.6 ps of insertion delay at SS.
- The ECO revision was not built. Its synthesis passes the manager's gate
  settings, which are empty, so it is unchanged.
- The top's own registers were not gated. Its skid buffers and register file
  hold most of its gaps (section The clock-gating gaps).
- The rise of the lane's combinational power and of its port skew, and the
  manager's larger clock buffers, were not traced to a cause in the tree
  builder or in synthesis.
- Each figure comes from one build, and the spread that a small change of
  the netlist gives the tree and the repairs was not measured.
