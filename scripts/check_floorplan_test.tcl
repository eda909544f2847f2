# Floorplan check test

# Break one rule at a time in copies of a placed level, and expect the
# check to fail on that rule
if {[llength $argv] != 4} {
  puts "usage: check_floorplan_test.tcl LEVEL SETTINGS FLOORPLAN_DEF PLACED_DEF"
  exit 2
}
lassign $argv level settings_file floorplan_def placed_def
set script [file join [file dirname [info script]] check_floorplan.tcl]
set work [file join [file dirname $placed_def] check_test]
file delete -force $work
file mkdir $work

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc run_check {settings floorplan placed} {
  global script level
  set status [catch {exec tclsh $script $level $settings $floorplan $placed 2>@1} output options]
  set code 0
  if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    if {$code eq ""} { set code 1 }
  }
  return [list $code $output]
}

set passed 0
set failed 0

# Expect the check to exit 1 with the rule among its failures
proc expect_failure {name rule settings floorplan placed} {
  global passed failed
  lassign [run_check $settings $floorplan $placed] code output
  if {$code == 1 && [regexp -line "^FAIL $rule " $output]} {
    puts "test: $name: the check fails on $rule, as it must"
    incr passed
  } else {
    puts "test: $name: expected a failure on $rule, got exit $code"
    foreach line [split $output "\n"] {
      if {[regexp {^(PASS|FAIL|ERROR)} $line]} { puts "  $line" }
    }
    incr failed
  }
}

set placed_text [slurp $placed_def]
set floorplan_text [slurp $floorplan_def]

# Run the check on the level as placed
lassign [run_check $settings_file $floorplan_def $placed_def] code output
puts "test: the check on $level as placed exits $code"
foreach line [split $output "\n"] {
  if {[regexp {^(PASS|FAIL|ERROR)} $line]} { puts "  $line" }
}

# Move the first north pin down to the south edge
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $placed_text -> die_x die_y]} {
  error "no die area in $placed_def"
}
set pins_at [string first "\nPINS " $placed_text]
set moved 0
foreach {whole status x y} [regexp -all -inline -indices -start $pins_at {\+ (FIXED|PLACED) \( (\d+) (\d+) \)} $placed_text] {
  set value [string range $placed_text {*}$y]
  if {$value >= $die_y - 100} {
    set broken [string replace $placed_text {*}$y 42]
    set moved 1
    break
  }
}
if {!$moved} { error "no pin on the north edge of $placed_def" }
spill $work/pin_side.def $broken
expect_failure "pin moved to the south edge" pin_sides $settings_file $floorplan_def $work/pin_side.def

# Mirror the first SRAM
set broken $placed_text
if {[regexp {(- \S+ fakeram\S+ \+ FIXED \( -?\d+ -?\d+ \) )(N|FN) ;} $broken -> head orient]} {
  set flipped [expr {$orient eq "N" ? "FN" : "N"}]
  regsub {(- \S+ fakeram\S+ \+ FIXED \( -?\d+ -?\d+ \) )(N|FN) ;} $broken "\\1$flipped ;" broken
} elseif {![regsub {(- \S+ tre_\w+ \+ FIXED \( -?\d+ -?\d+ \) )N ;} $broken {\1FN ;} broken]} {
  error "no macro in $placed_def"
}
spill $work/orientation.def $broken
expect_failure "macro mirrored" orientation $settings_file $floorplan_def $work/orientation.def

# Drop a buffer right against the first macro
if {![regexp -- {- \S+ (?:fakeram\S+|tre_lane|tre_cellmgr) \+ FIXED \( (-?\d+) (-?\d+) \) \S+ ;} $placed_text -> macro_x macro_y]} {
  error "no fixed macro in $placed_def"
}
set broken $placed_text
set inside "\\1PLACED ( $macro_x [expr {$macro_y - 270}] ) N ;"
if {![regsub {(- \S+ BUF\S+ \+ )PLACED \( -?\d+ -?\d+ \) \S+ ;} $broken $inside broken]} {
  error "no placed buffer in $placed_def"
}
spill $work/keepout.def $broken
expect_failure "cell in a keep-out" keepout $settings_file $floorplan_def $work/keepout.def

# Cut a scan chain in the middle
set broken $placed_text
if {![regsub {( - \S+ [^;]*?)\( \S+ SI \)} $broken {\1} broken]} { error "no SI connection in $placed_def" }
spill $work/scan.def $broken
expect_failure "scan chain cut" scan_chains $settings_file $floorplan_def $work/scan.def

# Tie the test pin of a clock gate low
if {![regexp {\n\s*- (\S+) ICG\S+ } $placed_text -> gate] || ![regexp {\n\s*- (\S+) TIELO\S+ } $placed_text -> tie]} {
  error "no clock gate or tie cell in $placed_def"
}
set broken [string map [list "( $gate SE )" ""] $placed_text]
set broken [string map [list "( $tie L )" "( $tie L ) ( $gate SE )"] $broken]
spill $work/gate_tied.def $broken
expect_failure "clock gate test pin tied low" scan_enable $settings_file $floorplan_def $work/gate_tied.def

# Let the level route one layer higher than planned
set settings_text [slurp $settings_file]
if {![regexp {set max_layer M(\d)} $settings_text -> top_layer]} { error "no max_layer in $settings_file" }
spill $work/settings.tcl "$settings_text\nset max_layer M[expr {$top_layer + 1}]\n"
expect_failure "settings above the layer limit" routing_layers $work/settings.tcl $floorplan_def $placed_def

# Halve the core at the floorplan
set rows [regexp -all -inline -line {^ROW .*$} $floorplan_text]
set keep [lrange $rows 0 [expr {[llength $rows] / 2}]]
set broken [regsub -all -line {^ROW .*\n} $floorplan_text ""]
set at [string first "COMPONENTS" $broken]
set broken "[string range $broken 0 [expr {$at - 1}]][join $keep "\n"]\n[string range $broken $at end]"
spill $work/utilization.def $broken
expect_failure "core halved" utilization $settings_file $work/utilization.def $placed_def

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
