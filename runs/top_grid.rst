Top power grid within the deck's M7 widths
==========================================

The top's whole sign-off at commit ``0a8fe2b`` failed only in drc, with 210
markers of rule M7.W.2 (largest M7 width 0.64 um)::

  FAIL  drc  rule/M7.W.2: 210 markers

The M7 straps had been widened to 1.088 um, a pair every 5.4 um, to bring the
top's static drop from 7.2% to 1.19%. The deck allows M7 up to 0.64 um, and
rule M7.W.3 also refuses a width that is an even multiple of 32 nm, so the
widest legal strap is 0.608 um.

The partitions draw their current through their M6 straps, a pair every
5.4 um over their whole area, so the current climbs evenly over them, and M8
(2.0 um pairs every 6 um) carries it to the M9 straps under the bumps. The
straps are now 0.544 um (17 times 32 nm) with a pair every 2.7 um, half the
pitch of the partitions' M6 pins. That keeps 40% of M7 as before and doubles
the crossings with M6 and M8, and so the via arrays between them. M8, M9 and
the bump pads are unchanged. The grid is derived in the Plan document,
section Power.

=====================  =========================  =========================
Figure                 Before (0a8fe2b)           After (820182f)
=====================  =========================  =========================
M7 straps              1.088 um pairs at 5.4 um   0.544 um pairs at 2.7 um
drc                    210 markers of M7.W.2      no marker in any judged rule
Static drop, VDD       1.19% (limit 1.6%)         1.01% (7.06 mV)
Static drop, VSS       0.74%                      0.94% (6.56 mV)
=====================  =========================  =========================

The drop is sign-off's, at its power of the top's workload with each
partition at the power of its own whole run, from the bump pads of
``signoff/tre_bumps.toml``. The partitions' own drops (lane 0.240%, manager
0.185%) add to it, inside the specification's 2% per rail.
