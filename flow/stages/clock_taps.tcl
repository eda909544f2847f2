# Clock sink taps

# The placement estimate prices a long clock wire well under its routed
# delay when the router leads it round a block. This happens to a net
# whose driver stands in a channel between two sinks far apart on either
# side of it: the router reaches one of them through the other's strip.
# Such a net is split, the sinks on one side going to a copy of the
# driver beside it. A clock gate or register whose wire or stage is out
# of line with its peers' is then moved to a buffer of its own tree and
# gating nearby whose output arrives with it, or else to a copy of its
# driver. Each copy is sized so that its sinks keep their arrival.
source $flow_dir/stages/clock_pins.tcl
set block [ord::get_db_block]
set tap_scene [expr {[info exists clock_tap_scene] ? $clock_tap_scene : "func_SS"}]
estimate_parasitics -placement

proc tap_arrival {pin} {
  global tap_scene tap_arrivals
  if {![info exists tap_arrivals($pin)]} { set tap_arrivals($pin) [clock_pin_arrival $pin $tap_scene] }
  return $tap_arrivals($pin)
}

proc measure_again {} {
  global tap_arrivals
  estimate_parasitics -placement
  array unset tap_arrivals
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return "" }
  set name [$master getName]
  if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} { return gate }
  if {[regexp {^(SDF|DFF)} $name]} { return register }
  if {[regexp {^BUF} $name]} { return buffer }
  return ""
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc net_driver_term {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Drivers from a net up to the clock port, nearest first
proc ancestry {net} {
  set chain {}
  while {1} {
    set driver [net_driver_term $net]
    if {$driver eq "NULL"} { return $chain }
    set inst [$driver getInst]
    lappend chain [$inst getName]
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $chain }
    set net [$input getNet]
  }
}

proc gates_of {chain} {
  set block [ord::get_db_block]
  return [lmap name $chain {
    if {![string match ICG* [[[$block findInst $name] getMaster] getName]]} { continue }
    set name
  }]
}

# Buffers and gates that an instance clocks, itself included
proc downstream {inst} {
  set found [list [$inst getName]]
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [output_term $current]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [$load getName] in $found} { continue }
      if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
        lappend found [$load getName]
        lappend pending $load
      }
    }
  }
  return $found
}

