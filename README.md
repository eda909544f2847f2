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

The picture shows the routed top of commit `1751bfd`: the four lanes and the
manager as hardened blocks, the top's own cells in the north strip and north
of the manager, and the channels. Two revisions are built: the base, and the
ECO revision of the next stepping, whose cell manager grants returns to the
fullest lane queue (Interface document, section Cell manager).

## Status

Both revisions are signed off at every level and pass the release bars from
a clean checkout, so this is release 1.0.1. One `make signoff RECORD=1` at
commit `1751bfd` gave SIGNOFF PASS at `tre_lane`, `tre_cellmgr` and `tre` of
the base revision and at `tre_cellmgr` and `tre` of the ECO revision, and
wrote `runs/signoff.csv`. Release 1.0 then ran `make signoff RELEASE=1` at
commit `7101606`, but in a build folder that still held an earlier build.
From a fresh clone with an empty build folder, that target failed at the ECO
manager, whose configuration reads a synthesis netlist that only the own
checks after the sign-off loop built (run record Sign-off from a clean
checkout). Commit `1d14360` makes `make signoff` build every file that a
level's configuration names before that level's run. Release 1.0.1 is the
first release that builds and signs off from a clean checkout: one
`make -j10 signoff RELEASE=1` at `1d14360`, in a fresh clone with a new,
empty build folder beside the locked limits and testbench, laid out every
level, gave SIGNOFF PASS under `signoff run --release` at all five levels
with every figure equal to the recorded one, and passed the own checks on
both revisions (`make checks-routed CHECK_STAGE=final` and
`make checks-eco`). Its figures are those of release 1.0. The RTL changed
once after its freeze, to bound the timeout flush under load (commit
`dc8cc08`, Design review document, finding 22), and every level was rebuilt
from it.

The commits after `1d14360` carry work towards release 1.1 that changes the
layouts, so main after `1d14360` is not signed off, and the table below gives
release 1.0.1. The section Towards release 1.1 gives what has been measured
on main so far.

