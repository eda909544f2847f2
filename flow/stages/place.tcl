# Placement repair and legalization

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl

load_stage 4_scan_stitch
set_layout_rules
set block [ord::get_db_block]

# Give scan enable its own buffer tree, in clusters by location, so that
# shift timing does not depend on the repair of functional nets
proc buffer_clusters {net fanout level} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center [$iterm getInst]] x y
      lappend sinks [list [$iterm getName /] $x $y]
    }
  }
  if {[llength $sinks] <= $fanout} { return 0 }
  set columns [expr {max(1, int(sqrt([llength $sinks] / double($fanout))))}]
  set per_column [expr {([llength $sinks] + $columns - 1) / $columns}]
  set sinks [lsort -integer -index 1 $sinks]
  set count 0
  for {set c 0} {$c < $columns} {incr c} {
    set column [lsort -integer -index 2 [lrange $sinks [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
    for {set i 0} {$i < [llength $column]} {incr i $fanout} {
      set group [lrange $column $i [expr {$i + $fanout - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach sink $group {
        lappend pins [lindex $sink 0]
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set location [list [um [expr {$sum_x / [llength $group]}]] [um [expr {$sum_y / [llength $group]}]]]
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pins] -location $location \
        -buffer_name scan_enable_l${level}_ -net_name scan_enable_l${level}_]
      [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet] setDoNotTouch 1
      incr count
    }
  }
  return $count
}

set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
set level 1
while {[set added [buffer_clusters $scan_enable 24 $level]] > 0} {
  flow_note "scan enable tree level $level: $added buffers"
  incr level
}

# Keep the tree's buffers at their size. Left free, the clock tree stage
# sized them down to BUFx2 and BUFx3, and the first level's inputs then
# reached 322 ps of slew at SS.
foreach inst [$block getInsts] {
  if {[string match scan_enable_l* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Leave the net from the pin to the top of the tree to repair, which
# buffers its wires across the die. Held, it reached 347 ps of slew at SS
# in the lane, over the 320 ps limit.
$scan_enable setDoNotTouch 0

# Put a buffer at every port, so that the level above drives and loads
# one known cell; clock and constant ports are left out
buffer_ports -inputs -outputs

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Add the spare cells for a later ECO
if {[info exists spare_module_pattern]} {
  source $flow_dir/stages/spares.tcl
}

detailed_placement
check_placement -verbose
report_design_area

# Join the supply pins of swapped, repair and spare cells
global_connect

# Stop on a cell whose supply pin reaches no net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$iterm getName /]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins reach no net, such as [lrange $unconnected 0 4]"
}
flow_note "every supply pin is connected"

# Route globally to measure congestion
global_route -allow_congestion -congestion_report_file $build_dir/place/congestion.rpt

save_stage place 5_place
write_verilog $build_dir/place/5_place.v
