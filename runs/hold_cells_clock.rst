Hold cells and the top's clock plan
===================================

About 22,000 of the engine's 127,900 placed cells were hold buffers: 4,235 in
each lane (18% of its cells), 470 in the manager and 4,568 at the top. Four
causes were found, each in the scripts or the reports.

- The flow's dont-use pattern ``*xp*`` also barred the kit's delay cells
  HB1xp67 to HB4xp67, so hold repair strung BUFx2 and BUFx4 cells, which
  delay 13 to 19 ps at FF against 34 to 41 ps for HB4xp67.
- Scan chains were stitched by place before the tree was built. 1,655 of the
  lane's 4,453 scan inputs needed a cell, because the flop before them sat on
  another leaf of the tree.
- The top's builder balanced its registers to each partition's latest
  register plus the tree's way to its pin, which put them 497 ps down the tree
  at SS. 5% OCV on that latency set the hold delay at every top port and
  partition boundary.
- Hold was repaired on global routes, where the top's hold read up to 40 ps
  worse at FF than on the extracted wires. That repair put 2,718 hold cells
  into the top where the repair on extracted wires, tried in a scratch run of
  the same placement, needed about 1,250.

The fixes: hold repair alone may use HB1xp67 to HB4xp67 (RVT), and the other
repairs never see them. Each chain is reordered after the tree so that flops
on one leaf follow each other (lane: 3,121 leaf runs to 1,105; top: 3,011 to
397). The top's builder clocks only the top's registers, and each partition
gets a repeater trunk from under the clock port, balanced midway between SS
and FF against the top's registers (Plan document, section Top clock tree).
Hold is repaired after the tree and on the extracted wires, in every
sign-off mode at SS and FF. The SRAM clock stays on its leaf: an earlier
clock would take part of the SRAM inputs' 55 ps of hold, but the link banks'
write data has only +35 ps of setup after the tree.

The repair on extracted wires with every mode loaded then exposed two slew
faults that the flow mode had hidden: the nets that ``test_mode`` and
``scan_en`` drive are constant under both sign-off modes' case analysis, so
the timer gave them no slew and repair passed them by. The lane's sign-off
read 360 to 392 ps on the ``test_mode`` inverter in front of the SRAM enables,
and the top's scan enable tree reached 720 ps, against Liberty's 320 ps. Both
are now repaired with the case analysis taken off, the scan enable tree with
its wires cut at 80 um.

=========================  ====================  ====================  ====================
Figure                     Lane                  Manager               Top
=========================  ====================  ====================  ====================
Hold cells, before         4,235                 470                   4,568
Hold cells, after          1,793                 176                   2,275
Placed cells, before       23,057                6,830                 28,844
Placed cells, after        20,802                6,601                 24,921
Setup, func SS, after      +48.0 ps              +132.3 ps             +136.5 ps
Hold, func FF, after       +18.1 ps              +16.4 ps              +12.7 ps
=========================  ====================  ====================  ====================

Over the engine the hold cells fell from 21,978 to 9,623 and the placed cells
from 127,902 to 114,730. The Plan document, section Repair and hold cells,
gives them by endpoint class (``make hold-cells``). The top's
register-to-register class grew from 395 to 844: the two registers of each
two-entry skid buffer in the merger's capture stage, the register file's reply
and the distributor's input sit behind different clock gates, and the builder
now balances a tree of the top's registers alone.

The top's clock, before and after, at SS: registers 496.6 ps and 390.1 ps down
the tree, spread 21.5 ps and 20.3 ps; partition offsets -5.4 to +5.5 ps and
-5.7 to +17.9 ps (FF: -11.7 to +3.5 ps). The lane's tree: the builder's own
skew is 18.7 ps against its bound of 30 ps. Sign-off's figure of 48 ps came
from the flow before these changes; the whole run's figure is in the run
table.

"Before" is the flow of commit ``33d6740`` built again on this machine, which
reproduced that commit's layouts and cell counts exactly; "after" is the flow
of commit ``9584018``. Timing is the flow's own, on extracted wires.
