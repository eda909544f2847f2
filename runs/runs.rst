Runs
====

Each row is a run that decided something. Timing is at the SS corner with 5%
OCV and 32 ps setup uncertainty. Up to global placement it is taken with ideal
clocks and placement parasitics, so hold is only indicative there. From the
clock tree on, clocks are propagated and hold is the worst of SS and FF. Rows
of routed levels give the sign-off's own figures (``--only timing,layout``).
Overflow is from global routing ("none" where every edge over its adjusted
capacity still has free tracks), and DRC counts the router's markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - First placement
     - 035ec4f
     - tre_cellmgr
     - global placement
     - -130.1
     - -446.6
     - not read
     - none
     - not run
     - not read
   * - First placement
     - 035ec4f
     - tre
     - global placement
     - -90.9
     - -308.2
     - not read
     - none
     - not run
     - not read
   * - First placement
     - 1f91b24
     - tre_lane
     - global placement
     - -212.0
     - -17,119
     - not read
     - none
     - not run
     - not read
   * - Ports at the pins
     - 635baf0
     - tre_cellmgr
     - global placement
     - +14.9
     - 0
     - -3.1
     - none
     - not run
     - not read
   * - Ports at the pins
     - 635baf0
     - tre
     - global placement
     - +93.8
     - 0
     - -5.2
     - none
     - not run
     - not read
   * - Grant count at the pins
     - 5526fa2
     - tre_cellmgr
     - global placement
     - +18.2
     - 0
     - -7.8
     - none
     - not run
     - 6,664 (with SRAMs)
   * - Lane timing closure, WALK_CONTEXTS 3
     - 17fe702
     - tre_lane
     - global placement
     - -35.3
     - -45.9
     - -6.3
     - none
     - not run
     - 8,521 (with SRAMs)
   * - Top with both placed partitions
     - 17fe702
     - tre
     - global placement
     - +112.5
     - 0
     - -5.2
     - none
     - not run
     - 78,968 (with partitions)
   * - Lane closure in its final outline
     - 72c5bb7
     - tre_lane
     - global placement
     - +20.6
     - 0
     - -6.2
     - none
     - not run
     - 8,642 (with SRAMs)
   * - Top with the final partitions
     - 72c5bb7
     - tre
     - global placement
     - +82.3
     - 0
     - -5.2
     - none
     - not run
     - 78,968 (with partitions)
   * - Manager routed and checked, first route
     - 5cb6943
     - tre_cellmgr
     - routed, sign-off timing and layout
     - +136.2
     - 0
     - +2.9
     - none
     - 1, then 0
     - 6,718 (with SRAMs)
   * - Manager routed and checked, repair on extracted wires
     - 5cb6943
     - tre_cellmgr
     - routed, sign-off timing and layout
     - +98.6
     - 0
     - +16.2
     - none
     - 0
     - 6,736 (with SRAMs)
   * - Lane clock tree and the flow mode's scan enable
     - 5cb6943
     - tre_lane
     - clock tree
     - +30.0
     - 0
     - +7.8
     - not run
     - not run
     - 8,935 (with SRAMs)
   * - Lane routed and checked
     - 5cb6943
     - tre_lane
     - routed, sign-off timing and layout
     - +37.7
     - 0
     - +13.2
     - none
     - 0
     - 9,142 (with SRAMs)
   * - Top routed on the partitions' views, first grid
     - e72cbbf
     - tre
     - routed, sign-off timing and layout
     - +110.0
     - 0
     - +13.9
     - none
     - 0
     - 79,968 (with partitions)
   * - Top with M8 a pair every 10 um
     - e72cbbf
     - tre
     - routed, sign-off timing and layout
     - +26.5
     - 0
     - +12.5
     - none
     - 0
     - 80,007 (with partitions)
   * - Top with M8 a pair every 6 um and M7 1.088 um
     - e72cbbf
     - tre
     - routed, sign-off timing and layout
     - +43.0
     - 0
     - +13.4
     - none
     - 0
     - 80,043 (with partitions)
   * - Whole sign-off, lane
     - ecee6c8
     - tre_lane
     - GDS, SIGNOFF PASS
     - +37.7
     - 0
     - +13.2
     - none
     - 0
     - 9,142 (with SRAMs)
   * - Whole sign-off, manager
     - ecee6c8
     - tre_cellmgr
     - GDS, SIGNOFF PASS
     - +98.6
     - 0
     - +16.2
     - none
     - 0
     - 6,736 (with SRAMs)
   * - Whole sign-off, top
     - 0a8fe2b
     - tre
     - GDS, SIGNOFF FAIL in drc (M7 width)
     - +43.0
     - 0
     - +13.4
     - none
     - 0 (router); 210 deck markers of M7.W.2
     - 80,043 (with partitions)
   * - Flow of 33d6740 built again
     - 33d6740
     - tre_lane
     - GDS (flow's timing)
     - +31.3
     - 0
     - +13.3
     - none
     - 0
     - hold cells 4,235 of 23,057
   * - Flow of 33d6740 built again
     - 33d6740
     - tre_cellmgr
     - GDS (flow's timing)
     - +85.3
     - 0
     - +17.1
     - none
     - 0
     - hold cells 470 of 6,830
   * - Flow of 33d6740 built again
     - 33d6740
     - tre
     - GDS (flow's timing)
     - +19.5
     - 0
     - +14.8
     - none
     - 0
     - hold cells 4,568 of 28,844
   * - Every mode, hold cells, scan by leaf
     - 2a6b597
     - tre_lane
     - GDS (flow's timing)
     - +59.6
     - 0
     - +16.8
     - none
     - 0
     - hold cells 1,845 of 20,860
   * - Every mode, hold cells, scan by leaf
     - 2a6b597
     - tre_cellmgr
     - GDS (flow's timing)
     - +118.8
     - 0
     - +14.4
     - none
     - 0
     - hold cells 278 of 6,641
   * - Top trunk from the tree's root
     - 4b53822
     - tre
     - GDS (flow's timing)
     - +103.8
     - 0
     - +16.7
     - none
     - 0
     - hold cells 2,986 of 25,887
   * - Whole sign-off, lane
     - 2a6b597
     - tre_lane
     - GDS, SIGNOFF FAIL in electrical
     - +60.6
     - 0
     - +16.6
     - none
     - 0
     - slew 322 ps at 2 pins (320)
   * - Top without hold repair on global routes (scratch)
     - c84e718
     - tre
     - routed repair
     - +79.8
     - 0
     - +10.0
     - none
     - 0
     - hold cells 1,850, against 3,322
   * - Whole sign-off, lane
     - 51bc68e
     - tre_lane
     - GDS, SIGNOFF FAIL in electrical
     - not read
     - 0
     - not read
     - none
     - 0
     - slew 392 ps on test_mode's net
   * - Whole sign-off, top
     - 9584018
     - tre
     - GDS, SIGNOFF FAIL in parasitics, slack
     - not read
     - 0
     - -1.6
     - none
     - 0
     - 12 trunk nets partly extracted
   * - Whole sign-off, lane
     - 9584018
     - tre_lane
     - GDS, SIGNOFF PASS
     - +59.3
     - 0
     - +17.5
     - none
     - 0
     - 8,883 (with SRAMs)
   * - Whole sign-off, manager
     - 9584018
     - tre_cellmgr
     - GDS, SIGNOFF PASS
     - +134.4
     - 0
     - +16.0
     - none
     - 0
     - 6,662 (with SRAMs)
   * - Whole sign-off, top
     - 46e1059
     - tre
     - GDS, SIGNOFF FAIL on a stale pending row
     - +135.4
     - 0
     - +12.7
     - none
     - 0
     - 79,429 (with partitions)
   * - Whole sign-off, top
     - 820182f
     - tre
     - GDS, SIGNOFF PASS
     - +135.4
     - 0
     - +12.7
     - none
     - 0
     - 79,429 (with partitions)
   * - Whole sign-off, ECO manager
     - b8fb662
     - tre_cellmgr (ECO)
     - GDS, SIGNOFF PASS
     - +72.7
     - 0
     - +15.3
     - none
     - 0
     - 6,662 (with SRAMs)
   * - Whole sign-off, lane on the timeout change
     - 8c2605c
     - tre_lane
     - GDS, SIGNOFF FAIL in ir
     - +68.0
     - 0
     - +14.9
     - none
     - 0
     - 8,885 (with SRAMs)
   * - Lane with M5 every 2.7 um
     - 580ef3e
     - tre_lane
     - routed, sign-off timing and layout
     - +66.8
     - 0
     - +13.8
     - none
     - 0
     - 8,910 (with SRAMs)
   * - Whole sign-off, top on the rebuilt lane
     - 580ef3e
     - tre
     - GDS, SIGNOFF FAIL in lvs, stopped in drc
     - passed, not kept
     - 0
     - passed, not kept
     - none
     - 0
     - not kept
   * - Top on the partitions' new abstracts
     - 1751bfd
     - tre
     - routed, lvs and routing
     - not run
     - not run
     - not run
     - none
     - 0
     - 79,336 (with partitions)
   * - Whole sign-off, lane
     - 1751bfd
     - tre_lane
     - GDS, SIGNOFF PASS
     - +66.8
     - 0
     - +13.8
     - none
     - 0
     - 8,910 (with SRAMs)
   * - Whole sign-off, manager
     - 1751bfd
     - tre_cellmgr
     - GDS, SIGNOFF PASS
     - +134.4
     - 0
     - +16.0
     - none
     - 0
     - 6,662 (with SRAMs)
   * - Whole sign-off, top
     - 1751bfd
     - tre
     - GDS, SIGNOFF PASS
     - +97.6
     - 0
     - +12.0
     - none
     - 0
     - 79,336 (with partitions)
   * - Whole sign-off, ECO manager
     - 1751bfd
     - tre_cellmgr (ECO)
     - GDS, SIGNOFF PASS
     - +72.7
     - 0
     - +15.3
     - none
     - 0
     - 6,662 (with SRAMs)
   * - Whole sign-off, ECO top
     - 1751bfd
     - tre (ECO)
     - GDS, SIGNOFF PASS
     - +97.6
     - 0
     - +12.0
     - none
     - 0
     - 79,336 (with partitions)
   * - Release bars, lane
     - 7101606
     - tre_lane
     - GDS, SIGNOFF PASS (release)
     - +66.8
     - 0
     - +13.8
     - none
     - 0
     - 8,910 (with SRAMs)
   * - Release bars, manager
     - 7101606
     - tre_cellmgr
     - GDS, SIGNOFF PASS (release)
     - +134.4
     - 0
     - +16.0
     - none
     - 0
     - 6,662 (with SRAMs)
   * - Release bars, top
     - 7101606
     - tre
     - GDS, SIGNOFF PASS (release)
     - +97.6
     - 0
     - +12.0
     - none
     - 0
     - 79,336 (with partitions)
   * - Release bars, ECO manager
     - 7101606
     - tre_cellmgr (ECO)
     - GDS, SIGNOFF PASS (release)
     - +72.7
     - 0
     - +15.3
     - none
     - 0
     - 6,662 (with SRAMs)
   * - Release bars, ECO top
     - 7101606
     - tre (ECO)
     - GDS, SIGNOFF PASS (release)
     - +97.6
     - 0
     - +12.0
     - none
     - 0
     - 79,336 (with partitions)
   * - Clean checkout, ECO manager
     - 5a1710c
     - tre_cellmgr (ECO)
     - GDS, SIGNOFF FAIL (no synthesis netlist)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - Clean checkout, lane
     - 1d14360
     - tre_lane
     - GDS, SIGNOFF PASS (release)
     - +66.8
     - 0
     - +13.8
     - none
     - 0
     - 8,910 (with SRAMs)
   * - Clean checkout, manager
     - 1d14360
     - tre_cellmgr
     - GDS, SIGNOFF PASS (release)
     - +134.4
     - 0
     - +16.0
     - none
     - 0
     - 6,662 (with SRAMs)
   * - Clean checkout, top
     - 1d14360
     - tre
     - GDS, SIGNOFF PASS (release)
     - +97.6
     - 0
     - +12.0
     - none
     - 0
     - 79,336 (with partitions)
   * - Clean checkout, ECO manager
     - 1d14360
     - tre_cellmgr (ECO)
     - GDS, SIGNOFF PASS (release)
     - +72.7
     - 0
     - +15.3
     - none
     - 0
     - 6,662 (with SRAMs)
   * - Clean checkout, ECO top
     - 1d14360
     - tre (ECO)
     - GDS, SIGNOFF PASS (release)
     - +97.6
     - 0
     - +12.0
     - none
     - 0
     - 79,336 (with partitions)
   * - Lane gated branches, first build
     - 1d14360 with the lane flow
     - tre_lane
     - GDS, sign-off timing (electrical failed)
     - +62.5
     - 0
     - +13.9
     - not read
     - not run
     - not read
   * - Lane gated branches, SRAM clock above the leaf
     - 1d14360 with the lane flow
     - tre_lane
     - GDS, sign-off timing
     - +71.8
     - 0
     - +15.8
     - not read
     - not run
     - not read
   * - Top clock steps, first build
     - 1d14360 with the top flow
     - tre
     - GDS, sign-off timing
     - +101.6
     - 0
     - +12.5
     - not read
     - not run
     - not read
   * - Top clock steps on routed leaves
     - 1d14360 with the top flow
     - tre
     - GDS, sign-off timing
     - +81.8
     - 0
     - +3.0
     - not read
     - not run
     - not read
   * - Top clock steps, constraints read again
     - 1d14360 with the top flow
     - tre
     - GDS, sign-off timing
     - +80.0
     - 0
     - +6.4
     - not read
     - not run
     - not read
   * - Integrated flow, top
     - cc485a4
     - tre
     - GDS, sign-off timing (electrical failed: port buffer)
     - not read
     - 0
     - not read
     - not read
     - not run
     - not read
   * - Integrated flow, lane
     - 051784e
     - tre_lane
     - GDS, sign-off timing
     - +71.8
     - 0
     - +15.8
     - not read
     - not run
     - not read
   * - Integrated flow, manager
     - 051784e
     - tre_cellmgr
     - GDS, sign-off timing
     - +139.8
     - 0
     - +17.0
     - not read
     - not run
     - not read
   * - Integrated flow, top
     - 051784e
     - tre
     - GDS, sign-off timing
     - +105.0
     - 0
     - +6.6
     - not read
     - not run
     - not read
   * - Integrated flow, ECO manager
     - 051784e
     - tre_cellmgr (ECO)
     - GDS, sign-off timing
     - +60.5
     - 0
     - +17.0
     - not read
     - not run
     - not read
   * - Integrated flow, ECO top
     - 051784e
     - tre (ECO)
     - GDS, sign-off timing
     - +105.0
     - 0
     - +6.6
     - not read
     - not run
     - not read
   * - Lane with inferred clock gates
     - 9310fe5 with the inference
     - tre_lane
     - GDS, sign-off timing
     - +45.2
     - 0
     - +14.1
     - not read
     - not run
     - not read
   * - Whole sign-off after the lane repairs
     - 4361873
     - tre_lane
     - GDS, SIGNOFF PASS
     - +77.6
     - 0
     - +13.1
     - not read
     - 0
     - 3,209 (cells)
   * - Whole sign-off after the lane repairs
     - 4361873
     - tre_cellmgr
     - GDS, SIGNOFF PASS
     - +139.8
     - 0
     - +17.0
     - not read
     - 0
     - 1,051 (cells)
   * - Whole sign-off after the lane repairs
     - 4361873
     - tre
     - GDS, SIGNOFF PASS
     - +130.0
     - 0
     - +6.7
     - not read
     - 0
     - 3,218 (own cells)
   * - Whole sign-off after the lane repairs
     - 4361873
     - tre_cellmgr (ECO)
     - GDS, SIGNOFF PASS
     - +60.5
     - 0
     - +17.0
     - not read
     - 0
     - 1,051 (cells)
   * - Whole sign-off after the lane repairs
     - 4361873
     - tre (ECO)
     - GDS, SIGNOFF PASS
     - +130.0
     - 0
     - +6.7
     - not read
     - 0
     - 3,218 (own cells)

The records of these runs are in this folder: ``place_first.rst``, ``place_manager_grant.rst``,
``place_lane_closure.rst``, ``route_manager_first.rst``, ``cts_lane_scan_enable.rst`` and
``route_lane_first.rst``. The routed partition rows were run on the working
tree that commit 5cb6943 then recorded, with the frozen RTL.

The whole sign-off runs, the release bars among them, are recorded in
``signoff_partitions_first.rst`` and ``signoff.rst``, the clean-checkout
runs of ``5a1710c`` and ``1d14360`` in ``signoff_clean_checkout.rst``, and the own checks on the routed design in
``checks_routed.rst``. The runs of commits 8c2605c to 1751bfd, on the lane's
RTL after the timeout change, are recorded in ``timeout_scan_load.rst``,
``lane_grid_ir.rst`` and ``top_lvs_short.rst``, and the clock arrivals of the
released layouts in ``clock_arrivals.rst``. The closure runs of commits 33d6740 to 820182f are
recorded in ``hold_cells_clock.rst``, ``top_grid.rst``,
``flat_timing_unconstrained.rst`` and ``eco_manager.rst``; "Flow of 33d6740
built again" is the earlier flow run on this machine as the reference for
them, and its rows give the flow's own timing on extracted wires.

The top's rows are recorded in ``route_top_first.rst`` and were run on the
working tree that commit e72cbbf recorded. Each was built on the
partitions' views of that time, which changed between the first and the second
run, and their LEFs once more before the third.

The rows after release 1.0.1, up to the whole sign-off after the lane
repairs, were timed with sign-off's timing groups alone (``--only timing``,
or ``slack``, ``clocks`` and ``electrical``), so overflow, DRC and area were
not read. The lane's rows are recorded in ``clock_lane_gates.rst``, the
top's in ``clock_top_gates.rst``, and the inferred clock gates in
``power_logic.rst``. The whole sign-off after the lane repairs, with every
level laid out again, is recorded in ``lane_repairs_signoff.rst``.
