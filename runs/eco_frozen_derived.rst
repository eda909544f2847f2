Frozen exceptions of the manager ECO from the ECO stage
=======================================================

Sign-off's frozen check compares the routed ECO of the manager with the base
revision's routed DEF and keeps the clock tree, placement, pins and outline.
Every base cell that the ECO removes is a placement change and must be listed
under ``frozen.except``. A name there that matches no change fails the check
as well.

Cause
-----

The exceptions were written by hand as ``u_retarb.*``, ``rebuffer344`` and
``rebuffer345``. The last two are inverters that the base's repair put
among the arbiter's gates, and the ECO's planner finds them by their
function. A base laid out again with another repair gives them other
names, and the list then no longer matches what the ECO removes.

Fix
---

The ECO stage (``flow/stages/eco.tcl``) now writes the cells that it
removed, by exact name, to ``build/tre_cellmgr_eco/eco/frozen_except.toml``
as a ``[frozen]`` table with an ``except`` list only, once the routed ECO
meets its margins. The ECO revision's configuration includes that file and
keeps ``start``, ``keep`` and the reason itself. The file is a target of the
ECO's routing rule in ``flow/eco.mk``, so make rebuilds it with the ECO, and
``make signoff`` builds it before the manager's ECO run, since
``scripts/signoff_inputs.py`` lists it. The new ``eco_*`` cells need no
exception, because the stage creates each under a name that the base lacks.

Before the change, two points of the sign-off command were tried on a copy of
the configuration. An included file may be a built file, and one that is
missing stops the run with SIGNOFF ERROR. Two files that both set
``frozen.except`` are refused ("frozen.except is already set, to another
value, by an included file"), while keys of ``[frozen]`` that are set once in
either file add up. So the committed file holds no ``except`` of its own.

Runs
----

The base manager and its ECO were built in this working tree over commit
``1d14360`` (``make final-tre_cellmgr views-tre_cellmgr``, then ``make
BLOCK_VIEWS=views final-tre_cellmgr_eco``). The ECO stage printed::

  eco-plan: old module: 35 gates, 33 of them named u_retarb.*, 2 named by repair
  flow: 35 old gates removed, 0 kept for other readers
  flow: wrote 35 frozen exceptions to build/tre_cellmgr_eco/eco/frozen_except.toml

``make eco-size`` passed with 38 of 6,605 instances added or moved (0.58%),
35 removed, ``rebuffer344`` and ``rebuffer345`` among them. Each sign-off run
below is ``signoff run signoff/tre_cellmgr.toml -D rev=eco`` with the groups
and output folder given.

.. list-table::
   :header-rows: 1

   * - Run (``build/signoff/``)
     - Exceptions
     - Groups
     - Result
   * - ``eco_try0``
     - the hand-written list, before the change
     - frozen, equiv
     - PASS, "frozen.except allows 35 changes"
   * - ``eco_try1``
     - the stage's file, 35 names
     - frozen, equiv
     - PASS, "frozen.except allows 35 changes", equiv 6 of 6
   * - ``eco_bad_missing``
     - the stage's file without ``rebuffer345``
     - frozen
     - FAIL, "placement: 1 changes: rebuffer345 (removed)"
   * - ``eco_bad_added``
     - the stage's file with ``eco_0`` added
     - frozen
     - FAIL, "listed: 1 frozen.except names that match no change: eco_0"
   * - ``eco_bad_nofile``
     - the file deleted
     - frozen
     - SIGNOFF ERROR, no such file

After the runs with bad lists, the file was deleted and ``make
build/tre_cellmgr_eco/eco/frozen_except.toml`` ran the ECO stage again, which
wrote a file equal to the first.

Inputs before the ECO is built
------------------------------

``scripts/signoff_inputs.py`` read every included file, so it stopped ("can't
read build/tre_cellmgr_eco/eco/frozen_except.toml") when it was asked about
the ECO revision before the ECO was built. ``make signoff`` runs it only after
``layout-all`` and was not affected, but a fresh clone was. The script now
prints an included file under ``build/`` that does not exist yet without
reading it, so make builds it with the other inputs, and it reads the file
once it is there. A missing include outside ``build/`` still stops it with
exit 1 (tried with a configuration that includes a file that does not exist).

Runs on a rebuilt base
----------------------

The build folder was empty, so the base manager and its ECO were built again
in this working tree over commit ``1d14360``, with three threads::

  make LAYOUT_THREADS=3 SYNTH_THREADS=3 final-tre_cellmgr views-tre_cellmgr
  make BLOCK_VIEWS=views LAYOUT_THREADS=3 SYNTH_THREADS=3 ECO_SYNTH_THREADS=3 final-tre_cellmgr_eco

Before the ECO was built, ``scripts/signoff_inputs.py signoff/tre_cellmgr.toml
rev=eco`` listed ``build/tre_cellmgr_eco/eco/frozen_except.toml`` with exit 0.
The rebuilt base's repair gave the two inverters the same names as before,
and the ECO stage printed::

  eco-plan: old module: 35 gates, 33 of them named u_retarb.*, 2 named by repair
  flow: 35 old gates removed, 0 kept for other readers
  flow: wrote 35 frozen exceptions to build/tre_cellmgr_eco/eco/frozen_except.toml

The file was then deleted, and ``make`` of every file that the script lists
for the ECO revision ran the ECO stage again and synthesized the ECO netlist.
The new file was equal to the first. Its 35 names are exactly those that
``make eco-size`` reports as removed.

.. list-table::
   :header-rows: 1

   * - Command (output folder)
     - Result
   * - ``signoff run signoff/tre_cellmgr.toml -D rev=eco --only
       frozen,equiv,size -j 3`` (``build/signoff/eco_derived``)
     - PASS: size 2 of 2, equiv 6 of 6, frozen 5 of 5, "frozen.except
       allows 35 changes"
   * - ``make eco-size`` (``build/tre_cellmgr_eco/checks``)
     - PASS, 38 of 6,605 instances added or moved (0.58%, limit 2%), 35
       removed, ``rebuffer344`` and ``rebuffer345`` among them
   * - ``make test-eco-size``
     - 6 cases as expected, 0 missed
   * - ``make scan-shift-tre_cellmgr_eco``
     - PASS, 8 chains of 163 flops
   * - ``make EQ_THREADS=2 eq-final-tre_cellmgr_eco``
     - The routed ECO netlist proved equal to the patched RTL

The routed ECO timed at +42.3 ps setup (func, SS) and +15.8 ps hold (func,
FF) on the extracted wires, as in the run record Manager ECO: return
arbiter by fill count. The sign-off run's verdict was SIGNOFF PARTIAL, as for
any run with ``--only``.

``make checks-eco`` was not run. Two of its checks need the top's layout,
which this build does not have: ``flat-timing-eco`` times the routed top flat
and ``x-check-tre_cellmgr_eco`` reads the top's and the lane's final
netlists. The other four were run alone, as above.

Open points
-----------

A rebuilt base whose repair gives the arbiter's inverters other names was not
tried, since this rebuild gave the same names. The whole sign-off of the ECO
revision, ``make checks-eco`` and the ECO top were not run after the change.
