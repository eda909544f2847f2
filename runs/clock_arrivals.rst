Clock arrivals of the lane and the top
======================================

Sign-off read a clock skew of 44.3 ps at the lane and 91.2 ps at the top on
the layouts of commit ``7101606``, against 26.6 ps and 39.7 ps on the layouts
before the timeout change. ``make clock-arrivals-tre_lane`` and
``make clock-arrivals-tre`` list the arrival of every ``core_clk`` sink of
those layouts at SS, with the cell that drives it. The reports are read here,
and no layout was changed.

Top
---

::

  tre core_clk at SS: 4412 sinks, mean 402.3 ps, earliest 372.0 ps, latest 465.1 ps
  driver sinks mean_ps min_ps max_ps
  clkbuf_leaf_1__05133_ (BUFx8_ASAP7_75t_L) 16 464.9 464.4 465.1
  ...
  clkbuf_leaf_6__05133_ (BUFx8_ASAP7_75t_L) 16 460.3 460.1 460.4
  clkbuf_leaf_36_clk (BUFx8_ASAP7_75t_L) 9 445.3 445.0 446.1

All of the 128 latest registers are lane 0's descriptor buffer in the
distributor, behind the clock gate
``u_distributor.g_lane[0].u_buffer.g_gated.u_main_gate.u_icg`` (net
``_05133_`` and its eight leaves). They arrive 60 ps after the same registers
of lanes 1 to 3 (402.7 to 407.0 ps on average). The gate stands at
(97.0, 164.2) um, north of the lanes, but the tree builder drives it from
``clkbuf_leaf_6_clk`` at (112.2, 86.1) um, 79 um south of it, over an
unbuffered wire of 37.5 fF. The gate's stage then takes 101.9 ps at SS,
against 24.6 ps for lane 1's gate, which hangs on a leaf beside it.

Fix for a later layout: tap lane 0's distributor gate from a leaf of the
trunk north of the lanes, as the other three are, or buffer its input wire,
in the top's clock script after the tree is built. The ports' skew (46.3 ps,
28.1 ps in ``func`` at SS) stays within its bound, since these registers are
not port registers.

Lane
----

::

  tre_lane core_clk at SS: 4456 sinks, mean 229.4 ps, earliest 205.0 ps, latest 274.4 ps

The registers span 205.0 to 250.9 ps. The SRAMs' clock pins, which the flow
hangs on copies of nearby leaves after the tree, come later (up to 274.4 ps)
and count as macros. Both ends of the registers' span are behind clock gates.
The earliest are walker 0's word gate (``u_word_gate``, net ``_04981_``,
205 to 208 ps), and the latest are walker 2's start gate (``u_start_gate``,
net ``_04970_``, 250 ps). The tree builder does not balance gated branches
against each other. 21 of the lane's 38 clock gates are SLVT cells in the
routed layout, both of these among them, which shortens their branches. The
share of the 46 ps that the SLVT gates cause was not measured.

Not done
--------

Neither fix was made, because each changes a layout that has passed the
release bars and would need the whole sign-off of both revisions again. Both
skews are within the sign-off command's bounds.
