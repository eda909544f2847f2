Sign-off from a clean checkout
==============================

Release 1.0 was meant to build and sign off from a clean checkout with one
``make signoff``. One ``make -j10 signoff RELEASE=1`` in a fresh clone of
commit ``5a1710c``, with an empty build folder and the locked limits beside
it, rebuilt the layouts of all five levels and gave SIGNOFF PASS at
``tre_lane``, ``tre_cellmgr`` and ``tre`` of the base revision, with every
recorded figure matched. The ECO manager failed::

  ERROR size         0 of 1 items passed, 0 s
          error run: files.synth: there is no file build/tre_cellmgr_eco/synth/synth.v
  ERROR equiv        0 of 1 items passed, 58 s
  ERROR gatesim      12 of 13 items passed, 477 s
  FAIL  record       17 of 18 items passed, 0 s
          fail measured: 1 recorded figures were not measured: synth_cells
  SIGNOFF FAIL tre_cellmgr_eco (not signed off): 26 passed; failed: gatesim, size, equiv, record

The ECO top then failed ``levels`` alone, since it reads the ECO manager's
report, and passed its other 29 checks with all 20 recorded figures matched.
The own checks of both revisions passed.

Cause
-----

The ECO manager's configuration reads the patched manager's synthesis netlist
(``build/tre_cellmgr_eco/synth/synth.v``). The layout of the ECO revision
does not need it, since the ECO works on the base's routed database and
synthesizes only the return arbiter, so ``layout-all`` never built it. Only
``make checks-eco`` did, and that runs after the sign-off loop. The release
run at ``7101606`` passed because its build folder still held that netlist
from an earlier build. Release 1.0's statement that it built and signed off
from a clean checkout therefore did not hold for the ECO manager.

Fix
---

``make signoff`` now builds, before each level's run, every file under
``build/`` that the level's configuration, the files that it includes and its
design file name (``scripts/signoff_inputs.py``, commit ``1d14360``). The
list follows the configurations, so that a file added to one later is built
with it, and a named file without a make rule stops that level's run. Reports
of other levels' sign-off runs (``build/signoff/``) are left out, since the
loop itself writes them in its order.

Run
---

The repository was cloned at commit ``1d14360`` into a new folder beside the
locked limits and testbench, ``build/`` was made there as a new, empty
folder, and ``make -j10 signoff RELEASE=1`` ran in it. It synthesized and laid
out all five levels from the committed files, signed off each level under
the release bars, and ran the own checks of both revisions. It took 3 h
18 min, on a machine that other layout runs shared. Before the ECO manager's
sign-off, the target built that level's synthesis netlist::

  signoff: tre_cellmgr, eco revision, in build/signoff/tre_cellmgr_eco
  stamp: build/tre_cellmgr_eco/synth/inputs.stamp changed
  synth: tre_cellmgr ECO revision into build/tre_cellmgr_eco/synth

The last lines of the run::

  SIGNOFF PASS tre_cellmgr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tre_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  flat_timing_eco          PASS     40 s  flat-timing: PASS (worst setup 42.3 ps, hold 10.7 ps) in 38 s
  equivalence_tre_cellmgr_eco PASS      7 s  eq: tre_cellmgr_eco placed netlist passed
  signoff: every level of both revisions and every own check passed

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - ``5a1710c``, clean checkout
     - ``1d14360``, clean checkout
   * - ``tre_lane``
     - SIGNOFF PASS (release)
     - SIGNOFF PASS (release), record 19 of 19
   * - ``tre_cellmgr``
     - SIGNOFF PASS (release)
     - SIGNOFF PASS (release), record 19 of 19
   * - ``tre``
     - SIGNOFF PASS (release)
     - SIGNOFF PASS (release), record 20 of 20
   * - ``tre_cellmgr`` (ECO)
     - SIGNOFF FAIL: no synthesis netlist
     - ECOSIGNOFF PASS (release), record 19 of 19
   * - ``tre`` (ECO)
     - SIGNOFF FAIL: ``levels``
     - ECOSIGNOFF PASS (release), record 20 of 20
   * - Own checks, both revisions
     - passed
     - passed, flat timing +70.3 / +10.7 ps (base) and +42.3 / +10.7 ps (ECO)
