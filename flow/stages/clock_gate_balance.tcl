# Clock gate balance

# Clock pins that a net reaches through buffers and inverters of the tree
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set cell [get_cells [[$iterm getInst] getName]]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [[sta::sta_to_db_pin $output] getNet]
        if {$next ne "NULL"} { lappend sinks {*}[tree_sinks $next] }
      }
    } elseif {![get_property $master is_clock_gate]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc gate_output {cell} {
  return [sta::sta_to_db_pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]]
}

proc gate_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} { return $pin }
  }
  error "clock gate [get_full_name $cell] has no clock input"
}

# Arrival of every register clock pin at each scene, by its database pin
proc sink_arrivals {} {
  set arrivals [dict create]
  dict for {scene pins} [::clock_arrival::sinks core_clk] {
    dict for {pin arrival} $pins {
      dict set arrivals $scene [sta::sta_to_db_pin $pin] $arrival
    }
  }
  return $arrivals
}

# Mean arrival of a group of clock pins, midway between the slow and the
# fast functional scene. Buffers and wires scale differently between the
# corners, so a group balanced at one corner alone is off at the other.
proc group_mean {arrivals pins} {
  set sum 0.0
  set count 0
  foreach scene {func_SS func_FF} {
    foreach pin $pins {
      if {[dict exists $arrivals $scene $pin]} {
        set sum [expr {$sum + [dict get $arrivals $scene $pin]}]
        incr count
      }
    }
  }
  if {!$count} { return "" }
  return [expr {$sum / $count}]
}

# The same for a few pins, read one by one, while a gate is tuned
proc sample_mean {pins} {
  set sum 0.0
  foreach scene {func_SS func_FF} {
    foreach iterm $pins {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin] in scene $scene"
      }
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
  }
  return [expr {$sum / (2 * [llength $pins])}]
}

# Registers behind each gate, and the tree's own registers that no gate
# clocks (macros left out)
proc clock_groups {} {
  set groups [dict create]
  set gated [dict create]
  foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1"] {
    set pins [tree_sinks [[gate_output $cell] getNet]]
    dict set groups [get_full_name $cell] $pins
    foreach pin $pins { dict set gated $pin 1 }
  }
  set own {}
  dict for {pin arrival} [dict get [sink_arrivals] func_SS] {
    if {![dict exists $gated $pin] && ![[[$pin getInst] getMaster] isBlock]} { lappend own $pin }
  }
  return [list $groups $own]
}

# Offset of every gate's registers from the tree's own registers, on the
# wires of a global route
proc gate_offsets {groups own} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set arrivals [sink_arrivals]
  set target [group_mean $arrivals $own]
  set offsets [dict create]
  dict for {gate pins} $groups {
    set mean [group_mean $arrivals $pins]
    if {$mean ne ""} { dict set offsets $gate [expr {$mean - $target}] }
  }
  return [list $target $offsets]
}

set block [ord::get_db_block]
lassign [clock_groups] groups own
flow_note "clock gates: [dict size $groups], tree's own registers: [llength $own]"

# Measure the branches on global routes. On the placement's estimates
# the gates' branches read up to 13 ps off their routed arrival against
# each other, and on global routes within about 5 ps.
lassign [gate_offsets $groups $own] target offsets
set before_low 0.0
set before_high 0.0
dict for {gate offset} $offsets {
  set before_low [expr {min($before_low, $offset)}]
  set before_high [expr {max($before_high, $offset)}]
}
flow_note [format "clock gates before the balance: %+.1f to %+.1f ps off the tree's registers" $before_low $before_high]

# Tune each gate that is off by more than the tolerance: give it the
# cell of the list that brings it nearest the tree's registers, and put a
# delay buffer ahead of a gate that even the slowest cell leaves early by
# over half a buffer's delay, then pick its cell again. Only the change is
# read, on the placement's estimates, which price a short local net well.
proc pick_gate_cell {cell candidates offset sample start} {
  set best [get_full_name [get_lib_cells -of_objects $cell]]
  set best_offset [expr {$offset + [sample_mean $sample] - $start}]
  foreach candidate $candidates {
    replace_cell $cell $candidate
    set candidate_offset [expr {$offset + [sample_mean $sample] - $start}]
    if {abs($candidate_offset) < abs($best_offset)} {
      set best $candidate
      set best_offset $candidate_offset
    }
  }
  replace_cell $cell [lindex [split $best /] end]
  return $best_offset
}

estimate_parasitics -placement
set buffers 0
set resized 0
dict for {gate offset} $offsets {
  if {abs($offset) <= $clock_gate_tolerance} { continue }
  set cell [get_cells $gate]
  set inst [sta::sta_to_db_inst $cell]
  set sample [lrange [dict get $groups $gate] 0 15]
  set start [sample_mean $sample]
  lassign [inst_center $inst] x y
  set added 0
  while 1 {
    set tuned [pick_gate_cell $cell $clock_gate_cells $offset $sample $start]

    # A gate still late by over twice the tolerance on the list's largest
    # cell may take a faster one
    if {$tuned > 2 * $clock_gate_tolerance && [info exists clock_gate_late_cells]} {
      set tuned [pick_gate_cell $cell [concat [[$inst getMaster] getName] $clock_gate_late_cells] \
        $offset $sample $start]
    }
    if {$tuned >= -$clock_delay_step / 2.0 || $added >= $clock_delay_limit} { break }
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [gate_clock_pin $cell] \
      -location [list [um $x] [expr {[um $y] + 0.27 * $added}]] \
      -buffer_name clock_gate_delay_ -net_name clock_gate_delay_
    estimate_parasitics -placement
    incr added
  }
  incr buffers $added
  incr resized
  flow_note [format "clock gate %s: %+.1f ps, %d delay buffers and %s to %+.1f ps" $gate $offset $added \
    [[$inst getMaster] getName] $tuned]
}
detailed_placement

# Keep the gates and their delay buffers as tuned through the repairs
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  set_dont_touch $cell
}
foreach inst [$block getInsts] {
  if {[string match clock_gate_delay_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Report the balance on a new global route
lassign [gate_offsets $groups $own] target offsets
set channel [open $build_dir/cts/clock_gates.rpt w]
puts $channel [format "tree_registers %d mean_ps %.1f (global route, midway between SS and FF)" [llength $own] $target]
set low 0.0
set high 0.0
dict for {gate offset} $offsets {
  set master [get_full_name [get_lib_cells -of_objects [get_cells $gate]]]
  puts $channel [format "gate %-46s %-22s registers %4d offset_ps %+6.1f" $gate [lindex [split $master /] end] \
    [llength [dict get $groups $gate]] $offset]
  set low [expr {min($low, $offset)}]
  set high [expr {max($high, $offset)}]
}
puts $channel [format "before_ps %+.1f to %+.1f after_ps %+.1f to %+.1f resized %d delay_buffers %d" \
  $before_low $before_high $low $high $resized $buffers]
close $channel
flow_note [format "clock gate balance: %d gates tuned, %d delay buffers, now %+.1f to %+.1f ps off the tree's registers" \
  $resized $buffers $low $high]
estimate_parasitics -placement
