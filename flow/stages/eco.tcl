# Functional ECO on the routed database

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl
source $flow_dir/$design/eco.tcl
source $flow_dir/stages/detail_route.tcl

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $::env(ECO_BASE_DB)
read_constraints
set_layout_rules
set block [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $eco_dir $build_dir/route
file delete -force $eco_dir/frozen_except.toml
flow_note "loaded the base database $::env(ECO_BASE_DB)"

# Write the cells and ports for the planner, names as the database holds them
set channel [open $eco_dir/layout_cells.tsv w]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
  }
  lassign [$inst getLocation] x y
  puts $channel [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus] \
    [$inst isDoNotTouch] [join $pins " "]] "\t"]
}
close $channel
set channel [open $eco_dir/layout_ports.tsv w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $channel [join [list [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]] "\t"]
}
close $channel

# Write the planner's settings
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set sources {}
foreach {port expression} $eco_port_sources {
  lappend sources "[json_string $port]: [json_string $expression]"
}
set channel [open $eco_dir/settings.json w]
puts $channel "\{\"prefix\": [json_string $eco_module_prefix], \"clock_port\": [json_string $eco_clock_port],"
puts $channel " \"inverter\": [json_string $eco_inverter],"
puts $channel " \"port_sources\": \{[join $sources ",\n  "]\}\}"
close $channel

# Plan the patch: the new gates, the pins that move to them, and the old
# gates that may go
set liberty_files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*]]
exec python3 $flow_dir/stages/eco_plan.py --cells $eco_dir/layout_cells.tsv --ports $eco_dir/layout_ports.tsv \
  --settings $eco_dir/settings.json --base-module $::env(ECO_BASE_MODULE) --new-module $::env(ECO_NEW_MODULE) \
  --liberty {*}$liberty_files --out $eco_dir/patch.tcl >@ stdout 2>@ stderr
source $eco_dir/patch.tcl

# Clear the rows for new cells, and let the router work on the changes alone
remove_fillers
global_route -start_incremental

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name]} { error "the patch names net $name, which the database lacks" }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# Place each new gate at the mean of what it connects to, found in a few
# rounds since gates also connect to each other
set region_x 0
set region_y 0
foreach name $eco_patch_region {
  lassign [inst_center [$block findInst $name]] x y
  set region_x [expr {$region_x + $x}]
  set region_y [expr {$region_y + $y}]
}
set region_x [expr {$region_x / [llength $eco_patch_region]}]
set region_y [expr {$region_y / [llength $eco_patch_region]}]
set net_gates [dict create]
foreach gate $eco_patch_gates {
  lassign $gate tag master pins
  set position($tag) [list $region_x $region_y]
  foreach {pin name} $pins { dict lappend net_gates $name $tag }
}
for {set round 0} {$round < 4} {incr round} {
  foreach gate $eco_patch_gates {
    lassign $gate tag master pins
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {pin name} $pins {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[lsearch -exact $eco_patch_region [[$iterm getInst] getName]] >= 0} { continue }
          lassign [inst_center [$iterm getInst]] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      foreach other [dict get $net_gates $name] {
        if {$other eq $tag} { continue }
        lassign $position($other) x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} { set position($tag) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}

# Give each gate the nearest unused spare of its master, nearest pairs
# first, and a new cell where the spares of that master run out
set spares [dict create]
foreach inst [$block getInsts] {
  if {![string match $eco_spare_pattern [$inst getName]]} { continue }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { dict lappend spares [[$inst getMaster] getName] $inst }
}
set pairs {}
foreach gate $eco_patch_gates {
  lassign $gate tag master pins
  lassign $position($tag) gx gy
  if {![dict exists $spares $master]} { continue }
  foreach spare [dict get $spares $master] {
    lassign [inst_center $spare] sx sy
    lappend pairs [list [expr {abs($gx - $sx) + abs($gy - $sy)}] $tag $spare]
  }
}
array set cell_of {}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance tag spare
  if {[info exists cell_of($tag)] || [lsearch -exact $taken $spare] >= 0} { continue }
  set cell_of($tag) $spare
  lappend taken $spare
}

# Wire the gates: a spare leaves its tie net, a new cell is created
set new_cells {}
set spares_used {}
set touched_nets {}
set index 0
foreach gate $eco_patch_gates {
  lassign $gate tag master pins
  if {[info exists cell_of($tag)]} {
    set inst $cell_of($tag)
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend touched_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
    lappend spares_used [$inst getName]
  } else {
    while {[$block findInst eco_$index] ne "NULL"} { incr index }
    set flavored [regsub {_[A-Z]+$} $master _$eco_new_cell_flavor]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $flavored] eco_$index]
    lassign $position($tag) x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
  }
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { error "[$inst getName]/$pin is still connected" }
    $iterm connect [find_net $name]
    lappend touched_nets $name
  }
}
flow_note "[llength $spares_used] spares used, [llength $new_cells] new cells"

# Move the loads of the old outputs, and the registers' next state
foreach move $eco_patch_moves {
  lassign $move inst_name pin name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [find_net $name]
  lappend touched_nets $name
}
flow_note "[llength $eco_patch_moves] pins moved to the new gates"

