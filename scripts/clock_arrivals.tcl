# Clock arrivals of a routed level

source [file join [file dirname [info script]] .. flow lib.tcl]
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl
set ::clock_tree_built 1
load_stage final SS
read_spef $::env(SPEF_FILE)

# Collect each sink with its arrival, place and driving cell
set sinks {}
dict for {corner pins} [::clock_arrival::sinks core_clk] {
  dict for {pin arrival} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set driver none
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver "[[$term getInst] getName] ([[[$term getInst] getMaster] getName])"
      }
    }
    lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $arrival [um $x] [um $y] $driver]
  }
}
if {![llength $sinks]} { error "no clock sinks found for core_clk" }

# Group the sinks by their driving cell
set groups [dict create]
foreach sink $sinks {
  dict lappend groups [lindex $sink 4] [lindex $sink 1]
}
set rows {}
dict for {driver times} $groups {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [list $driver [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Write the summary, the drivers by mean arrival and every sink
set times [lmap sink $sinks {lindex $sink 1}]
set channel [open $::env(ARRIVAL_REPORT) w]
puts $channel [format "%s core_clk at SS: %d sinks, mean %.1f ps, earliest %.1f ps, latest %.1f ps" $design \
  [llength $sinks] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
  [tcl::mathfunc::max {*}$times]]
puts $channel "\ndriver sinks mean_ps min_ps max_ps"
foreach row [lsort -real -decreasing -index 2 $rows] {
  puts $channel [format "%s %d %.1f %.1f %.1f" {*}$row]
}
puts $channel "\nsink arrival_ps x_um y_um driver"
foreach sink [lsort -real -decreasing -index 1 $sinks] {
  puts $channel [format "%s %.1f %.2f %.2f %s" {*}$sink]
}
close $channel
flow_note "wrote $::env(ARRIVAL_REPORT)"
