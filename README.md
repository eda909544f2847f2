# TCP segment reassembly engine

`tre` restores sequence order for the TCP flows of one 400GbE port of an
inspection processor. It works on descriptors of 512-byte payload cells: a
descriptor that arrives in order is released at once, and one that arrives
early waits in a sorted list for its slot until the gap is filled or the slot
times out. The engine also keeps the free list of the packet buffer's 8,192
cells. It is built in ASAP7 at 937.5 MHz in three levels: the top `tre`, four
hardened reassembly lanes `tre_lane` and one hardened cell manager
`tre_cellmgr`, with 40 SRAMs.

![Routed top level](runs/tre_routed_small.png)

The picture shows the routed top of commit `4361873`: the four lanes and the
manager as hardened blocks, the top's own cells in the north strip and north
of the manager, and the channels. Two revisions are built: the base, and the
ECO revision of the next stepping, whose cell manager grants returns to the
fullest lane queue (Interface document, section Cell manager).

## Status

Both revisions are signed off at every level on commit `4361873`. That commit
mends three faults of the lane and the time base against the Interface
document, each shown by a testbench case that failed on the frozen RTL (run
record Repairs of the lane's classification, timeout scan and time-base
hold), and its layouts carry the flow work that followed release 1.0.1: the
lane's balanced clock gates, SRAM clocks a level ahead, clock gates that
synthesis infers in the lane, the top's split and balanced clock tree, and
port nets held to their buffers. One `make layout-all` laid out all five
levels from the committed files, and one `make signoff RECORD=1` at
`4361873` gave SIGNOFF PASS at `tre_lane`, `tre_cellmgr` and `tre` of the
base revision and at `tre_cellmgr` and `tre` of the ECO revision, wrote
`runs/signoff.csv`, and passed the own checks of both revisions
(`make checks-routed CHECK_STAGE=final` and `make checks-eco`). The commits
after `4361873` change documents only.

No release run (`make signoff RELEASE=1`) was made on these layouts, since
the release bars fail on the open items of `signoff/pending`: the lane's
clock skew of 51.2 ps against the 30 ps aimed at for release 1.1, and the
undecided proofs of two walker mutants. Release 1.0.1 (commit `1d14360`,
run record Sign-off from a clean checkout) remains the last release. The
RTL changed twice after its freeze, to bound the timeout flush under load
(commit `dc8cc08`, Design review document, finding 22) and for the three
repairs (commit `fc84915`), and every level was rebuilt from each.

