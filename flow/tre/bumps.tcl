#!/usr/bin/env tclsh
# Engine top bump pads

# Take the output file and, to check the points against, a DEF of the
# built grid
if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: tclsh flow/tre/bumps.tcl OUTPUT.toml \[GRID.def\]"
  exit 2
}
lassign $argv output_file def_file
set here [file dirname [file normalize [info script]]]

# Read the outline
source $here/setup.tcl

# Read the M9 straps of the grid script
set channel [open $here/grid.tcl]
set grid_text [read $channel]
close $channel
if {![regexp {add_pdn_stripe -grid top -layer M9 ([^\n]+)} $grid_text -> options]} {
  error "no M9 stripe in $here/grid.tcl"
}
foreach key {width spacing pitch offset} {
  if {![regexp -- "-$key (\[0-9.\]+)" $options -> value]} { error "no -$key on the M9 stripe" }
  set strap_$key $value
}
puts "bumps: M9 straps $strap_width um wide, pair pitch $strap_pitch um, offset $strap_offset um"

# Pads and points
set pad_size 16.0
set pad_pitch $strap_pitch
set point_step 2.0

# Find each rail's strap centres. The grid generator lays the VSS strap
# of each pair at the offset from the core's corner, and VDD one width and
# spacing further.
set core_x0 $core_inset_x
set strap_low $core_inset_y
set strap_high [expr {$die_height - $core_inset_y}]
set straps(VDD) {}
set straps(VSS) {}
for {set x [expr {$core_x0 + $strap_offset}]} {$x + $strap_width / 2 <= $die_width - $core_inset_x} {set x [expr {$x + $strap_pitch}]} {
  lappend straps(VSS) $x
  set other [expr {$x + $strap_width + $strap_spacing}]
  if {$other + $strap_width / 2 <= $die_width - $core_inset_x} { lappend straps(VDD) $other }
}

# Stagger the rows of pads by half a pitch, centred on the die. The rail
# with fewer straps takes the rows from the first, so that both get about
# the same number of pads.
set half [expr {$pad_pitch / 2.0}]
set edge [expr {$strap_low + $pad_size / 2}]
set rows [expr {int(floor(($strap_high - $strap_low - $pad_size) / $half)) + 1}]
set first_row [expr {($die_height - ($rows - 1) * $half) / 2.0}]
set first_rail [expr {[llength $straps(VSS)] < [llength $straps(VDD)] ? "VSS" : "VDD"}]
set second_rail [expr {$first_rail eq "VDD" ? "VSS" : "VDD"}]
set pad_rows($first_rail) {}
set pad_rows($second_rail) {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$first_row + $row * $half}]
  if {$y - $pad_size / 2 < $strap_low || $y + $pad_size / 2 > $strap_high} { continue }
  lappend pad_rows([expr {$row % 2 ? $second_rail : $first_rail}]) $y
}

# Place a row of points along the strap under each pad
set steps [expr {int(round($pad_size / $point_step))}]
foreach rail {VDD VSS} {
  set points($rail) {}
  set pads($rail) 0
  foreach x $straps($rail) {
    foreach y $pad_rows($rail) {
      incr pads($rail)
      for {set i 0} {$i <= $steps} {incr i} {
        set point_y [expr {$y - $pad_size / 2 + $i * $point_step}]
        lappend points($rail) [list $x $point_y]
      }
    }
  }
  puts [format "bumps: %s %d straps, %d pads in rows at %s um, %d points" $rail \
    [llength $straps($rail)] $pads($rail) [join [lmap y $pad_rows($rail) {format %.3f $y}] ", "] [llength $points($rail)]]
}

# Check the points against the built grid
if {$def_file ne ""} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  set start [string first "\nSPECIALNETS" $text]
  set finish [string first "\nEND SPECIALNETS" $text]
  if {$start < 0 || $finish < 0} { error "no SPECIALNETS in $def_file" }
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units]} { error "no units in $def_file" }
  set net ""
  set wires(VDD) {}
  set wires(VSS) {}
  foreach line [split [string range $text $start $finish] "\n"] {
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set net $name }
    if {$net ni {VDD VSS}} { continue }
    if {[regexp {M9 ([0-9]+) \+ SHAPE STRIPE \( ([0-9]+) ([0-9]+) \) \( ([0-9*]+) ([0-9]+) \)} $line -> width x0 y0 x1 y1]} {
      if {$x1 ne "*" && $x1 != $x0} { continue }
      set half_width [expr {$width / 2.0 / $units}]
      lappend wires($net) [list [expr {$x0 / double($units) - $half_width}] [expr {$x0 / double($units) + $half_width}] \
        [expr {min($y0, $y1) / double($units)}] [expr {max($y0, $y1) / double($units)}]]
    }
  }
  foreach rail {VDD VSS} {
    if {![llength $wires($rail)]} { error "no M9 straps of $rail in $def_file" }
    set off 0
    foreach point $points($rail) {
      lassign $point x y
      set found 0
      foreach wire $wires($rail) {
        lassign $wire left right bottom top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set found 1; break }
      }
      if {!$found} {
        incr off
        if {$off <= 5} { puts "bumps: $rail point $x $y lies on no M9 strap of $rail" }
      }
    }
    if {$off} { error "$off $rail points lie on no M9 strap of $rail in $def_file" }
    puts "bumps: every $rail point lies on an M9 strap of $rail in $def_file"
  }
}

# Write the feed points
set channel [open $output_file w]
puts $channel "# Engine top bump pads"
puts $channel ""
puts $channel "# Generated by flow/tre/bumps.tcl from the outline in flow/tre/setup.tcl and"
puts $channel "# the M9 straps in flow/tre/grid.tcl; run it again after either changes."
puts $channel [format "# %g um pads every %g um on each rail's M9 straps, the rails staggered by" $pad_size $pad_pitch]
puts $channel [format "# half a pitch, with points every %g um along the strap under each pad." $point_step]
puts $channel ""
puts $channel "\[power\]"
foreach rail {VDD VSS} {
  puts $channel "sources.$rail = \["
  foreach point $points($rail) {
    lassign $point x y
    puts $channel [format "  \[\"M9\", %.3f, %.3f\]," $x $y]
  }
  puts $channel "\]"
}
close $channel
puts "bumps: wrote $output_file"
