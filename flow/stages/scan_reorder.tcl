# Scan order by clock leaf

# Reorder each chain after the tree is built, so that flops on one leaf
# net of the tree follow each other. A shift between two flops of one
# leaf sees no skew and needs no hold cell; only the steps between leaves
# do. Each chain keeps its flops, its ports and its rough course. Leaves
# that share a buffer or gate of the tree follow each other too, from the
# root down, and at each level the branches follow in the order of their
# flops' mean place in the old chain. A step between two branches carries
# the 5% derate on their whole clock path below the point where they
# part, so between two leaves of one buffer it costs about 3 ps at FF and
# between the tree's first branches about 10 ps.
set block [ord::get_db_block]

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Follow a chain from its input net: every flop in order, the buffers
# met between them, and the scan output buffer at its end. Buffers may
# stand between a flop and the next one's scan input after placement.
proc walk_chain {start} {
  set flops {}
  set buffers {}
  set net $start
  while {1} {
    set pending [list $net]
    set next_flop NULL
    set out_buffer NULL
    while {[llength $pending]} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [scan_loads $current] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match scan_out_buffer_* [$inst getName]]} {
          set out_buffer $inst
        } elseif {[string match SDF* $master] && $pin eq "SI"} {
          if {$next_flop ne "NULL"} { error "chain at [$start getName] branches at [$current getName]" }
          set next_flop $inst
        } elseif {[string match BUF* $master]} {
          lappend buffers $inst
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next_flop ne "NULL"} {
      lappend flops $next_flop
      set net [[$next_flop findITerm QN] getNet]
    } elseif {$out_buffer ne "NULL"} {
      return [list $flops $buffers $out_buffer]
    } else {
      error "chain at [$start getName] ends at [$net getName] without its output buffer"
    }
  }
}

# Cells of the tree above a clock net, from the root down to its driver
proc clock_ancestry {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { break }
    set cells [linsert $cells 0 [$driver getName]]
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

# Order leaf groups {ancestry sum count members} branch by branch below
# the tree cell at depth, each branch by its flops' mean place
proc order_branches {groups depth} {
  set branches [dict create]
  foreach group $groups {
    dict lappend branches [lindex $group 0 $depth] $group
  }
  set ranked {}
  dict for {cell members} $branches {
    set sum 0
    set count 0
    foreach member $members {
      incr sum [lindex $member 1]
      incr count [lindex $member 2]
    }
    lappend ranked [list [expr {double($sum) / $count}] $cell $members]
  }
  set order {}
  foreach branch [lsort -real -index 0 $ranked] {
    lassign $branch mean cell members
    if {[llength $members] == 1 || $cell eq ""} {
      lappend order {*}$members
    } else {
      lappend order {*}[order_branches $members [expr {$depth + 1}]]
    }
  }
  return $order
}

# Drop buffers that drive nothing once the scan inputs have moved
proc drop_idle_buffers {buffers} {
  set names [lsort -unique [lmap inst $buffers { $inst getName }]]
  set dropped 0
  set again 1
  while {$again} {
    set again 0
    foreach name $names {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} { continue }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [scan_loads $out]] || [llength [$out getBTerms]])} { continue }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      incr dropped
      set again 1
    }
  }
  return $dropped
}

set steps_before 0
set steps_after 0
set dropped 0
foreach {clock spec} $scan_domains {
  lassign $spec count in_base out_base first
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {$first + $k}]
    set start [[$block findBTerm "$in_base\[$index\]"] getNet]
    lassign [walk_chain $start] flops buffers out_buffer

    # Group the flops by leaf net, in the order of each group's mean place
    set groups {}
    set position 0
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict lappend groups $leaf [list $position $flop]
      incr position
    }
    set ranked {}
    set previous_leaf ""
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} { incr steps_before }
      set previous_leaf $leaf
    }
    dict for {leaf members} $groups {
      set sum 0
      foreach member $members { incr sum [lindex $member 0] }
      lappend ranked [list [clock_ancestry [$block findNet $leaf]] $sum [llength $members] $members]
    }
    set order {}
    foreach group [order_branches $ranked 0] {
      foreach member [lsort -integer -index 0 [lindex $group 3]] {
        lappend order [lindex $member 1]
      }
    }
    incr steps_after [dict size $groups]

    # Never end a chain on a synchronizer's first stage
    for {set i [expr {[llength $order] - 1}]} {$i > 0} {incr i -1} {
      if {![string match $sync_first_stage [[lindex $order $i] getName]]} { break }
    }
    if {$i < [llength $order] - 1} {
      set last [lindex $order $i]
      set order [concat [lreplace $order $i $i] [list $last]]
    }

    # Stitch again in the new order, straight from flop to flop
    set previous $start
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set out_input [$out_buffer findITerm A]
    $out_input disconnect
    $out_input connect $previous
    incr dropped [drop_idle_buffers $buffers]
  }
}
flow_note "scan order by clock leaf: $steps_before leaf runs before, $steps_after after, $dropped buffers dropped"