| Target (specification) | Limit | Base | ECO revision | Source |
| --- | --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, 5% OCV, 32 ps setup uncertainty | 1.0667 ns | setup slack: lane +77.6 ps, manager +139.8 ps, top +130.0 ps (top timed by the partitions' views); flat across the levels +68.7 ps | manager +60.5 ps, top +130.0 ps; flat +40.2 ps | sign-off `slack`; `make flat-timing`, `make flat-timing-eco` |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | lane +13.1 ps, manager +17.0 ps, top +6.7 ps (FF); flat +8.5 ps | manager +17.0 ps, top +6.7 ps; flat +6.8 ps | sign-off `slack`; `make flat-timing`, `make flat-timing-eco` |
| Port budgets (descriptor 530, release 480, grant 430, return 400 ps) | as stated | met in both modes at SS, TT and FF | met | sign-off `slack` at the top |
| In-order release latency | 11 cycles | 8 cycles, or up to 10 when the timeout scan is visiting the slot | as base | testbench run `full_rate` |
| In-order throughput per lane | 4 cycles per segment | 4.000 | 4.000 | testbench run `workload` |
| Timeout flush at the rated load | Interface document, Slots | within the bound by 6,602 cycles | as base | testbench run `timeout_all_lanes` |
| SLVT share of cells, each level | 32% | lane 2.0%, manager 0.6%, top 4.2% | manager as base plus 38 LVT cells | `make slvt-share CHECK_STAGE=final` |
| Starting utilization, lane / manager | 54% / 52% | 55.1% / 52.1% | as base | `make utilization-LEVEL` |
| Channels between partitions | 12 um | 11.02 um | as base | `make channels` |
| Static IR drop, per rail | 0.4% a partition, 1.6% at the top | lane 0.185%, manager 0.183%, top 1.00% VDD (bump pads on M9) | manager 0.183%, top 1.00% VDD | sign-off `ir` |
| Coverage, lines and branches | 90% | top 99.7% / 99.6%, lane 99.8% / 99.7%, manager 100% / 100% | manager 100% / 100% on the patched RTL, top 99.7% / 99.6% | sign-off `coverage` |
| Mutants caught, all modules / control | 85% / 70% | top 100% / 90%, lane 100% / 95%, manager 96.7% / 95% | manager 96.7% / 95%, top 100% / 90%, drawn on the patched RTL | sign-off `mutants` |
| ECO size, instances added or moved | 2% of the manager's | none | 38 of 6,683 (0.57%) | `make eco-size` |
| Sign-off | SIGNOFF PASS at every level, and under the release bars | lane PASS, manager PASS, top PASS; no release run | manager PASS (frozen check included), top PASS; no release run | `make signoff RECORD=1` at `4361873` |

Every figure comes from the recording run at `4361873` and its own checks.
Sign-off's power figure is mostly SRAM: the power
check adds the specification's per-macro estimates to the SRAM Liberty's own
power, so the lane's 44.2 mW holds 42.2 mW of macros, and its logic takes
0.77 mW of clock, 0.75 mW of sequential and 0.51 mW of combinational power.
Leakage, 1.17 mW, is counted within these groups. The top's 211.6 mW
includes its partitions.

Cell counts at synthesis and placed: lane 16,739 and 20,090 (with 1,060 hold
cells), manager 5,470 and 6,679 (233), top's own logic 12,946 and 22,432
(671), so 109,471 placed over the engine against the specification's about
118,000. The Plan document, section Sizing, explains the counts by unit, and
section Repair and hold cells the hold cells by class. SRAM timing rests on
the kit's typical-only SRAM views, derated by 10%, and SRAM power for IR on
the specification's per-macro estimates, so those figures are estimates.

The run table in `runs/runs.rst` gives WNS, TNS, hold, overflow, DRC and area
for each run that decided something, `runs/signoff.rst` the whole sign-off
runs with short excerpts, and `runs/` a record of each run, the layout
pictures of every level and `runs/signoff.csv`.

### Changes since release 1.0.1

| Figure | Release 1.0.1 | Commit `4361873` | Aimed at for release 1.1 |
| --- | --- | --- | --- |
| Lane clock skew / port skew / latency (SS) | 44.3 / 20.0 / 226.8 ps | 51.2 / 30.6 / 247.5 ps | skew 30 ps |
| Manager clock skew / port skew / latency | 13.6 / 8.6 / 169.4 ps | 15.1 / 10.4 / 170.3 ps | |
| Top clock skew / port skew / latency | 91.2 / 46.3 / 404.5 ps | 35.1 / 13.4 / 388.5 ps | 40 / 21 / 404 ps |
| Hold cells, lane / manager / top / engine | 2,427 / 176 / 2,402 / 12,286 | 1,060 / 233 / 671 / 5,144 | below 9,623 |
| Placed cells, lane / manager / top / engine | 21,702 / 6,601 / 23,871 / 117,280 | 20,090 / 6,679 / 22,432 / 109,471 | about 118,000 (estimate) |
| Logic power (clock + sequential + combinational), lane / manager / top / engine | 2.215 / 1.479 / 7.094 / 17.43 mW | 2.038 / 1.489 / 7.224 / 16.87 mW | below release 1.0 |

Hold cells come from `make hold-cells`, and logic power from the sign-off's
power groups (run record Logic power and clock-gating gaps). The lane's
clock skew is the tree builder's own spread among its leaves: every clock
gate lies within -5.6 to +14.6 ps of the tree's registers, and the earliest
and latest registers, walker 1's start-gated ones and the free list's, hang
on ordinary leaves. Sign-off sets no bound on it, and it stands in
`signoff/pending`.

## Open items

- The lane's clock skew at sign-off is 51.2 ps and its port-register skew
  30.6 ps, against 25.8 ps and 8.9 ps on commit `051784e`, before the
  inferred clock gates and the repairs. The spread comes from the tree's
  own leaves, not from a gate branch (section Changes since release 1.0.1),
  and was not worked on with the repairs.
- Five mutants survive within the bars, and the testbench README (Mutants)
  gives the reason for each: the free list's `late_reserve` stuck in the lane
  (a cycle that the bench does not reach: the free-count case in
  `entry_exhaustion` runs and passes, but its segments have one part each,
  and the mutant needs a third held entry that races another slot's
  reservation, which the model cannot follow), two in the manager (no difference
  that the Interface document defines at the ports, or one only in scan
  capture), and two in the walker at the top, argued equivalent from the RTL
  but not proved. A proof of each at the lane's ports, with the test controls
  held low, gave no answer within its budget (run record Equivalence proofs
  of the walker's surviving mutants). The lane's five other survivors of the sign-off at
  `1751bfd` are caught by cases added at commit `4d206a2`.
- Two of the new cases depend on timing that the ports do not show. The
  third walker's return case reaches the mutant's cycle only at some depths,
  and the last-bank case relies on the lane's last-in first-out free list
  and on walks going to the first idle walker, so after a change there both
  can pass without reaching their condition. The high-byte timeout case
  covers only a limit that wraps. The model allows a walk 232,000 cycles to
  settle (Interface document, Slots, Settling after the ports fall idle)
  and takes the free pool either as it counts it or less every entry that
  walks may still hold, so a segment of several parts that would split
  between the two readings is not covered.
- Raising `test_mode` while a lane's return queue in the manager holds eight
  pointers overwrites the queue's head, since the open clock gate writes the
  idle port into it. Test mode is not a functional mode, and no run does it.
- The flush bound under load (Interface document, Slots) leaves out a walk or
  a full free-list queue that holds an entry's link bank, and is loose: the
  testbench's worst first TIMEOUT part left 967 cycles after the time step,
  against 7,569. Of the timeout change's three shares, only the release
  output's is shown necessary by a testbench run. The context port's share
  is shown necessary by a 3-slot copy of the pipeline model; the release
  unit's start share by neither. While a lane flushes at the rated load, its
  in-order rate falls from one segment in 4 cycles to one in 6.6, since the
  flush takes pushes of the release output.
- The testbench allows twelve runs, so the ECO's two checks (the customer's
  case and the tie-break) run at the end of `overlap` in the patched bench. A
  return queue full of eight pointers is not reachable with legal traffic at
  the ports; the customer's case is shown by the grant order instead.
- The Interface document states that in the ECO revision a queue with fewer
  pointers can wait without bound while other lanes return one pointer a
  cycle between them. Whether the lanes can sustain that at the ports was not
  shown; the most seen was a wait of 12 cycles.
- The top's clock skew at sign-off is 35.1 ps, its port-register skew
  13.4 ps and its latency 388.5 ps, after the flow splits channel clock
  nets that the router led round a lane and balances the routed leaves (run
  record Clock gates and hold cells of the top). Release 1.0.1 had 91.2 ps.
- The engine has 5,144 hold cells (lane 1,060, manager 233, top 671),
  against 12,286 in release 1.0.1, whose lane SRAM clocks came 15 to 30 ps
  behind their registers and whose top padded ends that met the margin. The
  top's hold slack at sign-off is +6.7 ps against the flow's own +10 ps
  margin, and flat hold is +8.5 ps (ECO +6.8 ps).
- The hand-off SDC of each level now gives its port budgets as numbers, and
  the plain timer matched sign-off's port slacks within 0.001 ps on release
  1.0.1's lane and manager (run record Hand-off views). The Liberty views
  cannot hold the reset ports' bound. The plain SDC applies it, and the
  Integration document (Port timing) tells you how to bound the reset wires
  on the Liberty views, which was not tried at chip level. The views'
  timing of the partitions still comes from the router's extraction, which
  reads 14 to 19% more capacitance than sign-off's.
- The ECO's frozen exceptions are the base cells that the ECO stage removed,
  by name, as it writes them at each run, so they follow a rebuilt base's
  repair (run record Frozen exceptions of the manager ECO from the ECO
  stage). A base whose repair gives the arbiter's two inverters other names
  than `rebuffer344` and `rebuffer345` was not tried.
- Each layout stage reads the database of the stage before it, but its make
  stamp follows that stage's DEF, so a mark that only the database holds,
  such as a held net, does not make the next stage run again in an existing
  build folder. A clean build is not affected.
- The SRAMs have no layout in the kit, so the decks take them as black boxes,
  and drc checks 221 of the top's 1,102 windows, as the sign-off command
  draws them.
- The cell counts come out below the specification's estimates for the lane
  and the manager and above it for the top's own logic. The counts are
  estimates, and no logic is added or removed to reach them.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | The self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the slot messages and of the lane's pipeline (`make model`, outside CI) |
| `constraints/` | SDC for the modes `func` and `shift` (and `flow` for placement) at each level; the repair stages load `func` and `shift` together |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, fill, GDS and view scripts, one folder per level |
| `scripts/` | Own checks: floorplan and scan rules, utilization, channels, SLVT share, flat timing, scan shift and the reset X check |
| `tests/` | Project tests: scan and X-check benches, the cycle trace bench, and in `tests/cases/` the test inputs that the project writes (the frozen cycle trace and the patches of surviving mutants); no test input is taken from elsewhere, so there is no `tests/fixtures/` |
| `eco/` | The ECO revision's RTL patch and the make rules that apply it to a copy |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Plan, Interface, Integration, Protocol models and the design review table |
| `runs/` | Run table, run records and layout pictures |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Tools

The build needs the installed synthesis, layout, simulation and equivalence
tools (see `tools/README.rst` for their versions and which step each runs),
OpenROAD and OpenSTA, Yosys, KLayout, Verilator, and the sign-off command
`signoff`, which judges every level. The ASAP7 platform is read where it is
installed (`$FLOW_HOME/platforms/asap7`).

## Building and testing

    make place-tre_lane        # synthesis, floorplan, scan and global placement of one level
    make final-tre_lane        # clock tree, routing, fill and GDS of one level
    make views-tre_lane        # a partition's LEF, Liberty (SS, TT, FF), SPEF, netlist and SDC
    make final-tre views-tre   # the top, on the partitions' views and GDS, and its own views
    make final-tre_cellmgr_eco views-tre_cellmgr_eco   # the manager's ECO on its routed base
    make final-tre_eco views-tre_eco                   # the top with the ECO manager
    make checks-routed CHECK_STAGE=final   # the own checks on the routed design
    make checks-eco            # ECO size, scan shift, X check and equivalence of the ECO manager
    make hold-cells            # hold cells of each routed level by endpoint class
    make signoff RECORD=1      # both revisions rebuilt to GDS and views, signed off, recorded, and the own checks
    make signoff RELEASE=1     # the same under the release bars, compared with that record
    make model                 # both model checks (installs rumur where missing)
    make trace-check           # the cycle trace against the frozen RTL's
    make handoff-check         # each level's port slacks from the hand-off views alone, against sign-off's
    make mutant-proofs         # equivalence of each surviving walker mutant with the lane
    make test-mutant-proofs    # the same proof on a killed mutant, which must differ

The test command, which CI runs on every change (about 20 minutes on 15
cores):

    make -j3 ci SIGNOFF_CORES=4

It runs the sign-off's lock, design, bench, coverage and mutants groups at
every level, synthesis and placement of the lane with its floorplan and scan
check, the equivalence of the placed lane netlist with the RTL, the scan
shift, reset X, SLVT and utilization checks with their own failure tests, the
cycle trace against the frozen RTL's, and the early sign-off of every level.
