# Engine top clock balance

# Read a partition's insertion delay at a clock slew: the mean latency of
# its registers, which the log of its view gives at the view's own pin
# slew, moved by the slope of the view's clock tree path table. A placed
# abstract has an ideal clock and no such log, and counts as zero.
proc view_insertion {file slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0} { error "no clk pin in $file" }
  set at [string first "timing_type : min_clock_tree_path" $text $start]
  if {$at < 0} { error "no min_clock_tree_path on clk in $file" }
  if {![regexp -start $at {cell_rise\(([^)]*)\)\s*\{\s*values\(\s*"([^"]+)"} $text -> template table]} {
    error "unreadable min_clock_tree_path in $file"
  }
  set table [split $table ,]
  set log [regsub {\.lib$} $file .log]
  if {![file exists $log]} {
    if {[tcl::mathfunc::max {*}$table] == 0} { return 0.0 }
    error "no log $log beside the view"
  }
  set channel [open $log]
  set log_text [read $channel]
  close $channel
  if {![regexp {clock insertion ([-0-9.]+) ps} $log_text -> mean]} { error "no clock insertion in $log" }
  if {[llength $table] == 1} { return $mean }
  set template_at [string first "lu_table_template($template)" $text]
  if {$template_at < 0 || ![regexp -start $template_at {index_1\(\s*"([^"]+)"} $text -> index]} {
    error "no index of $template in $file"
  }
  return [expr {$mean + [interpolate [split $index ,] $table $slew] - [lindex $table 0]}]
}

proc interpolate {index table x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $table $i]
  set y1 [lindex $table [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# Find the view that a corner read for a master
proc view_file {master scene} {
  set corner [lindex [split $scene _] end]
  foreach lib $::env(BLOCK_LIBS) {
    if {![string match "*/$master*" $lib]} { continue }
    set own [regsub {_ss\.lib$} $lib "_[string tolower $corner].lib"]
    if {[file exists $own]} { return $own }
    return $lib
  }
  error "no timing view of $master in BLOCK_LIBS"
}

# Read the arrival of the rising clock edge at a pin, midway between
# early and late
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at $pin in scene $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Offset of a partition's registers from the top's: positive where the
# partition is clocked early
proc partition_offset {name corner top_mean} {
  set inst [[ord::get_db_block] findInst $name]
  set pin [get_pins $name/clk]
  set slew [get_property $pin slew_max]
  set insertion [view_insertion [view_file [[$inst getMaster] getName] $corner] $slew]
  set arrival [pin_arrival $name/clk $corner]
  return [list [expr {$top_mean - $arrival - $insertion}] $arrival $insertion]
}

proc top_register_means {} {
  set means {}
  dict for {corner pins} [::clock_arrival::sinks core_clk] {
    set times [dict values $pins]
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# The first level of the top's own tree: the loads of the root buffer's
# net other than the partitions' trunks
proc top_tree_heads {} {
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
      set root [$iterm getInst]
    }
  }
  set heads {}
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
      lappend heads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {![llength $heads]} { error "the root buffer drives no level of the top's tree" }
  return [list $root $heads]
}

# Add delay buffers ahead of some load pins, one at a time while the side
# is early by over half a buffer's delay. early_by returns how much.
proc delay_side {label load_pin location early_by} {
  global clock_delay_buffer clock_delay_step clock_delay_limit
  set added 0
  set step $clock_delay_step
  set early [{*}$early_by]
  lassign $location x y
  while {$early >= $step / 2.0 && $added < $clock_delay_limit} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $load_pin] \
      -location [list $x [expr {$y + 0.27 * $added}]] -buffer_name clock_delay_${label}_ -net_name clock_delay_${label}_
    estimate_parasitics -placement
    incr added
    set last $early
    set early [{*}$early_by]
    set step [expr {max(1.0, $last - $early)}]
  }
  flow_note [format "clock delay ahead of %s: %d buffers, %+.1f ps left" $label $added $early]
  return $added
}

# The functional scenes that the balance reads: the slow one, where setup
# binds, and the fast one, where hold does
proc balance_scenes {} {
  set scenes [dict keys [top_register_means]]
  return [list [lsearch -inline $scenes func_SS] [lsearch -inline $scenes func_FF]]
}

# Offset of a partition's mean register from the top's, taken midway
# between the slow and the fast corner. The trunks' wires scale less
# between corners than the top's deeper tree, so a partition in step at
# SS is early at FF, where that early arrival costs hold cells on every
# path out of it.
proc balance_offset {name} {
  set means [top_register_means]
  set sum 0.0
  foreach scene [balance_scenes] {
    set sum [expr {$sum + [lindex [partition_offset $name $scene [dict get $means $scene]] 0]}]
  }
  return [expr {$sum / 2.0}]
}

# How early the top's registers are against the latest partition
proc top_early_by {} {
  global clock_partitions
  set early 0.0
  foreach name $clock_partitions {
    set early [expr {max($early, -[balance_offset $name])}]
  }
  return $early
}

# How early one partition's mean register is against the top's
proc partition_early_by {name} {
  return [balance_offset $name]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]]]
}

set block [ord::get_db_block]
estimate_parasitics -placement

# Delay the top's tree at its root until its registers meet the latest
# partition's, then each partition at its pin until it meets the top's,
# both midway between the corners.
# A buffer at a partition's pin adds more than the step expected, so a
# partition can end up to one buffer past the top's registers.
lassign [top_tree_heads] root heads
lassign [pin_location [$root findITerm Y]] root_x root_y
delay_side top $heads [list $root_x [expr {$root_y + 1.0}]] top_early_by
foreach name $clock_partitions {
  lassign [pin_location [[$block findInst $name] findITerm clk]] pin_x pin_y
  delay_side $name $name/clk [list $pin_x [expr {$pin_y - 2.0}]] [list partition_early_by $name]
}
detailed_placement

# Report the balance at every corner
estimate_parasitics -placement
set means [top_register_means]
set balance_file $build_dir/cts/clock_balance.rpt
file mkdir [file dirname $balance_file]
set channel [open $balance_file w]
set worst 0.0
dict for {corner top_mean} $means {
  foreach name $clock_partitions {
    lassign [partition_offset $name $corner $top_mean] offset arrival insertion
    if {abs($offset) > abs($worst)} { set worst $offset }
    set line [format "corner %s partition %-9s pin_arrival_ps %6.1f insertion_ps %6.1f registers_ps %6.1f top_registers_mean_ps %6.1f offset_ps %+6.1f" \
      $corner $name $arrival $insertion [expr {$arrival + $insertion}] $top_mean $offset]
    puts $channel $line
    flow_note $line
  }
}

# Check that tb_clk reaches its registers through a tree of its own
set tb_port_net [[$block findBTerm tb_clk] getNet]
set direct 0
foreach iterm [$tb_port_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr direct }
}
puts $channel [format "worst_offset_ps %+.1f limit_ps %.1f" $worst $clock_balance_limit]
close $channel
if {$direct > 0} { error "$direct tb_clk registers hang on the port's net without a tree" }
flow_note [format "clock balance: worst offset %+.1f ps (limit %.1f ps)" $worst $clock_balance_limit]
if {abs($worst) > $clock_balance_limit} {
  error [format "the top's registers and a partition's are %+.1f ps apart, over %.1f ps" $worst $clock_balance_limit]
}
