Whole sign-off of every level
=============================

The latest whole sign-off is that of commit ``4361873``, after the repairs of
the lane's classification and timeout scan and of the time-base hold, with
every level laid out again: SIGNOFF PASS at all five levels, and every own
check passed (run record Repairs of the lane's classification, timeout scan
and time-base hold).

The runs below are those of ``make signoff RECORD=1`` at commit ``1751bfd``
(every group of ``signoff run`` in the modes ``func`` and ``shift`` at SS, TT
and FF, with ``--record``, which wrote ``runs/signoff.csv``), each level alone
with 14 jobs, in a clean checkout beside the locked limits and the build
folder, the base revision's levels first and then the ECO revision's. The
layouts are those of the lane's RTL after the timeout change (commit
``dc8cc08``), the lane's finer grid and the partitions' new abstracts. The ECO
manager's frozen check compared its layout with the base's DEF and found no
change to the clock tree, the placement of the kept cells, the pins or the
outline, with the ECO's cells as its only exceptions. The own checks ran after
the sign-off on the same layouts (``make checks-routed CHECK_STAGE=final`` and
``make checks-eco``).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop (share)
     - Power
     - Clock latency, skew, port skew
     - Mutants (all, control)
     - Coverage (lines, branches)
   * - ``tre_lane``
     - SIGNOFF PASS
     - +66.8 ps
     - +13.8 ps
     - 0.185% (0.4%)
     - 44.4 mW
     - 227 ps, 44.3 ps, 20.0 ps
     - 93.3%, 80%
     - 99.8%, 99.7%
   * - ``tre_cellmgr``
     - SIGNOFF PASS
     - +134.4 ps
     - +16.0 ps
     - 0.185% (0.4%)
     - 27.3 mW
     - 169 ps, 13.6 ps, 8.6 ps
     - 96.7%, 95%
     - 100%, 100%
   * - ``tre``
     - SIGNOFF PASS
     - +97.6 ps
     - +12.0 ps
     - 1.01% (1.6%)
     - 212.2 mW (partitions included)
     - 404 ps, 91.2 ps, 46.3 ps
     - 100%, 90%
     - 99.7%, 99.6%
   * - ``tre_cellmgr`` (ECO)
     - SIGNOFF PASS, frozen included
     - +72.7 ps
     - +15.3 ps
     - 0.185% (0.4%)
     - 27.3 mW
     - 170 ps, 14.0 ps, 8.5 ps
     - 96.7%, 95%
     - 100%, 100%
   * - ``tre`` (ECO)
     - PASS
     - +97.6 ps
     - +12.0 ps
     - 1.01% VDD
     - 212.2 mW (partitions included)
     - 404 ps, 91.2 ps, 46.3 ps
     - 100% / 90%
     - 99.7% / 99.6%

Excerpts of the last lines of each run::

  SIGNOFF PASS tre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tre_cellmgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 1910 s
          note: the deck ran on 221 of the die's 1102 windows; --seed draws others
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS tre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tre_cellmgr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tre_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is timed by the partitions' Liberty views, so its slack leaves out
paths inside them; the project's flat timing across the levels read
setup +70.3 ps and hold +10.7 ps on the same layouts. Paths through an SRAM rest on the kit's
typical-only views, derated by 10%, and are estimates. ``antenna`` is not
applicable in ASAP7.

Release bars
------------

``make signoff RELEASE=1`` ran at commit ``7101606`` in a fresh clone beside
the locked limits, with ten jobs, but with a build folder that still held an
earlier build. The ECO manager's sign-off read the patched manager's
synthesis netlist from that earlier build, since no rule of the target built
it before the sign-off loop. A later run from a fresh clone with an empty
build folder failed there, and release 1.0.1 below is the first that builds
and signs off from a clean checkout. That commit changed only how the
lane's grid script calls the flow library, so the make target laid out every
level again from the committed scripts, and then ran ``signoff run --release``
at every level of both revisions and the own checks. Every figure equals the
recorded one, and the record check compared each with ``runs/signoff.csv``::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tre_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tre_cellmgr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 4186 s
          note: the deck ran on 221 of the die's 1102 windows; --seed draws others
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tre: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  frozen       5 of 5 items passed, 138 s
          note: placement: frozen.except allows 35 changes
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tre_cellmgr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 3191 s
          note: the deck ran on 221 of the die's 1102 windows; --seed draws others
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tre_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: every level of both revisions and every own check passed

The tops' ``drc`` took 4,186 s and 3,191 s against 1,910 s in the recording
run, on the same 221 windows, because other runs shared the machine. The own
checks that followed are in ``checks_routed.rst``.

