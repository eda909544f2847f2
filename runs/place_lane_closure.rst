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

The misses were long carry chains: synthesis builds every adder and
comparator as a ripple chain, which costs about 50 ps a bit after placement,
so a 32-bit compare cannot fit in one cycle. Compares on SRAM read data are
now split into 5- and 8-bit pieces, each computed for both carry-ins and
chained from registers in the next cycle, the walker compares by a 10-bit gap
to the segment's stop, and the timeout scan checks expiry against registered
limits. The context word keeps the tail's sequence number instead of its end.

::

  mode func worst_setup_slack_ps 20.6 total_negative_slack_ps 0.0 failing_endpoints 0
  mode shift worst_setup_slack_ps 4672.9 total_negative_slack_ps 0.0 failing_endpoints 0

=============================  ===========  ==========  =========  ============
RTL in the final outline       WNS          TNS         Failing    Utilization
=============================  ===========  ==========  =========  ============
Before the carry split         -35.3 ps     -45.9 ps    2          54.0%
After                          +20.6 ps     0           0          54.7%
=============================  ===========  ==========  =========  ============

Cycle behaviour at the lane's ports is unchanged where the Interface document
fixes it (in-order latency 4 edges in the lane, 3.87 cycles per in-order
segment sustained). Settings and reset act one cycle later, and timers see
``time_now`` three cycles late, which the document allows. All twelve
testbench runs pass, and the pipeline model passes with the later entry take
and release claim. The top, placed again with this lane's view, has +82.3 ps.
Hold is not judged yet, because the clocks are ideal.
