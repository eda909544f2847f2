Hand-off views
==============

The hand-off SDC of every level sourced the sign-off command's SDC library to
place its port budgets, so no other timer could read it. The views now hold a
plain SDC for each mode and corner, a second SPEF extracted as sign-off
extracts it, and ``shift`` Liberty views at SS and FF. The runs below used
the routed layouts and views of commit ``1d14360`` as its release build wrote
them, copied unchanged. No layout, sign-off configuration or existing Liberty
view was changed. The reference slacks come from
``signoff run signoff/LEVEL.toml [-D rev=eco] --only slack -j 4 --out
build/signoff/LEVEL_slack`` on the same layouts (``-j 2`` for the top and the
ECO levels), and for the lane, the manager and the top also from the release
build's whole sign-off runs.

Commands::

  make views-tre_lane views-tre_cellmgr views-tre_cellmgr_eco views-tre views-tre_eco
  make handoff-check HANDOFF_REFERENCE_SUFFIX=_slack
  make test-handoff-check HANDOFF_REFERENCE_SUFFIX=_slack

Budgets as numbers
------------------

With a reference pin, the timer adds that register's clock arrival to each
port delay: the late arrival to ``-max`` and the early one to ``-min``, for
inputs and outputs alike, and it applies no reconvergence credit between the
register and the port's path. ``flow/stages/handoff_sdc.tcl`` therefore reads
the project's constraints as sign-off does, writes them out with
``write_sdc``, and replaces each reference pin by that register's arrival at
the corner. An input's delay grows by the arrival and an output's shrinks by
it. Port lists are grouped, and whole buses written as ``name[*]``.

Parasitics
----------

The first comparison on the lane at SS, with the project's own constraints in
both sessions, moved port slacks by up to 9.26 ps between the views' SPEF and
sign-off's. The views' SPEF is the router's extraction, and it reads more
capacitance per net on average than OpenROAD's extraction with the same rules:
16.0% on the lane, 14.0% on the manager and 18.7% on the top, and about 2%
less resistance. ``flow/stages/handoff_spef.tcl`` extracts ``LEVEL_rcx.spef`` in
OpenROAD from the routed DEF, with the platform's via resistances, and every
net of the lane and the top then equals sign-off's parasitics in total
capacitance and resistance.

Clock gates in shift mode
-------------------------

With the new SPEF, ``func`` matched within 0.52 ps, but ``shift`` differed by
up to 8.4 ps, and inputs of the lane lost their setup slacks::

  handoff-compare: tre_lane shift SS: 361 ports, 722 slacks, largest difference 8.395 ps, limit 1 ps
  handoff-compare: tre_lane shift SS: FAIL, 722 slacks differ or are missing
  max	in_data[0]	4733.058		missing

OpenSTA gave ``gen_walker[1].u_walker.u_start_gate.u_icg/GCLK`` no rising
arrival in ``shift``, so the registers behind that gate had no clock and the
mean arrival moved from 226.87 to 229.97 ps. The kit's clock gate has a fall
arc from ``CLK`` to ``GCLK`` under the condition ``(ENA) + (!ENA * SE)``. With
``SE`` held high that condition is true, and the timer then drops the gate's
unconditional arc, which alone passes the rising clock. Sign-off reads copies
of the sequential cells without that condition. The views' rules now write
such copies to ``build/handoff/liberty`` (10 conditions in each file), and the
hand-off sessions read them. ``shift`` then matched as ``func`` did.

Mean arrival
------------

The remaining 0.16 to 0.52 ps came from a different reference register.
OpenSTA alone cannot tell the SRAMs from registers, so the sign-off
command's SDC helper counted 4,456 clock pins on the lane, where sign-off
counts 4,447 register sinks, and its
mean was 226.87 ps against sign-off's 226.80 ps. The constraints are now
written in OpenROAD with the cells' and partitions' LEF, and each file picks
sign-off's reference register (``gen_walker[1].u_walker.stop_top_less[8]`` at
SS on the lane). The check itself stays in OpenSTA without LEF.