Release 1.0.1 from a clean checkout
-----------------------------------

``make -j10 signoff RELEASE=1`` at commit ``1d14360`` ran in a fresh clone
(``git clone`` of the repository into a new folder beside the locked limits
and testbench) with ``build/`` a new, empty folder, not a link to an earlier
build. Every level was synthesized, laid out and signed off from the
committed files. Before each level's run, the target built the files that its
configuration names, so the ECO manager's synthesis netlist was made before
its sign-off started::

  signoff: tre_cellmgr, eco revision, in build/signoff/tre_cellmgr_eco
  stamp: build/tre_cellmgr_eco/synth/inputs.stamp changed
  synth: tre_cellmgr ECO revision into build/tre_cellmgr_eco/synth

The last lines of each level::

  SIGNOFF PASS tre_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tre_cellmgr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS tre: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  frozen       5 of 5 items passed, 85 s
  SIGNOFF PASS tre_cellmgr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tre_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  flat_timing              PASS     45 s  flat-timing: PASS (worst setup 70.3 ps, hold 10.7 ps) in 44 s
  checks: PASS in 134 s
  flat_timing_eco          PASS     40 s  flat-timing: PASS (worst setup 42.3 ps, hold 10.7 ps) in 38 s
  checks: PASS in 94 s
  signoff: every level of both revisions and every own check passed

Every figure equals the recorded one, as the release bars compare them. The
run record Sign-off from a clean checkout gives the failure that led to this
run. The whole run took 3 h 18 min. The tops' ``drc`` took 4,234 s and
3,998 s, and the partitions' 1,086 s (lane), 674 s (manager) and 617 s (ECO
manager), with other layout runs on the machine.

Testbench cases after the release
---------------------------------

Commit ``4d206a2`` added testbench cases for the mutants that had survived,
and changed nothing that the layouts read. The function checks (``design``,
``bench``, ``gatesim``, ``coverage`` and ``mutants``) ran again on it at every
level of both revisions, with ``--only`` and four jobs, on the layouts of the
release run. The release bars were not run again at that commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Function checks
     - Mutants (all, control)
     - Coverage (lines, branches)
     - Survivors
   * - ``tre_lane``
     - PASS
     - 100%, 95% (93.3%, 80% before)
     - 99.8%, 99.7%
     - ``late_reserve`` in the free list
   * - ``tre_cellmgr``
     - PASS
     - 96.7%, 95%
     - 100%, 100%
     - ``head_bank == tail_bank`` in ``write_go``, ``test_mode`` into a
       return-queue clock gate
   * - ``tre``
     - PASS
     - 100%, 90%
     - 99.7%, 99.6%
     - two in the walker, argued equivalent
   * - ``tre_cellmgr`` (ECO)
     - PASS
     - 96.7%, 95%
     - 100%, 100%
     - as the base manager
   * - ``tre`` (ECO)
     - PASS
     - 100%, 90%
     - 99.7%, 99.6%
     - as the base top

The recorded bench figures did not change. The testbench README (Mutants)
gives the case that catches each former survivor and the reason for each
that remains.

Excerpts::

  PASS  mutants      2 of 2 items passed, 911 s
          note: survivor 108 (control): rtl/tre_lane_freelist.sv:76: u_freelist.late_reserve stuck at 0 in '!late_reserve', in the logic of u_freelist.walk_token
  figures: bench_inorder_cycles_per_segment=4 bench_cycles=5438 bench_release_latency_cycles=8 bench_timeout_flush_margin_cycles=6602 bench_walk_inorder_cycles_per_segment=4
  SIGNOFF PARTIAL tre_lane (not signed off): 4 passed; not run: lock, gatesim, ...
  PASS  gatesim      24 of 24 items passed, 541 s
  SIGNOFF PARTIAL tre_lane (not signed off): 2 passed; not run: lock, bench, coverage, mutants, ...
  PASS  gatesim      24 of 24 items passed, 821 s
  PASS  mutants      2 of 2 items passed, 1318 s
  SIGNOFF PARTIAL tre (not signed off): 5 passed; not run: lock, size, ...
  PASS  gatesim      24 of 24 items passed, 277 s
  SIGNOFF PARTIAL tre_cellmgr (not signed off): 2 passed; not run: lock, bench, coverage, mutants, ...
  PASS  mutants      2 of 2 items passed, 628 s
  SIGNOFF PARTIAL tre_cellmgr_eco (not signed off): 5 passed; not run: lock, size, ...
  PASS  mutants      2 of 2 items passed, 1262 s
  SIGNOFF PARTIAL tre_eco (not signed off): 5 passed; not run: lock, size, ...

