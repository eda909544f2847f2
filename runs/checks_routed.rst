Own checks on the routed design
===============================

``make signoff RELEASE=1`` at commit 7101606 ran every own check after the
release runs, on the layouts that it had built: ``make checks-routed
CHECK_STAGE=final`` on the base revision and ``make checks-eco`` on the ECO
manager. Every check passed, with the same figures as at commit 1751bfd
below.

::

  check                    exit     time  verdict line
  flat_timing              PASS     46 s  flat-timing: PASS (worst setup 70.3 ps, hold 10.7 ps) in 45 s
  slvt_share               PASS      9 s  slvt-share: PASS (tre_lane 1.8%, tre_cellmgr 1.2%, tre 3.4%) in 8 s
  utilization_tre_lane     PASS     17 s  PASS utilization 55.0% of 15459.5 um2 core, target 54% +/- 2%
  utilization_tre_cellmgr  PASS     10 s  PASS utilization 52.1% of 12615.8 um2 core, target 52% +/- 2%
  channels                 PASS     38 s  PASS channels widest channel between partitions 11.02 um of 4, at most 12.0
  scan_shift_tre_lane      PASS      4 s  scan-shift: PASS, 12 chains
  scan_shift_tre_cellmgr   PASS      4 s  scan-shift: PASS, 8 chains
  scan_shift_tre           PASS     12 s  scan-shift: PASS, 65 chains
  x_check                  PASS      7 s  x-check: PASS, 29 controls clean for 461 cycles after reset

  eco_size                 PASS      8 s  eco-size: PASS in 6 s
  test_eco_size            PASS     36 s  test-eco-size: 6 cases as expected, 0 missed, in 35 s
  scan_shift_tre_cellmgr_eco PASS      3 s  scan-shift: PASS, 8 chains
  x_check_tre_cellmgr_eco  PASS      8 s  x-check: PASS, 29 controls clean for 461 cycles after reset
  equivalence_tre_cellmgr_eco PASS      6 s  eq: tre_cellmgr_eco placed netlist passed

``make checks-eco`` at that commit had no flat timing. Commit 883a0f2 added
``make flat-timing-eco`` to it, which times the routed top flat with the ECO
manager's netlist and parasitics in place of the base manager's. Run on the
same layouts, it gave::

  corner mode  setup_wns    setup_tns  fails   hold_wns     hold_tns  fails
  ss  func         42.3          0.0      0       28.9          0.0      0  PASS, parasitics spef, 25 s
  ss  shift       610.8          0.0      0       28.9          0.0      0  PASS, parasitics spef, 23 s
  ff  func        295.1          0.0      0       10.7          0.0      0  PASS, parasitics spef, 23 s
  ff  shift       849.0          0.0      0       10.7          0.0      0  PASS, parasitics spef, 23 s
  flat-timing: PASS (worst setup 42.3 ps, hold 10.7 ps) in 94 s

The ECO size check again counted 38 instances added, none moved and 35
removed, 0.58% of the manager's 6,605 instances against 2%.

Runs at commit 1751bfd
----------------------

``make signoff RECORD=1`` at commit 1751bfd ran every own check after the
sign-off, on the same layouts: ``make checks-routed CHECK_STAGE=final`` on the
base revision and ``make checks-eco`` on the ECO manager. Every check passed.

::

  check                    exit     time  verdict line
  flat_timing              PASS     28 s  flat-timing: PASS (worst setup 70.3 ps, hold 10.7 ps) in 27 s
  slvt_share               PASS      7 s  slvt-share: PASS (tre_lane 1.8%, tre_cellmgr 1.2%, tre 3.4%) in 6 s
  utilization_tre_lane     PASS     11 s  PASS utilization 55.0% of 15459.5 um2 core, target 54% +/- 2%
  utilization_tre_cellmgr  PASS      8 s  PASS utilization 52.1% of 12615.8 um2 core, target 52% +/- 2%
  channels                 PASS     29 s  PASS channels widest channel between partitions 11.02 um of 4, at most 12.0
  scan_shift_tre_lane      PASS      4 s  scan-shift: PASS, 12 chains
  scan_shift_tre_cellmgr   PASS      2 s  scan-shift: PASS, 8 chains
  scan_shift_tre           PASS      9 s  scan-shift: PASS, 65 chains
  x_check                  PASS      6 s  x-check: PASS, 29 controls clean for 461 cycles after reset

  eco_size                 PASS      5 s  eco-size: PASS in 4 s
  test_eco_size            PASS     24 s  test-eco-size: 6 cases as expected, 0 missed, in 24 s
  scan_shift_tre_cellmgr_eco PASS      2 s  scan-shift: PASS, 8 chains
  x_check_tre_cellmgr_eco  PASS      6 s  x-check: PASS, 29 controls clean for 461 cycles after reset
  equivalence_tre_cellmgr_eco PASS      5 s  eq: tre_cellmgr_eco placed netlist passed

