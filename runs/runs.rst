Runs
====

Each row is a run that decided something. Timing is at the SS corner with 5%
OCV and 32 ps setup uncertainty, after global placement, with ideal clocks and
placement parasitics, so hold is only indicative until the clock tree exists.
Overflow is from the global route that placement runs to measure congestion.
No run has reached detailed routing, so no DRC count exists yet.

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

The records of these runs are in this folder: ``place_first.rst``, ``place_manager_grant.rst`` and
``place_lane_closure.rst``.
