Design review
=============

The plan was reviewed against the requirements before design work started. The
review worked concrete cases through the plan and recomputed its budgets, and
reported only faults that it could show with a failing case. Each finding is
listed below with its severity, the fix now in the plan or the reason for none,
and the test or run that covers it. Testbench runs are named by their ``test=``
argument. The status of a testbench run is that of the last sign-off testbench
run on the full RTL (commit 1751bfd), in which all twelve runs passed. The
floorplan and scan results are those of the placement at commit 72c5bb7. A run that has
produced no result so far is marked not yet run. When you rename a run, rename
it here too. Later changes to the architecture are reviewed the same way and
added to this table. Findings 13 to 15 come from a second reading of the plan
against the requirements, which worked its cases on paper. Each was then
tried on the design by the test named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - The timeout scan ran outside the slot lock. A slot holds an entry behind
       a gap and its timer has expired. The gap filler reads the slot's context
       in one cycle and the scan in the next, and both release the held entry,
       which is pushed twice on the free list while its cell is returned twice.
       A flush during a walk also frees entries that the walker still follows.
     - high
     - One lock table, which the intake, the walk contexts and trimmer, the
       release unit and the timeout scan all check and set. The scan skips a
       held slot and returns to it on its next pass.
     - Pipeline model (Protocol models document, section Pipeline model), and
       ``test=timeout_race`` with a timeout landing on a gap fill and on a walk
     - Model and ``timeout_race`` pass. The scan's pace is bounded only while
       the lane is otherwise idle (Interface document, section Slots), so a
       scan held back by heavy list traffic is not covered.
   * - 2
     - An empty entry pool stopped the engine. A lost segment followed by 1,024
       appends takes every entry of a lane. The next descriptor waits for an
       entry while the in-order retransmission waits behind it, the lane's
       buffers fill, and the input stops until a timeout, or for good when the
       waiting walk holds the only slot that could free entries.
     - high
     - No operation waits for an entry while it holds a slot. The intake
       reserves entries before an operation starts, and a descriptor that
       cannot have them, or whose slot is at its entry limit, is released at
       once with reason ``NO_ENTRY`` or ``SLOT_LIMIT`` and counted.
     - ``test=entry_exhaustion``, which fills all 1,024 entries of one lane and
       then sends the in-order filler and traffic for the other lanes, and the
       slot message model
     - both pass
   * - 3
     - A core reset alone duplicated free cells. Initialization writes every
       cell back to the free list, including cells granted before the reset.
       When the buffer neighbor later returns one, it is held twice, and after
       eight such returns the FIFO overruns or the return port stalls.
     - high
     - The Integration document requires the upstream writer and the buffer
       neighbor to be reset with the core. The manager counts the pointers it
       holds and drops, and counts, a return that would take the count above
       8,192. A pointer counts as granted only once it leaves the engine's
       pins, which the top reports on the manager's input ``grant_taken``.
     - ``test=core_reset``, a core reset in mid-traffic that checks that stale
       returns are counted and that no pointer is granted twice
     - passes
   * - 4
     - The release and grant ports ran at half rate. With ``rel_out_ready``
       captured in a flop and a single output register, the register can
       reload only every second cycle, which gives 468.75 M descriptors a
       second against 595.2 M for minimum-size 400GbE.
     - high
     - Every valid/ready port stage is a two-entry skid buffer.
     - ``test=full_rate``, with the ready held high, which checks one
       descriptor a cycle at ``rel_out`` and two pointers a cycle at ``grant``
     - passes
   * - 5
     - A long walk blocked all four lanes. A walk along a 500-entry list holds
       its slot for about 1,000 cycles. The slot's next descriptor waits at the
       head of the lane's intake, the lane's places fill within 30 cycles, and
       the distributor then stops the input for every lane.
     - medium
     - A four-entry buffer at the intake takes descriptors whose slot is held
       and keeps their order within the slot, so that other slots go ahead. A
       configurable entry limit per slot bounds the walk.
     - ``test=long_walk``, a long walk on one slot while in-order traffic runs
       on other slots and lanes, with the throughput measured
     - passes, 4.0 cycles per in-order segment
   * - 6
     - An append could not rewrite the old tail. The SRAMs have no bit mask, so
       setting the old tail's next pointer rewrites its whole link word, whose
       sequence number, count and flags the context did not hold. The tail
       entry is corrupted, or the append must wait for a read.
     - medium
     - The context keeps the tail entry's count and link flags, and the tail's
       sequence number is the tail-end sequence minus that count.
     - ``test=overlap``, with appends after a split (``keep_cell`` on the old
       tail)
     - passes
   * - 7
     - A flush could not name its slot. A lane knows only ``slot[9:2]`` and the
       four lanes are one hardened block, so a timeout flush from lane 2 cannot
       set ``slot[1:0]``.
     - medium
     - The release merger fills ``slot[1:0]`` with the number of the releasing
       lane.
     - ``test=timeout_all_lanes``, timeout flushes on slots of every lane,
       checked against the reference model
     - passes
   * - 8
     - A time-base reset alone added coarse steps. Resetting the capture
       register clears Gray bits 16 and 17 with up to a core cycle of skew, so
       binary bit 16 can change two to four times across the reset, and slots
       near expiry time out early.
     - medium
     - The ``tb_clk`` domain's reset state is synchronized into ``core_clk``.
       ``time_now`` holds while it is set and for four cycles after, and the
       bit-16 reference is then reloaded without a step.
     - ``test=tb_reset``, a time-base reset alone in mid-traffic with a
       timeout of a few steps, in which no slot may be flushed
     - passes
   * - 9
     - Scan chains could not be balanced across clocks at the top. The
       ``tb_clk`` chain has about 50 flops against at least 1,500 core flops,
       so balancing every chain of the level to 10% would take about 30 core
       chains.
     - medium
     - Chains are balanced within each clock domain of a level, and the
       ``tb_clk`` chain is exempt.
     - The floorplan and scan check (``make check-floorplan-LEVEL``, in CI),
       and the scan shift simulation through every chain
       (``make scan-shift-LEVEL``)
     - Both pass on all three levels. The top has 8 core chains of 537 to
       538 flops and one ``tb_clk`` chain of 51.
   * - 10
     - The IR drop split left the top short. The SRAM power alone (18.2 mW a
       lane, 0.77 W/mm2 over the die) takes most of a 1.4% top share once the
       supply is modeled at bump points, while a partition fed on every M6
       strap drops about 0.2%.
     - medium
     - The split is 0.4% in a partition and 1.6% at the top. The top's supply
       is modeled as bump pads of 16 um footprint on the M9 straps at a 50 um
       pitch for each rail, which the Integration document states as an
       assumption.
     - The IR runs of every level with those sources
     - Lane 0.205%, manager 0.186%, top 1.19% with the partitions at their
       own power, 1.39% in all (sign-off's ir check at each level). The top
       needed wider M7 straps, which break the deck's M7 width rule and
       stand in the pending list.
   * - 11
     - The locked cell counts (44,000 for a lane, 40,000 for the manager) were
       read as a relaxed target at twice the estimates.
     - not changed
     - The counts are ceilings. The requirements give cell counts as
       estimates, and synthesis settings alone move a count by half. The size
       is held by ``WALK_CONTEXTS``, set at first synthesis to come nearest the
       estimate, by the starting utilization of each partition, and by the
       outline that joins the limits at RTL freeze.
     - The cell counts at first synthesis (Plan document, section Cell counts at
       first synthesis)
     - First synthesis ran. ``WALK_CONTEXTS`` 3 is chosen, at 16,215 cells in
       trial synthesis.
   * - 12
     - The manager's size was miscomputed. 20,000 cells at 0.14 um2 are
       2,800 um2, not 2,600, which gives 53% in a 126 um square.
     - low
     - The manager's outline was set again from the first synthesis, to a
       core of 112.32 um square at 52.1%.
     - The utilization check of the floorplan (``make
       check-floorplan-LEVEL``)
     - passes
   * - 13
     - Late data after a timeout flush was dropped. A slot expects 1000 and
       holds 1500 to 1999 when its timer expires. The flush releases the entry
       and moves ``expected`` to 2000. The delayed segment 1000 to 1499 then
       lies wholly before ``expected``, is dropped as a duplicate and its cell
       returned, so those bytes never reach the consumer.
     - high
     - A timeout flush marks the slot until a close or open. In a marked slot
       a segment's bytes before ``expected`` leave first as one part with
       reason ``LATE`` instead of being dropped, and the rest of the segment
       is cut into parts as before (Interface document, section Slots).
     - ``test=timeout_race``, with the late segment, a segment that straddles
       ``expected``, a late segment into a held list and the mark cleared by a
       close, and the slot message model with the mark and the part
     - passes. The run failed with 89 misses on the RTL before the change.
   * - 14
     - The intake could not reserve the entries of a split. A slot expects 0
       and holds 100-109, 120-129, 140-149 and 200-209. Segment 90-159 needs
       four entries, which the intake cannot count from the context, and a
       trimmer that runs short while it holds the slot must wait or pass the
       whole segment through, which releases bytes twice.
     - high
     - No change. The lane reserves two entries and takes one more for each
       further part as it reaches it. When none is free, that part and every
       later part are released at once with ``NO_ENTRY`` and their own
       ``seq``, ``count`` and ``offset``, and ``keep_cell`` stays clear only on
       the highest held part, so no byte goes out twice and the cell is
       returned once.
     - ``test=entry_exhaustion``, with exactly two entries free when 90-159
       arrives, a byte count that fails any byte released twice, exact
       ``FREE_COUNT`` reads, and the later fill that must stop at 130
     - passes
   * - 15
     - The hold after a time-base reset was thought to end before the new
       count arrives. If the reset flag cleared one ``tb_clk`` cycle ahead of
       the capture register's first live count, a count with bit 16 set would
       step ``time_now`` once the four-cycle hold had ended.
     - medium
     - No change. The reset state flop clears at the same ``tb_clk`` edge at
       which the capture register first loads ``tb_gray``, and both cross
       through equal synchronizers and an equal register stage, so the flag
       never clears ahead of the count. The hold covers the synchronizers'
       spread of one cycle.
     - ``test=tb_reset``, with three time-base resets over entries one step
       short of a ``TIMEOUT`` of 1: the count held with bit 16 set, and bit 16
       falling and rising inside the reset
     - passes. With the hold cut to the flag alone, the run failed with 522
       misses.
   * - 16
     - The limits freeze the outline, and the sign-off configurations
       repeated the locked die-area goals, so a change of either could part
       them.
     - low
     - The locked limits are copied unchanged and carry the goals alone.
     - sign-off ``lock`` and ``goals`` at every level
     - passes
   * - 17
     - The top's M7 straps were 1.088 um wide, over the deck's largest M7
       width of 0.64 um (rule M7.W.2, 210 markers).
     - high
     - M7 straps of 0.544 um, a pair every 2.7 um: the same metal, within
       M7.W.2 and M7.W.3, with twice the crossings of M6 and M8 (Plan
       document, section Power).
     - sign-off ``drc`` and ``ir`` at the top
     - see the README's table
   * - 18
     - Hold cells were 18% of a lane's cells: the dont-use pattern barred the
       kit's delay cells, scan chains crossed clock leaves at 1,655 inputs, and
       hold was repaired on global routes that read it 40 ps pessimistic at
       the top.
     - medium
     - Hold repair alone uses HB1xp67 to HB4xp67, chains are reordered by
       clock leaf after the tree, and hold is repaired on the extracted wires.
       The SRAM clock stays on its leaf, since the link banks' write data has
       35 ps of setup (Plan document, section Repair and hold cells).
     - ``make hold-cells``, run record Hold cells and the top's clock plan
     - 21,978 hold cells to 9,623; placed cells 127,902 to 114,730
   * - 19
     - The top's registers sat 497 ps down the tree at SS, because the
       builder balanced them to each partition's latest register, and 5% OCV
       on that latency set the hold delay at every boundary.
     - medium
     - The builder clocks the top's registers alone, each partition gets a
       repeater trunk from under the clock port, and the later side is
       delayed midway between SS and FF (Plan document, section Top clock
       tree).
     - the tree stage's balance report, run record Hold cells and the top's
       clock plan
     - 390 ps at SS, offsets within 18 ps; top hold cells 4,568 to 2,275
   * - 20
     - The top needed hold passes after its repair stage, one a sign-off mode
       and corner, because the flow mode takes the reset ports off hold.
     - medium
     - The tree, global-route and routed repair stages open four scenes (func
       and shift at SS and FF) and repair in all; the extra passes are gone.
     - the flow's stage logs, sign-off ``slack`` at every level
     - see the README's table
   * - 21
     - Flat timing reported two unconstrained endpoints and passed: the reset
       ports had a bound on their wires but no arrival, so the bound timed
       nothing.
     - low
     - Each reset port has an input delay of 0 in func mode, and the flat
       timing script fails on any unconstrained endpoint.
     - ``make test-flat-timing`` (case ``unconstrained``), run record
       Unconstrained endpoints in flat timing
     - passes; the case fails as it must
   * - 22
     - The timeout scan's pace was bounded only on an idle lane. With an
       in-order segment every four cycles on every lane, a started flush
       waits for the lane's release output, which serves the intake first:
       over an 8,000-cycle load, slots were flushed 8,102 to 8,145 cycles
       after their timers expired.
     - high
     - Fixed by a functional change of the lane, read against the
       specification before it was committed: a visit that has waited a
       cycle goes ahead of the release and walk writes at the context port,
       a scan flush that lost a start goes first at the next, and the intake
       stands back once at the release output after winning it from a
       waiting flush or walk. The Interface document (Slots) bounds a flush
       at the rated load, and the cycle trace was recorded again. The
       context-port and start shares are not shown necessary by any
       testbench run.
     - ``test=timeout_all_lanes`` (flush bound under load), run record
       Timeout flushes under the rated load
     - passes with 6,602 cycles of margin; fails on the previous RTL
   * - 23
     - Four of the top's mutants survived: the merger's order against a
       configuration reply, the neighbor's returns at 8,191 held pointers,
       the wrap of ``time_now``, and the SRAM enable in test mode.
     - medium
     - A reply now waits behind at most ten releases (Interface document,
       section Order), and each mutant has a check in an existing run.
     - ``test=config``, ``test=core_reset``, ``test=timeout_all_lanes``
     - 30 of 30 and 18 of 20 caught
   * - 24
     - The plan's cell counts were the specification's estimates, a quarter
       of them above the manager's 5,470.
     - low
     - The plan gives the synthesized counts by unit, and shows each of the
       manager's functions with its flops and cells (Plan document, section
       Sizing).
     - synthesis of each level
     - the counts as given
   * - 25
     - The engine was not signed off at every level from one run.
     - high
     - ``make signoff`` builds and signs off both revisions at every level
       and runs the own checks on both.
     - ``make signoff``
     - see the README's table
   * - 26
     - Release 1.0's ``make signoff RELEASE=1`` from a fresh clone with an
       empty build folder failed at the ECO manager: its configuration reads
       the patched manager's synthesis netlist, which only the own checks
       after the sign-off loop built. The release run at ``7101606`` had read
       a netlist left from an earlier build.
     - high
     - ``make signoff`` builds every file under ``build/`` that a level's
       configuration, its includes and its design file name before that
       level's run (commit ``1d14360``).
     - ``make signoff RELEASE=1`` in a fresh clone with a new, empty build
       folder (run record Sign-off from a clean checkout)
     - SIGNOFF PASS (release) at all five levels, own checks passed
   * - 27
     - The top's clock skew at sign-off was 91.2 ps and its port-register skew
       46.3 ps: lane 0's distributor gate hung on a channel buffer with one
       sink far north and one far south, and the router led that wire about
       250 um round lane 0, so its 128 registers came 60 ps late.
     - medium
     - After the tree, such nets are split and out-of-line sinks moved, early
       subtrees are delayed, and on the routed wires the latest leaves are
       sized up and the earliest raised (run record Clock gates and hold cells
       of the top).
     - ``signoff run signoff/tre.toml --only timing`` on commit ``051784e``'s
       build
     - open: skew 42.8 ps, latency 410.3 ps, against 40 ps and 404 ps
   * - 28
     - The lane's clock skew was 44.3 ps against the builder's 30 ps bound,
       with both ends behind walker clock gates that the builder does not
       balance, 21 of 38 gates SLVT.
     - medium
     - The gates move to their registers before the build, stay in LVT but one
       (Plan document, section Clock trees, gives its reason), and a step
       after the build balances their branches.
     - ``signoff run signoff/tre_lane.toml --only timing`` on commit
       ``051784e``'s build
     - 25.8 ps, port skew 8.9 ps
   * - 29
     - The engine's hold cells rose from 9,623 to 12,286 with the rebuilt
       layouts, for causes not found.
     - medium
     - The lane's SRAMs are clocked a level ahead, its scan order keeps the
       leaves of one branch together, and the top's hold repair pads only ends
       that miss its margin.
     - ``make hold-cells`` on commit ``051784e``'s build
     - 4,622 over the engine (lane 979, manager 233, top 473)
   * - 30
     - Sign-off's power figure is mostly SRAM: 42.2 of the lane's 44.4 mW,
       since the check adds the specification's per-macro estimates to the
       SRAM Liberty's power.
     - low
     - The README and the run record Logic power and clock-gating gaps give
       the logic's groups apart, and the lane's synthesis infers clock gates
       from register enables.
     - ``signoff run --only power`` of each level
     - open: the engine's logic 17.51 mW against 17.43 mW before the inferred
       gates, which take 0.14 mW from each lane
   * - 31
     - The hand-off SDC sourced the sign-off command's SDC library, the
       Liberty views had no shift-mode arcs, and the reset bounds were lost in
       the views.
     - medium
     - Each level's views hold plain-number SDC for both modes and three
       corners, shift-mode Liberty at SS and FF, and the reset bound in the
       plain SDC (Integration document, Port timing).
     - ``make handoff-check``, ``make test-handoff-check`` (run record Hand-
       off views)
     - lane and manager of release 1.0.1 within 0.001 ps; a budget moved by 5
       ps fails
   * - 32
     - The flow was said to read two versions of the SIMPLE RVT Liberty at FF,
       with the later one's delays winning.
     - low
     - Not a fault: in the installed kit the 211120 file is a link to 250407,
       so one library was read twice. The flow now reads each file once.
     - reading the kit's files
     - no delay changed
   * - 33
     - The ECO's frozen exceptions named two repair buffers of the base
       manager, which a rebuilt base would rename.
     - medium
     - The ECO stage writes the cells that it removed as the exceptions, and
       the configuration includes that file.
     - ``signoff run signoff/tre_cellmgr.toml -D rev=eco --only
       frozen,equiv,size`` (run record Frozen exceptions of the manager ECO
       from the ECO stage)
     - passes with 35 names; a list short of one or with one too many fails
   * - 34
     - Two walker mutants of the top's draw survive, argued equivalent from
       the RTL but not proved.
     - low
     - Each is a patch that ``make mutant-proofs`` tries to prove equivalent
       at the lane's ports, and ``make test-mutant-proofs`` runs the same job
       on a killed mutant.
     - ``make mutant-proofs``, ``make test-mutant-proofs`` (run record
       Equivalence proofs of the walker's surviving mutants)
     - open: both proofs gave no answer in about 2,340 s; the killed mutant
       differs
   * - 35
     - On the top built with the new clock flow, the setup repair after the
       tree removed desc_in_valid's port buffer, and the port fed two gates
       directly.
     - medium
     - The clock tree stage holds each port net that reaches one buffer before
       its repairs.
     - ``signoff run signoff/tre.toml --only timing`` (electrical) on commit
       ``051784e``'s build
     - electrical passes