==========================================  ===================  ===================
Lane, largest port slack difference         ``func`` SS/TT/FF    ``shift`` SS/TT/FF
==========================================  ===================  ===================
Router's SPEF, project's constraints        9.26 ps (SS)         not run
OpenROAD SPEF, kit's sequential cells       0.16/0.46/0.52 ps    8.40/4.51/5.62 ps,
                                                                 slacks missing
OpenROAD SPEF, cells without the condition  0.16/0.46/0.52 ps    0.16/0.46/0.52 ps
Constraints written in OpenROAD             0.001 ps             0.001 ps
==========================================  ===================  ===================

Results
-------

Every level of both revisions passed against its ``--only slack`` run, in
both modes at all three corners::

  handoff-compare: tre func SS: 498 ports, 968 slacks, largest difference 0.001 ps, limit 1 ps
  handoff-compare: tre shift FF: 498 ports, 922 slacks, largest difference 0.001 ps, limit 1 ps
  handoff-check: tre_lane PASS, every port within 1.0 ps of sign-off in both modes at every corner
  handoff-check: tre_cellmgr PASS, every port within 1.0 ps of sign-off in both modes at every corner
  handoff-check: tre PASS, every port within 1.0 ps of sign-off in both modes at every corner
  handoff-check: tre_cellmgr_eco PASS, every port within 1.0 ps of sign-off in both modes at every corner
  handoff-check: tre_eco PASS, every port within 1.0 ps of sign-off in both modes at every corner

The lane, the base manager and the base top also passed against the release
build's whole sign-off runs (``HANDOFF_SIGNOFF_DIR`` set to that build's
``build/signoff``).

The reset ports' slacks against their bound of 1,066.7 ps in ``func`` were
equal in both. They give the engine's side of each reset wire, with the port
driver, 5% OCV and the synchronizer's setup:

=============  ===========  ===========  ===========
Reset          SS (ps)      TT (ps)      FF (ps)
=============  ===========  ===========  ===========
``rst_n``      220.4        142.3        100.1
``tb_rst_n``   96.8         64.0         47.3
=============  ===========  ===========  ===========

Failing inputs
--------------

``make test-handoff-check`` moves the first ``-max`` input budget of the
lane's ``func`` SS file by 5 ps and fails the comparison, as it must::

  changed: set_input_delay 891.689 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {cfg_enable in_v
  handoff-compare: tre_lane func SS, budget moved by 5 ps: 361 ports, 722 slacks, largest difference 5.000 ps, limit 1 ps
    FAIL max cfg_enable: sign-off 155.38 ps, hand-off views 150.38 ps
  test-handoff-check: PASS, the moved budget fails the comparison

The same file put in place of the view made ``make handoff-check-tre_lane``
fail (``FAIL in func:ss``, 199 slacks), and the view was then restored. A copy
without ``rel_valid`` in its output budgets failed on the missing port::

  FAIL max rel_valid: no slack from the hand-off views
  FAIL min rel_valid: no slack from the hand-off views

Shift views
-----------

The ``shift`` views carry the same arcs as the functional ones. The
functional views already hold setup and hold arcs on every ``scan_in`` and a
clock-to-output arc on every ``scan_out``, and neither mode has arcs on
``scan_en`` or ``test_mode``, which both hold constant. At the top the resets
change most, because ``test_mode`` bypasses their synchronizers (largest table
values, SS):

==========================  ==========  ==========
Arc                         ``func``    ``shift``
==========================  ==========  ==========
``rst_n`` setup             -98.0 ps    176.6 ps
``tb_rst_n`` setup          47.0 ps     621.7 ps
``scan_in[25]`` setup       -99.8 ps    -107.4 ps
==========================  ==========  ==========

The partitions' ``shift`` views differ from their functional ones by at most
7.5 ps, on scan inputs.

Not checked
-----------

- The ECO levels were compared with their ``--only slack`` runs alone, since
  the release build's whole runs of them had not finished.
- Ports that neither side times are not compared: ``scan_en`` and
  ``test_mode`` under case analysis, and the lane's five unread descriptor
  bits.
- The plain SDC was read only by OpenSTA and OpenROAD.
- No chip-level timing on the Liberty views was run, so the advice for the
  reset pins there is not tried.
- The top's sign-off times its ``shift`` mode on the partitions' functional
  views, as before. The partitions' ``shift`` views are read only by the
  top's ``shift`` views.
