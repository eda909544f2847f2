Lane clock tree and the flow mode's scan enable
===============================================

The first clock tree of the lane left setup at -113.5 ps in the flow mode,
with 2,489 failing endpoints, after repair had resized 4,330 cells (3,048 of
them to another threshold voltage)::

  final |  164 | 4330 | 84 | 0 | 0 | +0.2% | -113.309 | -62367.8 | 2489 | gen_walker\[2\].u_walker.u_slot_gate.u_icg/SE

The flow mode leaves ``scan_en`` and ``test_mode`` free, so that shift paths
get hold repair, and times them at the functional period. Once the tree was
built, the clock gates were clocked about 110 ps ahead of the registers'
mean, and the scan enable, budgeted from the mean, reached the gates' and the
scan flops' enables too late. Neither path is real: both pins hold still in
operation and toggle at the 100 MHz shift clock, where the shift mode gives
them half a period. The repair had spent itself on them. The one real miss,
the context SRAM's address at func SS (-41.3 ps), ran through three hold
buffers that the hold repair had put in front of the SRAM pin.

The layout sessions in the flow mode now take setup from ``scan_en`` and
``test_mode`` off. Hold on those paths stays, and sign-off still times both
pins in the shift mode.

====================  ==================  =================  ==================
Step                  Setup, flow mode    Setup, func SS     Hold, func FF
====================  ==================  =================  ==================
Before                -113.5 ps           -41.3 ps           not run
After                 +30.0 ps            +30.0 ps           +7.8 ps
====================  ==================  =================  ==================

The figures are the tree stage's, on placement parasitics. The lane's RTL was
being changed in the working tree meanwhile, and synthesis ran again before
each of the runs. Every netlist had 16,438 cells and 4,444 flops (against
16,331 and 4,421 at the last placed row of the run table), so the two columns
of "Before" come from two builds of the same flow, and func FF hold was not
reported for them.
