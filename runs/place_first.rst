First placement of every level
==============================

The first synthesized netlists of the manager and the top were taken through
floorplan, scan swap, global placement and scan stitching. The lane followed
once its RTL was complete.

Both partitions missed because their ports were not captured at the pins.
The manager's ``laneN_ret_valid`` went through the return queue's fill adder
(about eight gates) into ``g_lane[N].u_retq.ready``, and ``grant_ready`` fanned
out to about 60 loads. With 640 ps of every partition port budgeted outside,
only 394.7 ps is left inside, and these paths needed more. At the top, the
Gray-to-binary conversion of the time base came out as a serial chain of 22
XOR stages in one cycle into ``u_timebase.time_count``. The lane's worst paths
were ``cfg_entry_limit`` through about 15 gates into the free list and
``cfg_scan_interval`` into the scan's interval counter, then the walker's
``seg_stop`` to ``pend_count``.

::

  tre_cellmgr  mode func worst_setup_slack_ps -130.1 total_negative_slack_ps -446.6 failing_endpoints 16
  tre          mode func worst_setup_slack_ps -90.9 total_negative_slack_ps -308.2 failing_endpoints 21
  tre_lane     mode func worst_setup_slack_ps -212.0 total_negative_slack_ps -17119 failing_endpoints 180

The fix registers every partition port at its pin with a ready that depends
only on registered state, gives ``grant_ready`` one flop, splits the Gray
conversion into two registered steps, carries each 32-bit counter between two
16-bit halves, captures each lane's release at the merger's pins, and gives
every lane its own copy of the settings and of ``time_now``.

=============  ============  ===========
Level          WNS before    WNS after
=============  ============  ===========
tre_cellmgr    -130.1 ps     +14.9 ps
tre            -90.9 ps      +93.8 ps
=============  ============  ===========

Synthesis is not repeatable to the picosecond here: the same RTL moved by
about 25 ps between runs. The lane's fix is recorded separately. Hold was not
judged, because the clocks are ideal at this stage.