``make checks-eco`` has no flat timing of its own. The ECO revision's flat
timing was run afterwards on the same layouts, with the ECO manager's netlist
and parasitics in place of the base manager's::

  make flat-timing CHECK_STAGE=final FLAT_CELLMGR_NETLIST=build/tre_cellmgr_eco/final/final.v \
    FLAT_CELLMGR_SPEF=build/tre_cellmgr_eco/final/final.spef
  flat-timing: PASS (worst setup 42.3 ps, hold 10.7 ps) in 26 s

The ECO size check counted 38 instances added, none moved and 35 removed,
0.58% of the manager's 6,605 instances against 2%.

Runs at commit 46e1059
----------------------

``make checks-routed CHECK_STAGE=final`` ran every own check on the routed
levels of commit 46e1059 (the same layouts as the whole sign-off runs), and
``make checks-eco`` on the ECO manager. Every check passed, so nothing went
into the pending list.

::

  check                    exit     time  verdict line
  flat_timing              PASS     44 s  flat-timing: PASS (worst setup 48.0 ps, hold 12.7 ps) in 43 s
  slvt_share               PASS      4 s  slvt-share: PASS (tre_lane 1.2%, tre_cellmgr 1.2%, tre 3.0%) in 3 s
  utilization_tre_lane     PASS     15 s  PASS utilization 54.9% of 15459.5 um2 core, target 54% +/- 2%
  utilization_tre_cellmgr  PASS     10 s  PASS utilization 52.1% of 12615.8 um2 core, target 52% +/- 2%
  channels                 PASS     43 s  PASS channels widest channel between partitions 11.02 um of 4, at most 12.0
  scan_shift_tre_lane      PASS      7 s  scan-shift: PASS, 12 chains
  scan_shift_tre_cellmgr   PASS      7 s  scan-shift: PASS, 8 chains
  scan_shift_tre           PASS     15 s  scan-shift: PASS, 65 chains
  x_check                  PASS      9 s  x-check: PASS, 29 controls clean for 461 cycles after reset

  eco_size                 PASS      8 s  eco-size: PASS in 6 s
  test_eco_size            PASS     56 s  test-eco-size: 6 cases as expected, 0 missed, in 55 s
  scan_shift_tre_cellmgr_eco PASS    5 s  scan-shift: PASS, 8 chains
  x_check_tre_cellmgr_eco  PASS     25 s  x-check: PASS, 29 controls clean for 461 cycles after reset
  equivalence_tre_cellmgr_eco PASS   8 s  eq: tre_cellmgr_eco placed netlist passed

The flat sessions now find no unconstrained endpoint, and the script fails
on any (run record Unconstrained endpoints in flat timing). The scan chains
are reordered by clock leaf after the tree, and the scan shift ran through
every reordered chain.

Earlier run
~~~~~~~~~~~

``make checks-routed CHECK_STAGE=final`` ran every own check on the routed
lane and manager of commit 5cb6943 and the routed top of commit e72cbbf, built
by ``make final-LEVEL`` from the frozen RTL. Every check passed, so nothing
went into the pending list. The whole run took 167 s.

::

  check                    exit     time  verdict line
  flat_timing              PASS     47 s  flat-timing: PASS (worst setup 31.3 ps, hold 13.3 ps) in 46 s
  slvt_share               PASS      7 s  slvt-share: PASS (tre_lane 0.9%, tre_cellmgr 0.3%, tre 4.3%) in 6 s
  utilization_tre_lane     PASS     22 s  PASS utilization 54.9% of 15459.5 um2 core, target 54% +/- 2%
  utilization_tre_cellmgr  PASS     14 s  PASS utilization 52.1% of 12615.8 um2 core, target 52% +/- 2%
  channels                 PASS     44 s  PASS channels widest channel between partitions 11.02 um of 4, at most 12.0
  scan_shift_tre_lane      PASS      6 s  scan-shift: PASS, 12 chains
  scan_shift_tre_cellmgr   PASS      2 s  scan-shift: PASS, 8 chains
  scan_shift_tre           PASS     15 s  scan-shift: PASS, 65 chains
  x_check                  PASS     10 s  x-check: PASS, 29 controls clean for 461 cycles after reset

Flat timing read every level's final netlist with each partition copy's own
parasitics, one corner a session, in both modes. Its worst setup path (+31.3
ps at SS) lies inside a lane, 6.4 ps worse than the lane's own run reads it,
and its worst hold (+13.3 ps at FF) is the lane's own, so the margin of 10 ps
that the partitions keep on hold covers the difference seen here.

The scan shift ran through all 65 chains of the top: the top's 8 core chains
and its ``tb_clk`` chain, each lane's 12 and the manager's 8, joined through
the partitions' netlists. The X check ran the reset sequence on the netlists
of all three levels with the kit's cell models.

Each check's failure test (``make test-checks``) was seen to fail its broken
inputs on the placed data, and the scan and X-check tests also on the routed
lane and manager. CI runs the SLVT and utilization tests on the placed lane.

Not judged: in the flat sessions the timer's own check reports two
unconstrained endpoints (``check_setup``: "There are 2 unconstrained
endpoints"), which the flat timing script writes to its report but does not
fail on, and which were not identified in this run. Sign-off's constrained
check passes at every level on its own.