# Remove the old gates that nothing reads any more, in rounds, since each
# removal can leave its drivers unread
set removed {}
set changed 1
while {$changed} {
  set changed 0
  foreach name $eco_patch_region {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set read 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} { continue }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { set read 1 }
      }
      if {[llength [$net getBTerms]]} { set read 1 }
    }
    if {$read} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend touched_nets [$net getName] }
    }
    odb::dbInst_destroy $inst
    lappend removed $name
    set changed 1
  }
}
set kept [expr {[llength $eco_patch_region] - [llength $removed]}]
flow_note "[llength $removed] old gates removed, $kept kept for other readers"

# Drop nets left without pins, and the wires of every net whose pins changed
set rerouted 0
set dropped 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    set lone [lindex [$net getITerms] 0]
    if {$lone ne "" && [$lone isOutputSignal]} {
      set driver [$lone getInst]
      set held_flag [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $lone disconnect
      $driver setDoNotTouch $held_flag
      odb::dbNet_destroy $net
      incr dropped
      continue
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
flow_note "$rerouted nets to route anew, $dropped nets dropped"

# Legalize the new cells alone: every other cell is locked meanwhile
global_connect
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} { continue }
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set before {}
foreach inst $new_cells { lappend before [$inst getLocation] }
detailed_placement
foreach {inst status} $held { $inst setPlacementStatus $status }
set largest 0.0
foreach inst $new_cells start $before {
  lassign $start x0 y0
  lassign [$inst getLocation] x1 y1
  set largest [expr {max($largest, [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]])}]
}
check_placement -verbose
flow_note [format "new cells legalized, the farthest %.2f um from its mean position" $largest]

# Route the changed nets
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_eco.rpt
estimate_parasitics -global_routing
flow_note [format "global route: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set markers [route_in_detail $build_dir/route/drc_eco.rpt]
flow_note "detailed route: $markers markers"

# Stop on a signal net of two or more pins that has no wire
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
if {[llength $open_nets]} { error "[llength $open_nets] nets have no wire, such as [lrange $open_nets 0 4]" }
flow_note "every signal net of two or more pins has its wire"
save_stage route 7_route
if {$markers > 0} { error "the ECO's route left $markers markers, see $build_dir/route/drc_eco.rpt" }

# Record the changes for the run record
set channel [open $eco_dir/changes.txt w]
puts $channel "spares_used [llength $spares_used] [lsort -dictionary $spares_used]"
set names {}
foreach inst $new_cells { lappend names [$inst getName] }
puts $channel "cells_added [llength $new_cells] $names"
puts $channel "cells_removed [llength $removed] $removed"
puts $channel "pins_moved [llength $eco_patch_moves]"
puts $channel "nets_rerouted $rerouted"
puts $channel "router_markers $markers"
close $channel

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route/7_route.spef
read_spef $build_dir/route/7_route.spef
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
flow_note [format "extracted: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# Repair setup under the ECO margin on the new logic alone: every other cell is
# held, and cells change threshold voltage or size within their footprint
# only, so that no wire moves
set swapped {}
if {$setup_slack < $eco_setup_margin} {
  set held {}
  foreach inst [$block getInsts] {
    lappend held $inst [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
  set eco_cells $new_cells
  foreach name $spares_used { lappend eco_cells [$block findInst $name] }
  set masters {}
  foreach inst $eco_cells {
    $inst setDoNotTouch 0
    lappend masters [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin $eco_setup_margin -match_cell_footprint -skip_cell_moves -skip_placing_again \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_remap -skip_last_gasp
  foreach {inst flag} $held { $inst setDoNotTouch $flag }
  foreach inst $eco_cells master $masters {
    if {[[$inst getMaster] getName] ne $master} { lappend swapped "[$inst getName]:$master>[[$inst getMaster] getName]" }
  }
  set setup_slack [sta::worst_slack -max]
  flow_note [format "repaired the new logic: %d cells changed master, setup %.1f ps" [llength $swapped] $setup_slack]
}
set channel [open $eco_dir/changes.txt a]
puts $channel "masters_changed [llength $swapped] $swapped"
close $channel

# Stop where a check is still short, since hold repair would add cells and
# routes that this stage does not script
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  error [format "the ECO leaves setup %.1f ps and hold %.1f ps on the extracted wires" $setup_slack $hold_slack]
}
flow_note "every check meets its margin on the extracted wires"
save_stage route 7_repair

# Write the removed cells as the sign-off's frozen exceptions. The new cells
# need none, because each was created under a name that the base lacks.
# TOML's basic strings escape as JSON's do.
set channel [open $eco_dir/frozen_except.toml w]
puts $channel "# Base cells that the ECO removed"
puts $channel "\[frozen\]"
puts $channel "except = \["
foreach name [lsort -dictionary $removed] {
  puts $channel "  [json_string $name],"
}
puts $channel "\]"
close $channel
flow_note "wrote [llength $removed] frozen exceptions to $eco_dir/frozen_except.toml"
