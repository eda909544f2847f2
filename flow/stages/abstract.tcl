# Placed partition abstract

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl

load_stage 5_place
estimate_parasitics -placement

# Write the pins as placed, then replace the obstructions
set written $build_dir/place/$design.written.lef
write_abstract_lef $written

set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

# Collect the y ranges of the M6 supply straps, which stay open as pins
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
}

# Block M1 to M3 whole, M4 and M5 short of the edges that hold pins, and
# on M6 the two tracks of three that the partition routes on. The top
# routes on the third, at y = 0.144 um plus a multiple of 0.192 um.
set edge 0.3
set lines [list "  OBS"]
foreach layer {M1 M2 M3} {
  lappend lines "    LAYER $layer ;" "      RECT 0 0 $width $height ;"
}
lappend lines "    LAYER M4 ;" [format "      RECT %.3f 0 %.3f %.3f ;" $edge [expr {$width - $edge}] $height]
lappend lines "    LAYER M5 ;" [format "      RECT 0 %.3f %.3f %.3f ;" $edge $width [expr {$height - $edge}]]
lappend lines "    LAYER M6 ;"
set free_pitch 0.192
for {set y 0.144} {$y < $height} {set y [expr {$y + $free_pitch}]} {
  set low [expr {$y + 0.048}]
  set high [expr {min($height, $y + $free_pitch - 0.048)}]
  foreach strap $straps {
    lassign $strap strap_low strap_high
    if {$strap_low < $high && $low < $strap_high} {
      if {$strap_low - 0.032 > $low} { lappend lines [format "      RECT 0 %.3f %.3f %.3f ;" $low $width [expr {$strap_low - 0.032}]] }
      set low [expr {$strap_high + 0.032}]
    }
  }
  if {$high > $low} { lappend lines [format "      RECT 0 %.3f %.3f %.3f ;" $low $width $high] }
}
lappend lines "  END"

set channel [open $written]
set text [read $channel]
close $channel
set start [string first "\n  OBS" $text]
set finish [string first "\n  END\n" $text $start]
if {$start < 0 || $finish < 0} { error "no obstructions in $written" }
set text "[string range $text 0 $start][join $lines "\n"][string range $text [expr {$finish + 6}] end]"
set channel [open $build_dir/place/$design.lef w]
puts -nonewline $channel $text
close $channel

# Write the slow corner's timing view
write_timing_model -library_name ${design}_slow $build_dir/place/$design.lib
flow_note "wrote place/$design.lef and place/$design.lib"