| Target (specification) | Limit | Base | ECO revision | Source |
| --- | --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, 5% OCV, 32 ps setup uncertainty | 1.0667 ns | setup slack: lane +66.8 ps, manager +134.4 ps, top +97.6 ps (top timed by the partitions' views); flat across the levels +70.3 ps | manager +72.7 ps, top +97.6 ps; flat +42.3 ps | sign-off `slack`; `make flat-timing`, `make flat-timing-eco` |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | lane +13.8 ps, manager +16.0 ps, top +12.0 ps (FF); flat +10.7 ps | manager +15.3 ps, top +12.0 ps; flat +10.7 ps | sign-off `slack`; `make flat-timing`, `make flat-timing-eco` |
| Port budgets (descriptor 530, release 480, grant 430, return 400 ps) | as stated | met in both modes at SS, TT and FF | met | sign-off `slack` at the top |
| In-order release latency | 11 cycles | 8 cycles, or up to 10 when the timeout scan is visiting the slot | as base | testbench run `full_rate` |
| In-order throughput per lane | 4 cycles per segment | 4.000 | 4.000 | testbench run `workload` |
| Timeout flush at the rated load | Interface document, Slots | within the bound by 6,602 cycles | as base | testbench run `timeout_all_lanes` |
| SLVT share of cells, each level | 32% | lane 1.8%, manager 1.2%, top 3.4% | manager as base plus 38 LVT cells | `make slvt-share CHECK_STAGE=final` |
| Starting utilization, lane / manager | 54% / 52% | 55.0% / 52.1% | as base | `make utilization-LEVEL` |
| Channels between partitions | 12 um | 11.02 um | as base | `make channels` |
| Static IR drop, per rail | 0.4% a partition, 1.6% at the top | lane 0.185%, manager 0.185%, top 1.01% VDD (bump pads on M9) | manager 0.185%, top 1.01% VDD | sign-off `ir` |
| Coverage, lines and branches | 90% | top 99.7% / 99.6%, lane 99.8% / 99.7%, manager 100% / 100% | manager 100% / 100% on the patched RTL, top 99.7% / 99.6% | sign-off `coverage` at `4d206a2` |
| Mutants caught, all modules / control | 85% / 70% | top 100% / 90%, lane 100% / 95%, manager 96.7% / 95% | manager 96.7% / 95%, top 100% / 90%, drawn on the patched RTL | sign-off `mutants` at `4d206a2` |
| ECO size, instances added or moved | 2% of the manager's | none | 38 of 6,605 (0.58%) | `make eco-size` |
| Sign-off | SIGNOFF PASS at every level, and under the release bars | lane PASS, manager PASS, top PASS, each also under `--release` | manager PASS (frozen check included), top PASS, each also under `--release` | `make signoff RECORD=1` at `1751bfd`, `make signoff RELEASE=1` from a clean checkout at `1d14360` |

The layout figures come from the clean-checkout release run at `1d14360` and
its own checks, and equal those of the recording run. Mutant and coverage
figures come from the function checks at `4d206a2`, and the clean-checkout
run drew the same figures. Sign-off's power figure is mostly SRAM: the power
check adds the specification's per-macro estimates to the SRAM Liberty's own
power, so the lane's 44.4 mW holds 42.2 mW of macros, and its logic takes
0.86 mW of clock, 0.83 mW of sequential and 0.52 mW of combinational power.
Leakage, 1.17 mW, is counted within these groups. The top's 212.2 mW
includes its partitions.

Cell counts at synthesis and placed: lane 16,671 and 21,702 (with 2,427 hold
cells), manager 5,470 and 6,601 (176), top's own logic 12,985 and 23,871
(2,402), so 117,280 placed over the engine against the specification's about
118,000. The Plan document, section Sizing, explains the counts by unit, and
section Repair and hold cells the hold cells by class. SRAM timing rests on
the kit's typical-only SRAM views, derated by 10%, and SRAM power for IR on
the specification's per-macro estimates, so those figures are estimates.

The run table in `runs/runs.rst` gives WNS, TNS, hold, overflow, DRC and area
for each run that decided something, `runs/signoff.rst` the whole sign-off
runs with short excerpts, and `runs/` a record of each run, the layout
pictures of every level and `runs/signoff.csv`.

### Towards release 1.1

Main after release 1.0.1 balances the lane's gated clock branches and clocks
its SRAMs a level ahead of its registers (run record Lane clock gates, SRAM
clocks and hold cells), splits and balances the top's clock tree and pads
only the top's ends that miss the hold margin (run record Clock gates and
hold cells of the top), holds every port net to its buffer through the
repairs, writes hand-off views that a plain timer reads alone (run record
Hand-off views), derives the ECO's frozen exceptions from the ECO stage (run
record Frozen exceptions of the manager ECO from the ECO stage), and lets
synthesis infer clock gates in the lane (run record Logic power and
clock-gating gaps). All five levels of commit `051784e`, the last before the
inferred gates, were laid out with `make layout-all` and measured with
`signoff run --only timing` and `--only power` on each level,
`make hold-cells` and `make flat-timing`. No whole sign-off, DRC, LVS, IR
or function check ran on that build, and the inferred gates were measured on
a lane build of their own only.

