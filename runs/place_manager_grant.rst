Manager after the grant count moved to the pins
===============================================

The testbench found ``FREE_COUNT`` four low whenever ``grant_ready`` was low,
and after a core reset four stale returns were taken in and granted twice.
The two pointer pairs in the top's grant register counted as granted. The top
now reports the pointers taken at its pins on a new manager input,
``grant_taken``, and the manager counts a grant only then.

The first placement after that change missed, first on the new input, which
fed the held count's adder straight from the pin, and then on ``rst_n``, which
fanned out to about 1,300 control flops through the 394.7 ps left inside::

  Startpoint: grant_taken[0] (input port clocked by core_clk)
  Endpoint: held_count[13]$_SDFF_PP1_
  mode func worst_setup_slack_ps -51.4 total_negative_slack_ps -158.2 failing_endpoints 5

  Startpoint: rst_n (input port clocked by core_clk)
  Endpoint: bank_ce[3]$_SDFF_PP0_
  mode func worst_setup_slack_ps -63.6 total_negative_slack_ps -382.6 failing_endpoints 29

Both now start at a flop next to the pin. The run also showed that no stage
had connected the supply pins of cells added after the floorplan (6,739 pins
on the lane); placement now runs the global connection again and stops if
any supply pin still reaches no net.

===========================  ============  ===============  ==========
Step                         WNS           TNS              Failing
===========================  ============  ===============  ==========
grant_taken from the pin     -51.4 ps      -158.2 ps        5
rst_n from the pin           -63.6 ps      -382.6 ps        29
both registered              +18.2 ps      0                0
===========================  ============  ===============  ==========

The testbench runs ``config``, ``core_reset``, ``ecc``, ``workload``,
``full_rate`` and ``overlap`` passed on the changed RTL.
