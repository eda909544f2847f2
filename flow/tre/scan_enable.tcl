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

# Both sign-off modes hold scan_en by case analysis, so the timer gives
# its tree no slew and repair passes it by: take the case analysis off
# while the tree is repaired and measured, then read the constraints
# again. Under it the tree's upper nets reached 720 ps of slew. The
# tree is held from later repairs, so this one keeps 30% of the slew and
# load limits for the routed wires and cuts its wires at 80 um: the
# placed tree's upper nets span columns of the die, and with the limits
# alone two of them still read 540 ps once routed.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 80

# Keep the repaired tree from later repairs again
foreach name $scan_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
set worst 0.0
foreach pin [concat [get_pins -hierarchical */SE] [get_pins {u_lane*/scan_en u_cellmgr/scan_en}]] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
foreach name $scan_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    }
  }
}
read_scene_constraints
flow_note [format "scan enable: worst slew at a pin of its tree %.1f ps" $worst]