proc offset {from to} {
  lassign [inst_center $from] x0 y0
  lassign [inst_center $to] x1 y1
  return [list [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
}

proc distance {from to} {
  lassign [offset $from $to] dx dy
  return [expr {abs($dx) + abs($dy)}]
}

# Side of a sink as seen from its driver, along its longer offset
proc side {from to} {
  lassign [offset $from $to] dx dy
  if {abs($dy) >= abs($dx)} { return [expr {$dy > 0 ? "north" : "south"}] }
  return [expr {$dx > 0 ? "east" : "west"}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Move sinks to a copy of their driver placed beside it, sized from the
# tree's buffers so that the moved sinks keep their arrivals on average.
# The sinks left on the driver come a little earlier, since it drives
# less, and the trim step after this one takes up what that leaves.
proc copy_driver {driver iterms} {
  global block tap_copies clock_buffers
  set before {}
  foreach iterm $iterms {
    dict set before [pin_name $iterm] [tap_arrival [pin_name $iterm]]
  }
  set name clock_tap_$tap_copies
  incr tap_copies
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [clock_input $copy] connect [[clock_input $driver] getNet]
  [output_term $copy] connect $copy_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED

  # Try each buffer size and keep the closest
  set best ""
  foreach size [lsort -unique [concat $clock_buffers [[$driver getMaster] getName]]] {
    $copy swapMaster [[ord::get_db] findMaster $size]
    measure_again
    set shift 0.0
    dict for {pin arrival} $before {
      set shift [expr {$shift + abs([tap_arrival $pin] - $arrival)}]
    }
    if {$best eq "" || $shift < [lindex $best 0]} { set best [list $shift $size] }
  }
  $copy swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  measure_again
  return $copy
}

# Find a tap for one sink: the nearest buffer of the same tree and gating
# within reach and not too loaded, kept only if the sink then arrives
# within the tolerance of its present arrival
proc try_tap {iterm} {
  global taps clock_tap_reach clock_tap_tolerance clock_tap_fanout
  set inst [$iterm getInst]
  set old_net [$iterm getNet]
  set chain [ancestry $old_net]
  set root [lindex $chain end]
  set gating [gates_of $chain]
  set excluded [concat [downstream $inst] [lindex $chain 0]]
  set before [tap_arrival [pin_name $iterm]]
  set candidates {}
  foreach tap $taps {
    if {[$tap getName] in $excluded} { continue }
    set length [distance $tap $inst]
    if {$length > $clock_tap_reach} { continue }
    set tap_net [[output_term $tap] getNet]
    if {[load_count $tap_net] >= $clock_tap_fanout} { continue }
    set tap_chain [ancestry $tap_net]
    if {[lindex $tap_chain end] ne $root || [gates_of $tap_chain] ne $gating} { continue }
    lappend candidates [list $length $tap $tap_net]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate length tap tap_net
    $iterm disconnect
    $iterm connect $tap_net
    measure_again
    if {abs([tap_arrival [pin_name $iterm]] - $before) <= $clock_tap_tolerance} { return $tap }
    $iterm disconnect
    $iterm connect $old_net
    measure_again
  }
  return NULL
}

# Collect the sinks of every clock net with a driving cell: their side
# and wire, and for gates and registers the delay of their stage. A
# buffer's net is split where it has far sinks on two opposite sides of
# one pair, by default either pair.
set tap_split_sides [expr {[info exists clock_tap_split_sides] ? $clock_tap_split_sides : {{north south} {east west}}}]
set sinks {}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [net_driver_term $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} { continue }
  set driver_inst [$driver getInst]
  set driver_input [clock_input $driver_inst]
  if {$driver_input eq "NULL" || [$driver_input getNet] eq "NULL"} { continue }
  set root [lindex [ancestry $net] end]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set kind [sink_kind $iterm]
    if {$kind eq ""} { continue }
    set length [distance $driver_inst [$iterm getInst]]
    if {$length > $clock_tap_floor} {
      dict lappend far [side $driver_inst [$iterm getInst]] [list $iterm $length]
    }
    if {$kind eq "buffer"} { continue }
    set stage [expr {[tap_arrival [pin_name $iterm]] - [tap_arrival [pin_name $driver_input]]}]
    lappend sinks [list $iterm $kind $root $length $stage]
    dict lappend peer_lengths "$root $kind" $length
    dict lappend peer_stages "$root $kind" $stage
  }
  if {![regexp {^BUF} [[$driver_inst getMaster] getName]]} { continue }
  foreach pair $tap_split_sides {
    lassign $pair one other
    if {[dict exists $far $one] && [dict exists $far $other]} {
      lappend nets [list $net $driver_inst [dict filter $far key $one $other]]
      break
    }
  }
}
if {![llength $sinks]} { error "no clock gate or register found on a driven clock net" }

# Split each net with far sinks on two sides. The side with fewer sinks,
# or else the one reaching farther, goes to the copy.
set tap_copies 0
foreach entry $nets {
  lassign $entry net driver far
  set sides {}
  dict for {name members} $far {
    lappend sides [list $name [llength $members] [tcl::mathfunc::max {*}[lmap sink $members {lindex $sink 1}]]]
  }
  set away [lindex [lsort -integer -index 1 [lsort -real -decreasing -index 2 $sides]] 0 0]
  set iterms [lmap sink [lsort -real -decreasing -index 1 [dict get $far $away]] {lindex $sink 0}]
  set before [tap_arrival [pin_name [lindex $iterms 0]]]
  set copy [copy_driver $driver $iterms]
  flow_note [format "clock taps: %s split, %d sinks to the %s on %s (%s), first arrival %.1f to %.1f ps" \
    [$net getName] [llength $iterms] $away [$copy getName] [[$copy getMaster] getName] $before \
    [tap_arrival [pin_name [lindex $iterms 0]]]]
}

# Pick the gates and registers out of line with their peers, the gates
# or the registers of one tree. A sink is measured again once the splits
# have cut its wire.
set flagged {}
foreach sink $sinks {
  lassign $sink iterm kind root length stage
  set group "$root $kind"
  set length_limit [expr {max($clock_tap_floor, $clock_tap_factor * [median [dict get $peer_lengths $group]])}]
  set stage_limit [expr {[median [dict get $peer_stages $group]] + $clock_tap_stage_margin}]
  if {$length <= $length_limit && $stage <= $stage_limit} { continue }
  set driver [[net_driver_term [$iterm getNet]] getInst]
  set length [distance $driver [$iterm getInst]]
  set stage [expr {[tap_arrival [pin_name $iterm]] - [tap_arrival [pin_name [clock_input $driver]]]}]
  if {$length > $length_limit || $stage > $stage_limit} {
    lappend flagged [list $iterm $length $stage]
  }
}
flow_note [format "clock taps: %d gates and registers, %d nets split, %d sinks out of line" [llength $sinks] \
  [llength $nets] [llength $flagged]]

# Buffers that may serve as taps: those whose nets clock no block
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
  set output [output_term $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} { continue }
  set clocks_block 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set clocks_block 1 }
  }
  if {!$clocks_block} { lappend taps $inst }
}

# Move each to a tap, or else to a copy of its driver. A sink that its
# driver clocks alone would gain nothing from a copy, and a gate drives no
# copy of itself, so a register hung on a gate stays.
foreach entry [lsort -real -decreasing -index 1 $flagged] {
  lassign $entry iterm length stage
  set driver [[net_driver_term [$iterm getNet]] getInst]
  set before [tap_arrival [pin_name $iterm]]
  set tap [try_tap $iterm]
  if {$tap ne "NULL"} {
    set how "tap [$tap getName]"
  } elseif {[load_count [$iterm getNet]] == 1} {
    flow_note [format "clock taps: %s left on %s, which drives it alone" [pin_name $iterm] [$driver getName]]
    continue
  } elseif {![string match ICG* [[$driver getMaster] getName]]} {
    set copy [copy_driver $driver [list $iterm]]
    set how "copy [$copy getName] ([[$copy getMaster] getName])"
  } else {
    flow_note [format "clock taps: %s left on %s, no tap within reach" [pin_name $iterm] [$driver getName]]
    continue
  }
  flow_note [format "clock taps: %s from %s (%.1f um, stage %.1f ps) to %s, arrival %.1f to %.1f ps" \
    [pin_name $iterm] [$driver getName] $length $stage $how $before [tap_arrival [pin_name $iterm]]]
}
if {$tap_copies} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