The lane's and the manager's ``gatesim`` ran apart from their other function
checks. SIGNOFF PARTIAL is the verdict of any run with ``--only``.

Failures on the way to these runs: the lane's first whole run on the new RTL
failed ``ir`` at 0.473% on VDD (run record Lane drop at a row's end), and the
top's first whole run on the rebuilt lane failed ``lvs`` on one short (run
record Top short at a lane's south edge). After each failure the make target
was stopped and started again at the commit with the fix.

Runs of commits 9584018 to b8fb662
----------------------------------

The runs below are those of ``make signoff RECORD=1`` (every group of
``signoff run`` in the modes ``func`` and ``shift`` at SS, TT and FF, with
``--record``, which wrote ``runs/signoff.csv``), each level alone with 14
jobs, in clean checkouts beside the locked limits and the build folder. The
partitions ran at commit ``9584018``. The top and the ECO revision ran at
commit ``46e1059``, which changed only the top's clock trunk script, so the
partitions' layouts and GDS are the same in both; the top's ``levels`` check
reads the partitions' runs on those GDS. The ECO manager ran at commit
``b8fb662`` (documents only since ``820182f``); its frozen check compared the
ECO layout with the base's DEF: 38 cells added, 36 removed, none moved or
resized, 169 nets routed anew.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop (share)
     - Power
     - Clock latency, skew, port skew
     - Mutants (all, control)
     - Coverage (lines, branches)
   * - ``tre_lane``
     - SIGNOFF PASS
     - +59.3 ps
     - +17.5 ps
     - 0.240% (0.4%)
     - 44.5 mW
     - 221 ps, 26.6 ps, 11.3 ps
     - 90%, 80%
     - 99.8%, 99.7%
   * - ``tre_cellmgr``
     - SIGNOFF PASS
     - +134.4 ps
     - +16.0 ps
     - 0.185% (0.4%)
     - 27.3 mW
     - 169 ps, 13.6 ps, 8.6 ps
     - 96.7%, 95%
     - 100%, 100%
   * - ``tre``
     - SIGNOFF PASS
     - +135.4 ps
     - +12.7 ps
     - 1.01% (1.6%)
     - 212.9 mW (partitions included)
     - 382 ps, 39.7 ps, 20.5 ps
     - 100%, 90%
     - 99.7%, 99.6%
   * - ``tre_cellmgr`` (ECO)
     - SIGNOFF PASS, frozen included
     - +72.7 ps
     - +15.3 ps
     - 0.185% (0.4%)
     - 27.3 mW
     - 170 ps, 14.0 ps, 8.5 ps
     - 96.7%, 95%
     - 100%, 100%
   * - ``tre`` (ECO)
     - not finished at this commit
     - 
     - 
     - 
     - 
     - 
     - 
     - 

Excerpts of the last lines of each run::

  SIGNOFF PASS tre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tre_cellmgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 2303 s
          note: the deck ran on 221 of the die's 1102 windows; --seed draws others
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS tre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tre_cellmgr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top is timed by the partitions' Liberty views, so its slack leaves out
paths inside them; the project's flat timing across the levels (``make
flat-timing``) read setup +48.0 ps and hold +12.7 ps on the same layouts.
Paths through an SRAM rest on the kit's typical-only views, derated by 10%,
and are estimates. ``antenna`` is not applicable in ASAP7.

Failures on the way to these runs: the lane's first two whole runs failed in
``electrical`` (Liberty's 320 ps slew limit, at 322 ps and then 392 ps on nets
that ``test_mode`` drives; run record Hold cells and the top's clock plan),
and the top's first run at ``9584018`` failed in ``parasitics`` (twelve clock
trunk nets named as their buffers read as partly extracted) and in ``slack``
by 1.6 ps at two lane outputs, whose clock came early for want of those
parasitics. The top's run at ``46e1059`` failed only on its stale pending
row for M7.W.2, which the next commit removed::

  fail pending/rule/M7.W.2: nothing fails under the pending row tre:drc:rule/M7.W.2: remove the row


Earlier whole runs
------------------

