Lane timing closure at three walk contexts
==========================================

The first complete lane missed by 255 ps after placement. Its settings
(``cfg_entry_limit``, ``cfg_scan_interval``) and ``time_now`` were used deep
inside without a register at the pin, so the 394.7 ps left inside a partition
port was spent on up to 15 gates; ``rst_n`` fanned out the same way. The
worst register-to-register paths ran through the walker's part bookkeeping
(``seg_stop`` to ``pend_count``) and the context stage's classify cycle.
``WALK_CONTEXTS`` was set to 3 at the same time, because three contexts come
nearest the lane's cell estimate (10,139, 12,683 and 16,215 cells at 1, 2 and
3 in a trial synthesis).

Each step was judged after placement:

=========================================================  ===========  ============  =========
Step                                                       WNS          TNS           Failing
=========================================================  ===========  ============  =========
As written, WALK_CONTEXTS 2                                -255.4 ps    -20,142 ps    185
As written, WALK_CONTEXTS 3                                -240.9 ps    -14,637 ps    123
Inputs and reset registered at the pins                    -63.9 ps     -2,441 ps     109
Walker, release and free list restructured                 -86.6 ps     -2,624 ps     106
Link arbiter, intake held buffer, count candidates         -72.4 ps     -717 ps       29
Context compares split over read and classify              -26.8 ps     -50 ps        8
Walker compares by the gap to the segment's stop           +14.9 ps     0             0
=========================================================  ===========  ============  =========

The last step met timing in a scratch outline. The cell area at three walk
contexts filled the first outline to 57.4%, so the lane's core was set again
to 101.52 x 152.28 um (54.0%). In that outline the same RTL misses by 35.3 ps
on two endpoints::

  mode func worst_setup_slack_ps -35.3 total_negative_slack_ps -45.9 failing_endpoints 2
  Startpoint: u_context_stage.op[74]$_DFF_P_
  Endpoint: u_context_stage.duplicate_borrow$_DFF_P_

That is inside the 53 ps (5% of the period) that placement is held to before
the clock tree, and is left to the timing repair after the tree. Hold is not
judged yet, because the clocks are ideal. All twelve testbench runs pass on
this RTL.
