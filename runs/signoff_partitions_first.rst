First whole sign-off of the partitions
======================================

The manager and the lane were each run through every group of the sign-off
once, on their routed layouts of commit 5cb6943 and the frozen RTL, to find
every class of violation. Each ran alone, with four jobs.

Manager
-------

Every check passed but one::

  PASS  mutants      2 of 2 items passed, 1238 s
  SIGNOFF FAIL tre_cellmgr (not signed off): 27 passed; failed: record
          error run: runs/signoff.csv has no row for tre_cellmgr: run once with --record, and commit it

Setup slack was +112.8 ps and hold slack +14.0 ps, as the flow had read them.
The record check has no figures to compare with until a run has written
``runs/signoff.csv``.

Lane
----

The lane failed the same record check and one structure item::

  FAIL  structure    5 of 6 items passed, 47 s
          fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input":
          in_data[111], in_data[112], in_data[122], in_data[123], in_data[124]

These are ``slot[1:0]`` and the reason field of the input descriptor. The lane
holds only ``slot[9:2]``, because ``slot[1:0]`` selects the lane at the top and
the merger fills it again on release, and an input descriptor's reason is
ignored (Interface document, sections Descriptors and Released descriptor).
The bits are unread by design, so the lane's configuration now lists them
under ``[[allow]]`` with that reason. Setup slack was +37.7 ps and hold slack
+13.2 ps.

Fix and next run
----------------

Both partitions were run again in full with ``--record``, which wrote their
rows of ``runs/signoff.csv`` (record "Partitions signed off").

==========  ================  ==========================  =====================
Level       Run               Failed                      Verdict
==========  ================  ==========================  =====================
Manager     first, no record  record                      SIGNOFF FAIL
Lane        first, no record  structure, record           SIGNOFF FAIL
==========  ================  ==========================  =====================

Not run in these runs: nothing was left out. The drc deck ran on 36 windows
of each die (of 144 for the manager and 176 for the lane), as the sign-off
command does for a die of this size.