Every level was run through every group of ``signoff run``, in the modes
``func`` and ``shift`` at SS, TT and FF, with ``--record``, which wrote
``runs/signoff.csv``. The partitions ran first, each alone with four jobs, in
a clean checkout of commit ecee6c8 beside the build folder, because the top's
run reads theirs. The top ran in the repository's own tree at commit 0a8fe2b
with ten jobs. The layouts are those that ``make final-LEVEL`` and
``make views-LEVEL`` built from the frozen RTL (commit 4f02696). Between
ecee6c8 and 0a8fe2b only the testbench's stimulus, the top's configuration, one
check's make prerequisites and documents changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop
     - Power
     - Clock latency, skew
     - Mutants (all, control)
     - Coverage (lines, branches)
   * - ``tre_lane``
     - SIGNOFF PASS
     - +37.7 ps
     - +13.2 ps
     - 0.205% (0.4%)
     - 44.5 mW
     - 220 ps, 48 ps
     - 26/30, 16/20
     - 99.8%, 99.7%
   * - ``tre_cellmgr``
     - SIGNOFF PASS
     - +98.6 ps
     - +16.2 ps
     - 0.186% (0.4%)
     - 27.4 mW
     - 175 ps, 15 ps
     - 27/30, 18/20
     - 100%, 100%
   * - ``tre``
     - SIGNOFF FAIL in drc (OPEN with the pending row)
     - +43.0 ps
     - +13.4 ps
     - 1.19% (1.6%)
     - 213.6 mW (partitions included)
     - 486 ps, 72 ps (port registers 35 ps)
     - 26/30, 18/20
     - 99.7%, 99.6%

The top is timed by the partitions' Liberty views, so its slack leaves out
paths inside them. The project's flat timing across the levels (``make
flat-timing``) read setup +31.3 ps at SS and hold +13.3 ps at FF on the same
layouts. Paths through an SRAM rest on the kit's typical-only views, derated by
10%, and are estimates.

Failures on the way
-------------------

