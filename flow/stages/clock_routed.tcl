# Clock leaves on the routed wires

# The placement estimate misjudges single leaves by up to 20 ps once they
# are routed, so the leaves are judged here on the extracted wires. The
# timer prices the changed nets alone and keeps the extracted parasitics of
# the rest.
source $flow_dir/stages/clock_pins.tcl
set block [ord::get_db_block]
set routed_scene [expr {[info exists clock_routed_scene] ? $clock_routed_scene : "func_SS"}]

proc routed_range {clock} {
  global routed_scene
  set times [dict values [dict get [::clock_arrival::sinks $clock] $routed_scene]]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times]]
}

foreach clock $clock_trim_clocks {
  lassign [routed_range $clock] mean earliest latest
  flow_note [format "clock routed: %s registers mean %.1f ps, %.1f to %.1f ps" $clock $mean $earliest $latest]

  # Group the registers by the cell that drives their clock pin
  set leaves [dict create]
  dict for {pin arrival} [dict get [::clock_arrival::sinks $clock] $routed_scene] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver NULL
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "NULL"} { continue }
    set name [$driver getName]
    if {![dict exists $leaves $name]} {
      dict set leaves $name [list $arrival $pin $arrival $pin]
    }
    lassign [dict get $leaves $name] low low_pin high high_pin
    if {$arrival < $low} { set low $arrival; set low_pin $pin }
    if {$arrival > $high} { set high $arrival; set high_pin $pin }
    dict set leaves $name [list $low $low_pin $high $high_pin]
  }

  # Size up the latest leaves where that brings their registers earlier
  set resized 0
  dict for {name entry} $leaves {
    lassign $entry low low_pin high high_pin
    if {$high < $latest - $clock_routed_late_band} { continue }
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    if {![regexp {^BUF} $original]} { continue }
    set best [list $high $original]
    foreach size $clock_buffers {
      $inst swapMaster [[ord::get_db] findMaster $size]
      set trial [clock_pin_arrival $high_pin $routed_scene]
      if {$trial < [lindex $best 0] - 0.5} { set best [list $trial $size] }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    if {[lindex $best 1] ne $original} {
      flow_note [format "clock routed: %s from %s to %s, latest register %.1f to %.1f ps" $name $original \
        [lindex $best 1] $high [lindex $best 0]]
      incr resized
    }
  }
  lassign [routed_range $clock] mean earliest latest
  set floor [expr {$latest - $clock_routed_range}]
  flow_note [format "clock routed: %s, %d late leaves sized up, registers %.1f to %.1f ps, floor %.1f ps" \
    $clock $resized $earliest $latest $floor]

  # Bring each early leaf just above the floor: size it down where some
  # size lands there, else add buffers at its input one at a time
  set index 0
  set delayed 0
  dict for {name entry} $leaves {
    set arrival [clock_pin_arrival [lindex $entry 1] $routed_scene]
    set probe [lindex $entry 1]
    if {$arrival >= $floor} { continue }
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $original]} {
      flow_note "clock routed: $name left, it is no buffer or clock gate"
      continue
    }
    set aim [expr {$floor + $clock_routed_aim}]
    if {[regexp {^BUF} $original]} {
      set best ""
      foreach size $clock_buffers {
        $inst swapMaster [[ord::get_db] findMaster $size]
        set trial [clock_pin_arrival $probe $routed_scene]
        if {$trial >= $floor && $trial <= $latest && ($best eq "" || abs($trial - $aim) < abs([lindex $best 0] - $aim))} {
          set best [list $trial $size]
        }
      }
      if {$best ne ""} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        flow_note [format "clock routed: %s from %s to %s, earliest register %.1f to %.1f ps" $name $original \
          [lindex $best 1] $arrival [lindex $best 0]]
        incr delayed
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $original]
    }

    set input [clock_input $inst]
    set load_pin "$name/[[$input getMTerm] getName]"
    lassign [$inst getLocation] x y
    set added 0
    set now $arrival
    while {$now < $floor && $added < $clock_delay_limit} {
      set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $load_pin] \
        -location [list [um $x] [expr {[um $y] + 0.27 * $added}]] \
        -buffer_name clock_routed_${index}_ -net_name clock_routed_${index}_]
      set buffer_inst [$block findInst [get_full_name $buffer]]

      # Keep a size that reaches the floor, else the one that comes closest
      set best ""
      foreach size [lsort -unique [concat $clock_delay_buffer $clock_buffers]] {
        $buffer_inst swapMaster [[ord::get_db] findMaster $size]
        set trial [clock_pin_arrival $probe $routed_scene]
        if {$trial > $latest} {
          set score [expr {2000.0 + $trial}]
        } elseif {$trial >= $floor} {
          set score [expr {abs($trial - $aim)}]
        } else {
          set score [expr {1000.0 + $floor - $trial}]
        }
        if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $size $trial] }
      }
      $buffer_inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      set_dont_touch [get_cells [get_full_name $buffer]]
      set now [lindex $best 2]
      set load_pin "[$buffer_inst getName]/[[[clock_input $buffer_inst] getMTerm] getName]"
      incr added
    }
    flow_note [format "clock routed: %s, earliest register %.1f to %.1f ps, %d buffers" $name $arrival $now $added]
    incr index
    incr delayed
  }
  lassign [routed_range $clock] mean earliest latest
  flow_note [format "clock routed: %s, %d leaves delayed, registers mean %.1f ps, %.1f to %.1f ps" \
    $clock $delayed $mean $earliest $latest]
}
