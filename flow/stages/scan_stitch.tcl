# Scan stitch by location

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl

load_stage 3_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Sort the scan flops by clock
set domains {}
foreach flop [scan_flops] {
  set clock [clock_root [[$flop findITerm CLK] getNet]]
  dict lappend domains $clock $flop
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_domains $clock]} {
    error "[llength [dict get $domains $clock]] scan flops on clock $clock, which has no chains"
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Drop the tie cells, and buffers behind them, that hold a scan output
# low until it is stitched
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      error "scan output net [$net getName] is driven by [$inst getName] ($master)"
    }
    $iterm disconnect
    if {[string match TIE* $master]} {
      set used 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $inst }
      continue
    }
    set input [$inst findITerm A]
    set source [$input getNet]
    $input disconnect
    odb::dbInst_destroy $inst
    if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
      free_output $source
      odb::dbNet_destroy $source
    }
  }
}

foreach {clock spec} $scan_domains {
  lassign $spec count in_base out_base first
  if {![dict exists $domains $clock]} { error "no scan flops on clock $clock" }
  set members [dict get $domains $clock]
  set total [llength $members]
  set longest [expr {($total + $count - 1) / $count}]
  if {$longest > $scan_chain_limit} {
    error "$total flops on $clock need chains of $longest, over $scan_chain_limit"
  }

  # Order the chains west to east by their input pins
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {$first + $k}]
    lappend chains [list $index [port_x "$in_base\[$index\]"]]
  }
  set chains [lsort -integer -index 1 $chains]

  # Cut the flops into strips of equal count, west to east
  set placed {}
  foreach flop $members {
    lassign [inst_center $flop] x y
    lappend placed [list $flop $x $y]
  }
  set placed [lsort -integer -index 1 $placed]

  for {set k 0} {$k < $count} {incr k} {
    set from [expr {$k * $total / $count}]
    set to [expr {($k + 1) * $total / $count - 1}]
    set strip [lrange $placed $from $to]

    # Run up the west half of the strip and down the east half, so that
    # both ends of the chain lie at the south edge next to its pins
    set half [expr {([llength $strip] + 1) / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $up $down] { lappend order [lindex $entry 0] }

    # Never end a chain on a synchronizer's first stage
    for {set i [expr {[llength $order] - 1}]} {$i > 0} {incr i -1} {
      if {![string match $sync_first_stage [[lindex $order $i] getName]]} { break }
    }
    if {$i < [llength $order] - 1} {
      set last [lindex $order $i]
      set order [concat [lreplace $order $i $i] [list $last]]
    }

    # Stitch input, flops and output buffer
    set index [lindex $chains $k 0]
    set previous [port_net "$in_base\[$index\]"]
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set output_net [port_net "$out_base\[$index\]"]
    free_output $output_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    lassign [inst_center [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    flow_note [format "chain %2d on %s: %d flops" $index $clock [llength $order]]
  }
}

save_stage place 4_scan_stitch
