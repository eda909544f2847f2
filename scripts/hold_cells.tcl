# Hold cells by endpoint class

# Counts the hold buffers that repair inserted (instances named hold<N>)
# in a stage of a level by what their chain serves: an SRAM input, a port
# of the level, a pin of a hardened partition, a scan input or a path
# between the level's own registers. A chain into a register counts by
# where its worst hold path starts at the fast corner: a port, a
# partition's pin or a register. Each chain counts once, in that order.
source [file join [file dirname [info script]] .. flow lib.tcl]
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl
set stage $::env(HOLD_STAGE)
set report_file $::env(HOLD_REPORT)
set design_name $design
set ::clock_tree_built 1
load_stage_scenes $stage
estimate_parasitics -placement
set block [ord::get_db_block]
set database [stage_path $stage odb]

# Class of the start of the worst hold path into a pin
proc start_class {iterm} {
  if {$iterm eq "NULL"} { return register }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { return register }
  set ends [find_timing_paths -to $pin -path_delay min -scenes {func_FF shift_FF} -group_path_count 1]
  if {![llength $ends]} { return register }
  set start [[lindex $ends 0] startpoint]
  set ::last_start [get_full_name $start]
  if {[string first / [get_full_name $start]] < 0} { return port }
  set cell [get_cells -of_objects $start]
  if {[get_property $cell is_macro]} {
    if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} { return sram }
    return partition
  }
  return register
}

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Class of one sink pin
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match fakeram* [$master getName]]} { return sram }
    return partition
  }
  if {[regexp {^SDF} [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} { return scan }
  return register
}

# Walk the chain from its first buffer: its ends and its start
proc chain_class {first} {
  set classes {}
  set net [input_net $first]
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { lappend classes port }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
          lappend classes sram_out
        } else {
          lappend classes partition
        }
      }
    }
  }
  set pending [list $first]
  set last_sink NULL
  set seen {}
  set size 0
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$inst getName]]} { continue }
    dict set seen [$inst getName] 1
    incr size
    set net [output_net $inst]
    if {$net eq "NULL"} { continue }
    if {[llength [$net getBTerms]]} { lappend classes port }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend pending $load
      } else {
        lappend classes [sink_class $iterm]
        set last_sink $iterm
      }
    }
  }
  foreach class {sram port partition scan} {
    if {$class in $classes} { return [list $class $size] }
  }
  return [list [start_class $last_sink] $size]
}

# Count every chain once, from the buffers whose input no hold buffer drives
set counts [dict create sram 0 port 0 partition 0 scan 0 register 0]
set chains [dict create sram 0 port 0 partition 0 scan 0 register 0]
set total 0
set placed 0
set details {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] \
      && ![string match DECAP* [$master getName]]} {
    incr placed
  }
  if {![is_hold $inst]} { continue }
  incr total
  set net [input_net $inst]
  set driver_is_hold 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { set driver_is_hold 1 }
    }
  }
  if {$driver_is_hold} { continue }
  set ::last_start ""
  lassign [chain_class $inst] class size
  dict incr counts $class $size
  dict incr chains $class
  lappend details [list $class $size [$inst getName] $::last_start]
}
set channel [open $report_file.chains w]
foreach entry $details { puts $channel [join $entry " "] }
close $channel

# Masters of the hold buffers
set masters [dict create]
foreach inst [$block getInsts] {
  if {[is_hold $inst]} { dict incr masters [[$inst getMaster] getName] }
}

set channel [open $report_file w]
puts $channel [format "design %s database %s" $design_name $database]
puts $channel [format "placed_cells %d hold_cells %d share_pct %.1f" $placed $total [expr {100.0 * $total / max($placed, 1)}]]
set counted 0
foreach class {sram port partition scan register} {
  puts $channel [format "class %-9s hold_cells %6d chains %5d" $class [dict get $counts $class] [dict get $chains $class]]
  incr counted [dict get $counts $class]
}
dict for {name count} $masters {
  puts $channel [format "master %-24s %6d" $name $count]
}
close $channel

# Every hold cell must fall in one chain
if {$counted != $total} {
  error "hold cells: $counted of $total lie in chains that start at a hold buffer's input; a loop or a gap in the walk"
}
puts "hold cells: [exec cat $report_file]"
