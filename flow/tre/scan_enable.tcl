# Engine top scan enable repair

# Repair the slew of the scan enable tree. Placement builds it in clusters
# and keeps it from repair, but at the top its upper nets span the die and
# reach the partitions' scan_en pins, whose views allow 160 ps of slew.
set block [ord::get_db_block]
set scan_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [regexp {^(scan_en|scan_enable_l[0-9]+_[0-9]*)$} [$net getName]]} {
    $net setDoNotTouch 0
    lappend scan_nets [$net getName]
  }
}
flow_note "scan enable: [llength $scan_nets] nets opened to repair"
estimate_parasitics -placement

# The port is held by case analysis in both sign-off modes, and repair
# leaves such ports' nets alone unless told: without it the tree's upper
# nets reached 606 ps of slew
repair_design -case_ports

# Keep the repaired tree from later repairs again
foreach name $scan_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
set worst 0.0
foreach pin [get_pins -hierarchical */SE] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
foreach pin [get_pins {u_lane*/scan_en u_cellmgr/scan_en}] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
flow_note [format "scan enable: worst slew at a scan enable pin %.1f ps" $worst]