The first whole runs of the partitions (record "First whole sign-off of the
partitions") failed only the record check, which needs a first ``--record``
run, and at the lane one structure item, five descriptor bits that the lane
never reads, now allowed with their reason.

The first whole run of the top failed one crossing entry::

  FAIL  crossings    4 of 5 items passed, 700 s
          fail other/rst_n: rst_n, tb_rst_n: matches no crossing that an earlier entry has not taken
          note: mode shift only shifts scan chains, and was not searched

The configuration still carried an entry for the resets in shift mode, where
``test_mode`` bypasses the reset synchronizers. The sign-off command searches
crossings in the functional mode only, so that entry could match nothing. It
was removed (commit 0a8fe2b), a crossings run then passed, and the top was run
again in full. That first run was stopped in its drc group, after every other
group but drc and mutants had passed.

The second whole run of the top passed every check but drc, which found one
rule that stock blocks never break::

  fail rule/M7.W.2: 210 of 'Max. horizontal width of M7 : 640nm' at (358.72, 90.69) in tre, ...

The top's M7 straps had been widened from 0.544 um to 1.088 um (record "Top
routed on the partitions' views"), because with the partitions at their own
power the first grid dropped 7.2% against the top's 1.6%. The wider straps
brought the drop to 1.19% but break the deck's largest M7 width of 0.64 um. The
router's checker, which reads the technology LEF's rules, passed the straps,
so the miss showed only in the deck. The miss stands in the pending list. The next grid keeps
each M7 strap within 0.64 um and makes up the metal with more straps (for
example 0.64 um pairs every 2.7 um, which carry more metal than 1.088 um every
5.4 um), after which the drop and the deck must be taken again.

Excerpts
--------

In the partitions' excerpts the line of the lock check, which reads N/A in
that checkout (see below), is left out.

Lane, commit ecee6c8::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 60 s
  PASS  structure    7 of 7 items passed, 63 s
  PASS  design       14 of 14 items passed, 107 s
  PASS  lvs          7 of 7 items passed, 196 s
  PASS  placement    4 of 4 items passed, 330 s
  PASS  parasitics   3 of 3 items passed, 363 s
  PASS  electrical   13 of 13 items passed, 364 s
  PASS  slack        36 of 36 items passed, 364 s
  PASS  corners      11 of 11 items passed, 364 s
  PASS  grid         7 of 7 items passed, 383 s
  PASS  routing      6 of 6 items passed, 420 s
  PASS  equiv        6 of 6 items passed, 584 s
  PASS  crossings    2 of 2 items passed, 621 s
  PASS  rtl          6 of 6 items passed, 653 s
  PASS  exceptions   3 of 3 items passed, 867 s
  PASS  clocks       10 of 10 items passed, 867 s
  PASS  constrained  19 of 19 items passed, 867 s
  PASS  sdc          20 of 20 items passed, 868 s
  PASS  macros       15 of 15 items passed, 1052 s
  PASS  bench        15 of 15 items passed, 1126 s
  PASS  coverage     3 of 3 items passed, 1230 s
  PASS  power        3 of 3 items passed, 1354 s
  PASS  ir           2 of 2 items passed, 1461 s
  PASS  drc          3 of 3 items passed, 1549 s
  PASS  gatesim      24 of 24 items passed, 1573 s
  PASS  mutants      2 of 2 items passed, 1893 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tre_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Manager, commit ecee6c8::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 63 s
  PASS  structure    6 of 6 items passed, 66 s
  PASS  equiv        6 of 6 items passed, 86 s
  PASS  design       14 of 14 items passed, 86 s
  PASS  grid         7 of 7 items passed, 112 s
  PASS  lvs          7 of 7 items passed, 136 s
  PASS  crossings    2 of 2 items passed, 162 s
  PASS  electrical   13 of 13 items passed, 283 s
  PASS  parasitics   3 of 3 items passed, 284 s
  PASS  slack        36 of 36 items passed, 284 s
  PASS  corners      11 of 11 items passed, 284 s
  PASS  exceptions   3 of 3 items passed, 630 s
  PASS  clocks       10 of 10 items passed, 630 s
  PASS  constrained  19 of 19 items passed, 630 s
  PASS  sdc          20 of 20 items passed, 630 s
  PASS  placement    4 of 4 items passed, 708 s
  PASS  rtl          7 of 7 items passed, 735 s
  PASS  routing      6 of 6 items passed, 741 s
  PASS  power        3 of 3 items passed, 804 s
  PASS  macros       7 of 7 items passed, 818 s
  PASS  bench        15 of 15 items passed, 844 s
  PASS  ir           2 of 2 items passed, 875 s
  PASS  coverage     3 of 3 items passed, 933 s
  PASS  gatesim      24 of 24 items passed, 1067 s
  PASS  drc          3 of 3 items passed, 1089 s
  PASS  mutants      2 of 2 items passed, 1177 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tre_cellmgr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top, commit 0a8fe2b::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 52 s
  PASS  structure    6 of 6 items passed, 53 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    4 of 4 items passed, 104 s
  PASS  design       14 of 14 items passed, 127 s
  PASS  equiv        6 of 6 items passed, 177 s
  PASS  rtl          6 of 6 items passed, 233 s
  PASS  placement    4 of 4 items passed, 254 s
  PASS  bench        16 of 16 items passed, 431 s
  PASS  parasitics   3 of 3 items passed, 471 s
  PASS  electrical   13 of 13 items passed, 480 s
  PASS  slack        36 of 36 items passed, 482 s
  PASS  corners      11 of 11 items passed, 484 s
  PASS  coverage     3 of 3 items passed, 495 s
  PASS  grid         7 of 7 items passed, 519 s
  PASS  gatesim      24 of 24 items passed, 754 s
  PASS  exceptions   3 of 3 items passed, 785 s
  PASS  constrained  19 of 19 items passed, 787 s
  PASS  clocks       16 of 16 items passed, 788 s
  PASS  sdc          23 of 23 items passed, 799 s
  PASS  power        4 of 4 items passed, 806 s
  PASS  macros       11 of 11 items passed, 819 s
  PASS  routing      6 of 6 items passed, 994 s
  PASS  ir           2 of 2 items passed, 1224 s
  PASS  mutants      2 of 2 items passed, 1270 s
  PASS  lvs          7 of 7 items passed, 1289 s
  FAIL  drc          3 of 4 items passed, 3118 s
          fail rule/M7.W.2: 210 of 'Max. horizontal width of M7 : 640nm' at (358.72, 90.69) in tre, (364.12, 90.69) in tre, (361.42, 91.08) in tre and 2
          note: the deck ran on 221 of the die's 1102 windows; --seed draws others
          note: 620168 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL tre (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Not run or not judged
---------------------

- The partitions' runs were made in a checkout that has no locked limits
  beside it, so their lock check reads N/A there. The lock check passes in
  the repository's tree, as every CI run shows, and the configurations include
  the locked limits unchanged.
- The drc deck runs on a sample of each die's 10 um windows (36 for the
  partitions, a fifth of them for the top), as the sign-off command does for a
  die of this size. It sets aside markers of the rules that stock blocks break
  too.
- The SRAMs have no layout in the kit, so drc and lvs take them as black boxes.
- The kit has no antenna rules, so the antenna check is not applicable.
