# Clock gate placement

# Registers and macros that a clock gate's output reaches directly
proc clock_gate_loads {cell} {
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set net [[sta::sta_to_db_pin $output] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

# Move every clock gate to the centre of its loads, so that the tree
# below it is short and the gate hangs where its registers are
set block [ord::get_db_block]
set moved 0
set distance 0.0
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  set inst [sta::sta_to_db_inst $cell]
  set loads [clock_gate_loads $cell]
  if {![llength $loads]} { continue }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [inst_center $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  lassign [inst_center $inst] old_x old_y
  set distance [expr {$distance + [um [expr {abs($x - $old_x) + abs($y - $old_y)}]]}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
flow_note [format "moved %d clock gates to their loads' centres, %.1f um on average" $moved \
  [expr {$moved ? $distance / $moved : 0.0}]]

# Keep the level's barred gate cells out of the build, whose sizing
# would otherwise give the gates any threshold voltage
if {[info exists clock_gate_barred_cells]} {
  foreach pattern $clock_gate_barred_cells {
    set_dont_use [get_lib_cells -filter "is_clock_gate == 1" */$pattern]
  }
}