| Figure | Release 1.0.1 | Commit `051784e` | Target |
| --- | --- | --- | --- |
| Lane clock skew / port skew / latency (SS) | 44.3 / 20.0 / 226.8 ps | 25.8 / 8.9 / 242.1 ps | skew 30 ps |
| Manager clock skew / port skew / latency | 13.6 / 8.6 / 169.4 ps | 15.1 / 10.4 / 170.3 ps | |
| Top clock skew / port skew / latency | 91.2 / 46.3 / 404.5 ps | 42.8 / 15.3 / 410.3 ps | 40 / 21 / 404 ps |
| Setup, lane / manager / top | +66.8 / +134.4 / +97.6 ps | +71.8 / +139.8 / +105.0 ps | +30 ps |
| Hold, lane / manager / top | +13.8 / +16.0 / +12.0 ps | +15.8 / +17.0 / +6.6 ps | 0 ps |
| ECO manager / ECO top, setup and hold | +72.7 / +15.3, +97.6 / +12.0 ps | +60.5 / +17.0, +105.0 / +6.6 ps | |
| Flat timing, base and ECO, setup / hold | +70.3 / +10.7, +42.3 / +10.7 ps | +65.7 / +10.2, +40.2 / +10.2 ps | +30 / 0 ps |
| Hold cells, lane / manager / top / engine | 2,427 / 176 / 2,402 / 12,286 | 979 / 233 / 473 / 4,622 | below 9,623 |
| Placed cells, lane / manager / top / engine | 21,702 / 6,601 / 23,871 / 117,280 | 20,222 / 6,679 / 22,069 / 109,636 | about 118,000 (estimate) |
| Logic power (clock + sequential + combinational), lane / manager / top / engine | 2.215 / 1.479 / 7.094 / 17.43 mW | 2.178 / 1.489 / 7.309 / 17.51 mW | below release 1.0 |

On commit `051784e` the top's clock skew misses its target of 40 ps, since
the lane's latency rose by 15 ps and the top's tree was balanced on release
1.0's partitions, where it reached 37.0 ps, and the top's latency is 410.3 ps
against 404 ps. The top's clock power rose from 1.797 to 2.109 mW with the
buffers of its new clock steps, so the engine's logic power is 0.08 mW above
release 1.0's. The lane's inferred clock gates, measured on a lane build of
commit `9310fe5`'s flow with and without them, take its logic power from
2.178 to 2.038 mW (0.56 mW over four lanes) and its setup from +71.8 to
+45.2 ps. Release 1.1 needs the top balanced again on the new lanes, a
recording and a release run of both revisions, and the README's table
renewed. Its open targets and the undecided mutant proofs stand in
`signoff/pending` with their figures, and must be cleared before the
release run.

## Open items

- Release 1.0.1's lane clock skew is 44.3 ps, against 26.6 ps on the layout
  before the timeout change. Its earliest and latest registers are behind
  two walker clock gates whose branches the tree builder does not balance,
  and both gates are SLVT cells (run record Clock arrivals of the lane and
  the top). Sign-off sets no bound on it. Main's flow balances the gated
  branches, to 25.8 ps (section Towards release 1.1), and its lane latency
  rose from 226.8 to 242.1 ps, for a cause not yet measured.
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
- Release 1.0.1's top clock skew at sign-off is 91.2 ps and its
  port-register skew 46.3 ps (28.1 ps in `func` at SS), both within the
  sign-off command's bounds. The 128 latest registers are lane 0's
  descriptor buffer, whose clock gate hangs on a channel buffer whose wire
  the router led round lane 0 (run record Clock gates and hold cells of the
  top). Main's flow splits such nets and balances the routed leaves, to
  37.0 ps on release 1.0's partitions and 42.8 ps on main's own lanes, whose
  latency rose, against the target of 40 ps, and the top's latency is then
  410.3 ps against 404 ps.
- Release 1.0.1 has 12,286 hold cells over the engine, against 9,623 on
  the layouts before the timeout change. In the lane they came from SRAM
  clocks 15 to 30 ps behind their registers and from the 5% derate on scan
  steps between branches of the tree, and at the top from lane 0's late
  clock gate and from hold repair padding ends that met the margin. Main's
  flow removes these causes (4,622 on commit `051784e`: lane 979, manager 233, top 473), and the top's hold slack at
  sign-off is then +6.6 ps against the flow's own +10 ps margin.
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
