# Clock subtree trim

# The builder balances its tree within its skew bound, and a branch that
# it left early tends to route earlier still. Each largest subtree whose
# registers all arrive over clock_trim_limit before the mean of the
# clock's registers is delayed at its input, one sized buffer at a time,
# while its latest register is early by over half a buffer.
source $flow_dir/stages/clock_pins.tcl
set block [ord::get_db_block]
set trim_scene [expr {[info exists clock_trim_scene] ? $clock_trim_scene : "func_SS"}]

# Drivers of a clock pin up to the port, nearest first
proc trim_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} { break }
    lappend chain $driver
    set input [clock_input $driver]
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  return $chain
}

# Mean arrival of a clock's registers, and the latest register under
# each buffer and gate with that buffer's or gate's parent
proc trim_subtrees {clock} {
  global trim_scene
  set registers [dict get [::clock_arrival::sinks $clock] $trim_scene]
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  set latest [dict create]
  set parent [dict create]
  dict for {pin arrival} $registers {
    set iterm [sta::sta_to_db_pin $pin]
    set below ""
    foreach inst [trim_chain $iterm] {
      set name [$inst getName]
      if {![dict exists $latest $name] || [lindex [dict get $latest $name] 0] < $arrival} {
        dict set latest $name [list $arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      if {$below ne ""} { dict set parent $below $name }
      set below $name
    }
  }
  return [list $mean $latest $parent]
}

# Pick the largest early subtrees
estimate_parasitics -placement
set early {}
foreach clock $clock_trim_clocks {
  lassign [trim_subtrees $clock] mean latest parent
  set count 0
  dict for {name entry} $latest {
    set limit [expr {$mean - $clock_trim_limit}]
    if {[lindex $entry 0] > $limit} { continue }
    if {[dict exists $parent $name] && [lindex [dict get $latest [dict get $parent $name]] 0] <= $limit} { continue }
    lappend early [list $clock $name]
    incr count
  }
  flow_note [format "clock trim: %s registers mean %.1f ps, %d subtrees over %.1f ps early" \
    $clock $mean $count $clock_trim_limit]
}

# Delay each at its input
set index 0
foreach entry $early {
  lassign $entry clock name
  lassign [trim_subtrees $clock] target latest parent
  lassign [dict get $latest $name] arrival probe
  set inst [$block findInst $name]
  set input [clock_input $inst]
  set input_pin "[$inst getName]/[[$input getMTerm] getName]"
  lassign [$inst getLocation] x y
  set step $clock_delay_step
  set added 0
  set gap [expr {$target - $arrival}]
  while {$gap >= $step / 2.0 && $added < $clock_delay_limit} {
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $input_pin] \
      -location [list [um $x] [expr {[um $y] + 0.27 * $added}]] \
      -buffer_name clock_trim_${index}_ -net_name clock_trim_${index}_]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    set last $gap

    # Size the buffer, since ahead of a large clock gate the delay buffer
    # alone takes twice what a subtree is early
    set best ""
    foreach size [lsort -unique [concat $clock_delay_buffer $clock_buffers]] {
      $buffer_inst swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set trial [expr {$target - [clock_pin_arrival $probe $trim_scene]}]
      if {$best eq "" || abs($trial) < abs([lindex $best 0])} { set best [list $trial $size] }
    }
    $buffer_inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    set gap [lindex $best 0]

    # Take the buffer out again where no size brings the subtree closer
    if {abs($gap) >= abs($last)} {
      set buffer_net [[clock_input $buffer_inst] getNet]
      set inserted_net [$input getNet]
      $input disconnect
      $input connect $buffer_net
      odb::dbInst_destroy $buffer_inst
      odb::dbNet_destroy $inserted_net
      estimate_parasitics -placement
      set gap $last
      break
    }
    incr added
    set step [expr {max(1.0, $last - $gap)}]
  }
  flow_note [format "clock trim: %s, latest register %.1f ps early, %d buffers, %+.1f ps left" $name \
    [expr {$target - $arrival}] $added $gap]
  incr index
}
detailed_placement
estimate_parasitics -placement
