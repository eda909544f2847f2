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

The picture shows the routed top (four lanes and the manager as hardened
blocks, the top's own cells in the north strip, the space north of the manager
and the channels), from the routed top of commit `e72cbbf`.

## Status

Every level is routed to GDS with its hand-off views, and the RTL is frozen at
commit `4f02696`. In a whole `signoff run`, the lane and the manager give
SIGNOFF PASS. The top passes every check but drc, where the deck finds its M7
power straps (1.088 um) wider than the largest M7 width of 0.64 um, so the
engine is not signed off. That miss stands in `signoff/pending`, and
`runs/signoff.rst` has the runs and their excerpts. The own checks
(`make checks-routed CHECK_STAGE=final`) pass on the routed design.

| Target (specification) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, 5% OCV, 32 ps setup uncertainty | 1.0667 ns | setup slack: lane +37.7 ps, manager +98.6 ps, top +43.0 ps (top timed by the partitions' views); flat across the levels +31.3 ps | sign-off `slack`; `make flat-timing` |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | lane +13.2 ps, manager +16.2 ps, top +13.4 ps (FF); flat +13.3 ps | sign-off `slack`; `make flat-timing` |
| Port budgets (descriptor 530, release 480, grant 430, return 400 ps) | as stated | met in both modes at SS, TT and FF | sign-off `slack` at the top |
| In-order release latency | 11 cycles | 8 cycles | testbench run `full_rate` |
| In-order throughput per lane | 4 cycles per segment | 4.000 | testbench run `workload` |
| SLVT share of cells, each level | 32% | lane 0.9%, manager 0.3%, top 4.3% | `make slvt-share CHECK_STAGE=final` |
| Starting utilization, lane / manager | 54% / 52% | 54.9% / 52.1% | `make utilization-LEVEL` |
| Channels between partitions | 12 um | 11.02 um | `make channels` |
| Static IR drop | 0.4% a partition, 1.6% at the top | lane 0.205%, manager 0.186%, top 1.19% (bump pads on M9) | sign-off `ir` |
| Coverage, lines and branches | 90% | top 99.7% / 99.6%, lane 99.8% / 99.7%, manager 100% | sign-off `coverage` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 26 / 18, lane 26 / 16, manager 27 / 18 | sign-off `mutants` |
| Sign-off | SIGNOFF PASS at every level | lane PASS, manager PASS, top FAIL in drc only (rule M7.W.2, 210 markers) | `signoff run signoff/LEVEL.toml` |

Partition figures come from their whole sign-off runs of commit `ecee6c8`,
the top's from its whole run of commit `0a8fe2b` on the layout that
`make final-tre` built from commit `e72cbbf`'s flow, and the own checks from
the same layouts. SRAM timing rests on
the kit's typical-only SRAM views, derated by 10%, so paths through an SRAM
are estimates.

Cell counts: lane 16,438 at synthesis (`WALK_CONTEXTS` = 3) and 23,057 placed
after the tree, repair and 4,235 hold buffers; manager 5,470 and 6,830; top's
own logic 12,985 and 28,844 placed with the partitions' boundary hold
buffers.

The run table in `runs/runs.rst` gives WNS, TNS, hold, overflow, DRC and area
for each run that decided something, and `runs/` keeps a record of each, the
layout pictures of every level and excerpts of the sign-off reports.

## Open items

- The top's M7 power straps break the deck's largest M7 width (0.64 um). They
  were widened to 1.088 um to bring the top's static drop from 7.2% to 1.19%.
  The next grid keeps M7 within 0.64 um with more straps, and the drop and
  the deck must then be taken again.
- The ECO revision of the manager (the return arbiter by fill count) is not
  started.
- The top's tree balances its flops to each partition's latest register, so
  its latency is about 50 ps longer than needed, and 5% OCV on about 500 ps
  of tree costs the top about 4,600 hold buffers. A tree balanced to the
  partitions' mean latency has not been tried.
- The timeout scan has no guaranteed context cycle while heavy list traffic
  runs in its lane. The Interface document bounds its pace only on an
  otherwise idle lane, so a slot could wait longer than the timeout under
  that load.
- Four of the top's drawn mutants survive within the bar: the merger's
  round-robin order against a configuration reply (the Interface document
  leaves that order free), the manager's neighbor buffer at 8,191 held
  pointers, the wrap of `time_now` after 65,536 coarse steps, and the
  manager's SRAM enable in test mode.
- The cell counts come out below the specification's estimates for the lane
  and the manager and above it for the top's own logic. The counts are
  estimates, and no logic is added or removed to reach them.
- The SRAMs have no layout in the kit, so the decks take them as black boxes,
  and drc checks 36 windows of each die, as the sign-off command does.
- The top has no LEF or Liberty view of its own; its hand-off is the GDS,
  netlist, SPEF and constraints.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | The self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the slot messages and of the lane's pipeline (`make model`, outside CI) |
| `constraints/` | SDC for the modes `func` and `shift` (and `flow` for placement) at each level |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, fill, GDS and view scripts, one folder per level |
| `scripts/` | Own checks: floorplan and scan rules, utilization, channels, SLVT share, flat timing, scan shift and the reset X check |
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
    make final-tre_lane        # clock tree, routing, fill and GDS of one level
    make views-tre_lane        # a partition's LEF, Liberty (SS, TT, FF), SPEF, netlist and SDC
    make final-tre             # the top, on the partitions' views and GDS
    make checks-routed CHECK_STAGE=final   # the own checks on the routed design
    make signoff               # every level rebuilt to GDS, signed off, and the own checks
    make model                 # both model checks (installs rumur where missing)
    make trace-check           # the cycle trace against the frozen RTL's

The test command, which CI runs on every change (about 20 minutes on 15
cores):

    make -j3 ci SIGNOFF_CORES=4

It runs the sign-off's lock, design, bench, coverage and mutants groups at
every level, synthesis and placement of the lane with its floorplan and scan
check, the equivalence of the placed lane netlist with the RTL, the scan
shift, reset X, SLVT and utilization checks with their own failure tests, the
cycle trace against the frozen RTL's, and the early sign-off of every level.
