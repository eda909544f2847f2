# TCP segment reassembly engine

`tre` restores sequence order for the TCP flows of one 400GbE port of an
inspection processor. It works on descriptors of 512-byte payload cells: a
descriptor that arrives in order is released at once, and one that arrives
early waits in a sorted list for its slot until the gap is filled or the slot
times out. The engine also keeps the free list of the packet buffer's 8,192
cells. It is built in ASAP7 at 937.5 MHz in three levels: the top `tre`, four
hardened reassembly lanes `tre_lane` and one hardened cell manager
`tre_cellmgr`, with 40 SRAMs.

![Top level after global placement](runs/tre_placed_small.png)

The picture shows the top after global placement (four lanes and the manager
as placed blocks, the top's own cells north of the manager), from the run
named in the table below.

## Status

The RTL, testbench, models, constraints and the flow through global placement
are in place for every level. Nothing has been routed, so nothing is signed
off: `signoff run` has not been run in full on any level. The figures below
come from placement (ideal clocks, placement parasitics) and from the
testbench, at commit `72c5bb7`.

| Target (specification) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, 5% OCV, 32 ps setup uncertainty | 1.0667 ns | placed WNS: lane +20.6 ps, manager +18.2 ps, top +82.3 ps (estimates: ideal clocks, placement parasitics) | `make place-LEVEL`, runs "Lane closure in its final outline", "Grant count at the pins", "Top with the final partitions" |
| In-order release latency | 11 cycles | 8 cycles | testbench run `full_rate` |
| In-order throughput per lane | 4 cycles per segment | 4.000 | testbench run `workload` |
| SLVT share of cells, each level | 32% | lane 2.1%, manager 2.1%, top 0.1% (synthesis) | `build/LEVEL/synth/counts.txt` |
| Starting utilization, lane / manager | 54% / 52% | 54.7% / 52.1% | `make check-floorplan-LEVEL` |
| Channels between partitions | 12 um | 11.02 um | `make check-floorplan-tre` |
| Static IR drop | 2% (0.4% partition, 1.6% top) | not run | no routed layout yet |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | not judged | clocks are ideal until the clock tree is built |
| Sign-off | SIGNOFF PASS at every level | not run in full | no routed layout yet |

Cell counts at synthesis: lane 16,331 (4,421 flops) at `WALK_CONTEXTS` = 3,
manager 5,470 (1,304 flops), top's own logic 12,985 (4,463 flops).

The run table in `runs/runs.rst` gives WNS, TNS, hold, overflow, DRC and area
for each run that decided something, and `runs/` keeps a record of each.

## Open items

- The clock tree, routing, GDS, hand-off views and the full sign-off of every
  level are not built yet. The ECO revision of the manager is not started.
- Every miss of the project's own checks and of the sign-off command stands
  in `signoff/pending` with its figure and reason.
- The mutation bar of the draw over all modules is not met at the top (23 of
  30 caught, at least 26); it stands in `signoff/pending` until better tests
  are written. The lane and the manager meet both bars.
- The cell counts come out below the specification's estimates for the lane
  and the manager (16,331 and 5,470 against 22,000 and 20,000) and above it
  for the top's own logic (12,985 against 10,000). The counts are estimates,
  and no logic is added or removed to reach them.
- The timeout scan has no guaranteed context cycle while heavy list traffic
  runs in its lane. The Interface document bounds its pace only on an
  otherwise idle lane, so a slot could wait longer than the timeout under
  that load.
- The RTL is not frozen.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | The self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the slot messages and of the lane's pipeline (`make model`, outside CI) |
| `constraints/` | SDC for the modes `func` and `shift` (and `flow` for placement) at each level |
| `flow/` | Floorplan, power grid, scan, placement and view scripts, one folder per level |
| `scripts/` | The floorplan and scan check, the scan shift simulation and the reset X check |
| `tests/` | Project tests: scan and X-check benches, and the cycle trace of port and link-bank activity |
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
    make place-tre             # the top, with the partitions' placed abstracts
    make model                 # both model checks (installs rumur where missing)
    make bench-tre             # the testbench groups of the sign-off for one level

The test command, which CI runs on every change (about 15 minutes on 15
cores):

    make -j3 ci SIGNOFF_CORES=4

It runs the sign-off's lock, design, bench and mutants groups at every level,
synthesis and placement of the lane with its floorplan and scan check, the
equivalence of the placed lane netlist with the RTL, the scan shift and reset
X checks with their own failure tests, and the early sign-off of every level.
