# Floorplan and scan check

# Exit 0 when every rule passes, 1 when one fails, and 2 when the check
# cannot run, which counts as a failure too. With -rules only the named
# rules are judged, and PLACED_DEF may be a routed DEF.
set all_rules {utilization outline keepout_size macro_legal keepout orientation channels pin_sides
  routing_layers scan_chains scan_enable}
set rules $all_rules
if {[lindex $argv 0] eq "-rules"} {
  set rules [split [lindex $argv 1] ,]
  set argv [lrange $argv 2 end]
}
if {[llength $argv] < 4} {
  puts "usage: check_floorplan.tcl ?-rules RULE,...? LEVEL SETTINGS FLOORPLAN_DEF PLACED_DEF ?LEF ...?"
  exit 2
}
lassign $argv level settings_file floorplan_def placed_def
set extra_lefs [lrange $argv 4 end]
foreach rule $rules {
  if {$rule ni $all_rules} {
    puts "ERROR check cannot run: no rule $rule (rules: [join $all_rules {, }])"
    exit 2
  }
}
proc wanted {rule} { return [expr {$rule in $::rules}] }

# Targets of the specification
set targets {
  tre_lane {
    utilization 0.54 aspect 1.5 chains {clk 12} max_layer M6
    sides {
      north {in_* rel_* cfg_* evt_* init_done}
      east {ret_*}
      south {clk rst_n time_now* test_mode scan_*}
    }
    macros {
      {fakeram_256x64 0 FN west} {fakeram_256x64 1 FN west}
      {fakeram_256x64 2 N inner} {fakeram_256x64 3 N inner}
      {fakeram7_256x32 0 FN west} {fakeram7_256x32 1 N inner}
      {fakeram7_256x32 2 FN inner} {fakeram7_256x32 3 N east}
      {fakeram_256x128 0 N east}
    }
  }
  tre_cellmgr {
    utilization 0.52 aspect 1.0 chains {clk 8} max_layer M6
    sides {
      north {grant_* nbr_ret_* cfg_* evt_* inject_state* free_count* init_done}
      west {lane0_ret_* lane1_ret_*}
      east {lane2_ret_* lane3_ret_*}
      south {clk rst_n test_mode scan_*}
    }
    macros {
      {fakeram_256x128 0 FN west} {fakeram_256x128 1 N east}
      {fakeram_256x128 2 N inner} {fakeram_256x128 3 FN inner}
    }
  }
  tre {
    utilization {} aspect {} chains {clk 8 tb_clk 1} max_layer M7
    sides {
      north {desc_in_* rel_out_* grant_* ret_*}
      south {clk rst_n tb_clk tb_rst_n tb_gray* test_mode scan_*}
    }
    macros {
      {tre_lane 0 N inner} {tre_lane 1 N inner} {tre_lane 2 FN inner} {tre_lane 3 FN inner}
      {tre_cellmgr 0 N inner}
    }
  }
}
set utilization_tolerance 0.02
set aspect_tolerance 0.03
set chain_limit 600
set chain_balance 1.10
set min_keepout 1.0
set min_pin_channel 10.0
set max_partition_channel 12.0
set scan_enable_fanout 32

set failures 0
set results {}

proc note {text} {
  puts "check: $text"
  flush stdout
}

proc verdict {rule ok detail} {
  global failures
  if {![wanted $rule]} { return }
  if {$ok} {
    puts [format "PASS %-14s %s" $rule $detail]
  } else {
    puts [format "FAIL %-14s %s" $rule $detail]
    if {[llength $::rules] < [llength $::all_rules]} { puts "pending line: $rule  $::level $detail" }
    incr failures
  }
  flush stdout
}

proc cannot_run {text} {
  puts "ERROR check cannot run: $text"
  exit 2
}

if {![dict exists $targets $level]} { cannot_run "no targets for level $level" }
set target [dict get $targets $level]
foreach path [list $settings_file $floorplan_def $placed_def] {
  if {![file readable $path]} { cannot_run "cannot read $path" }
}

# Read the flow's settings in an interpreter of their own
set settings [interp create]
if {[catch {$settings eval [list source $settings_file]} message]} {
  cannot_run "settings $settings_file: $message"
}
proc setting {name} {
  global settings settings_file
  if {![$settings eval [list info exists $name]]} { cannot_run "$settings_file sets no $name" }
  return [$settings eval [list set $name]]
}

# Master sizes and pin directions from the LEFs
set platform $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [concat [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] \
  [glob $platform/fakeram*.lef] $extra_lefs]
array set master_size {}
array set pin_direction {}
array set master_class {}
foreach lef $lefs {
  if {[catch {open $lef} channel]} { cannot_run "cannot read $lef" }
  set macro ""
  set pin ""
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1]; set pin "" }
      SIZE { if {$macro ne ""} { set master_size($macro) [list [lindex $words 1] [lindex $words 3]] } }
      CLASS { if {$macro ne "" && $pin eq ""} { set master_class($macro) [lindex $words 1] } }
      PIN { set pin [lindex $words 1] }
      DIRECTION { if {$pin ne ""} { set pin_direction($macro,$pin) [lindex $words 1] } }
      END { if {[lindex $words 1] eq $pin} { set pin "" } }
    }
  }
  close $channel
}
note "read [array size master_size] masters from [llength $lefs] LEF files"

# Read a DEF into the array named by result, with its nets if asked for
proc read_def {path result {with_nets 1}} {
  upvar 1 $result def
  array unset def
  set def(components) {}
  set def(pins) {}
  set def(nets) {}
  set def(special_layers) {}
  set def(tracks) {}
  set def(rows) {}
  set channel [open $path]
  set text [read $channel]
  close $channel

  set section ""
  set statement ""
  foreach line [split $text "\n"] {
    set trimmed [string trim $line]
    if {$section eq ""} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $trimmed -> units]} { set def(units) $units }
      if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $trimmed -> x0 y0 x1 y1]} {
        set def(die) [list $x0 $y0 $x1 $y1]
      }
      if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $trimmed -> x y nx ny sx sy]} {
        lappend def(rows) [list $x $y $nx $ny $sx $sy]
      }
      if {[regexp {^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)} $trimmed -> axis start count step layer]} {
        lappend def(tracks) [list $axis $start $count $step $layer]
      }
      if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS) } $trimmed -> name]} { set section $name }
      continue
    }
    if {$trimmed eq "END $section"} {
      set section ""
      continue
    }
    if {!$with_nets && $section in {NETS SPECIALNETS}} { continue }
    append statement " " $trimmed
    if {![string match *\; $trimmed]} { continue }
    set complete $statement
    set statement ""
    set words [regexp -all -inline {\S+} $complete]
    switch $section {
      COMPONENTS {
        set name [lindex $words 1]
        set master [lindex $words 2]
        set at [lsearch -regexp $words {^(PLACED|FIXED|FIRM|COVER)$}]
        if {$at < 0} {
          lappend def(components) [list $name $master {} {} {} UNPLACED]
        } else {
          lappend def(components) [list $name $master [lindex $words [expr {$at + 2}]] \
            [lindex $words [expr {$at + 3}]] [lindex $words [expr {$at + 5}]] [lindex $words $at]]
        }
      }
      PINS {
        if {[lsearch $words SPECIAL] >= 0} { continue }
        set name [lindex $words 1]
        set layer [lindex $words [expr {[lsearch $words LAYER] + 1}]]
        set at [lsearch -regexp $words {^(PLACED|FIXED)$}]
        if {$at < 0} {
          lappend def(pins) [list $name $layer {} {}]
        } else {
          lappend def(pins) [list $name $layer [lindex $words [expr {$at + 2}]] [lindex $words [expr {$at + 3}]]]
        }
      }
      NETS {
        # Take the connections ahead of the first option, since a routed
        # net's wiring points have the same form
        set name [lindex $words 1]
        set connections {}
        set head [lindex [split $complete +] 0]
        foreach {- inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $head] {
          lappend connections $inst $pin
        }
        lappend def(nets) [list $name $connections]
      }
      SPECIALNETS {
        foreach layer [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} [join $words " "]] {
          if {[string match M* $layer] && $layer ni $def(special_layers)} {
            lappend def(special_layers) $layer
          }
        }
      }
    }
  }
  foreach key {units die} {
    if {![info exists def($key)]} { cannot_run "$path has no [string toupper $key]" }
  }
  if {$section ne ""} { cannot_run "$path ends inside its $section section" }
  if {![llength $def(rows)]} { cannot_run "$path has no rows" }
}

# Bounding box of a placed component in microns
proc component_box {component units} {
  global master_size
  lassign $component name master x y orient
  if {![info exists master_size($master)]} { cannot_run "no LEF size for $master" }
  lassign $master_size($master) width height
  if {$orient in {W E FW FE}} { lassign [list $height $width] width height }
  set x [expr {double($x) / $units}]
  set y [expr {double($y) / $units}]
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

proc core_of {rows units} {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach row $rows {
    lassign $row x y nx ny sx
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x + $nx * $sx)}]
    set y1 [expr {max($y1, $y + 270)}]
  }
  return [list [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
    [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
}

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

proc is_block {master} {
  global master_class
  return [expr {[info exists master_class($master)] && $master_class($master) eq "BLOCK"}]
}

# Bank number from an instance name, as the flow reads it
proc bank_number {name} {
  regsub -all {[0-9]+x[0-9]+} $name {} plain
  set numbers [regexp -all -inline {[0-9]+} $plain]
  if {![llength $numbers]} { return 0 }
  return [lindex $numbers end]
}

note "reading $floorplan_def"
read_def $floorplan_def floorplan 0
note "reading $placed_def"
read_def $placed_def placed [expr {[wanted routing_layers] || [wanted scan_chains] || [wanted scan_enable]}]
set units $placed(units)
lassign [core_of $placed(rows) $units] core_x0 core_y0 core_x1 core_y1
lassign $placed(die) die_x0 die_y0 die_x1 die_y1
foreach name {die_x0 die_y0 die_x1 die_y1} { set $name [expr {[set $name] / double($units)}] }
note [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Utilization at the floorplan: cells and macros over the core
set area 0.0
set fp_units $floorplan(units)
lassign [core_of $floorplan(rows) $fp_units] fx0 fy0 fx1 fy1
foreach component $floorplan(components) {
  set master [lindex $component 1]
  if {[is_physical $master]} { continue }
  if {![info exists master_size($master)]} { cannot_run "no LEF size for $master" }
  lassign $master_size($master) width height
  set area [expr {$area + $width * $height}]
}
set utilization [expr {$area / (($fx1 - $fx0) * ($fy1 - $fy0))}]
set goal [dict get $target utilization]
set core_moved [expr {abs($fx0 - $core_x0) > 1e-3 || abs($fy0 - $core_y0) > 1e-3 ||
  abs($fx1 - $core_x1) > 1e-3 || abs($fy1 - $core_y1) > 1e-3}]
if {$core_moved} {
  verdict utilization 0 [format "the core of %s (%.2f %.2f %.2f %.2f) is not the floorplan's (%.2f %.2f %.2f %.2f)" \
    [file tail $placed_def] $core_x0 $core_y0 $core_x1 $core_y1 $fx0 $fy0 $fx1 $fy1]
} elseif {$goal eq ""} {
  note [format "utilization %.1f%% (no target at this level)" [expr {100 * $utilization}]]
} else {
  verdict utilization [expr {abs($utilization - $goal) <= $utilization_tolerance}] \
    [format "%.1f%% of %.1f um2 core, target %.0f%% +/- %.0f%%" [expr {100 * $utilization}] \
      [expr {($fx1 - $fx0) * ($fy1 - $fy0)}] [expr {100 * $goal}] [expr {100 * $utilization_tolerance}]]
}

# Outline: height over width of the core
set aspect [expr {($fy1 - $fy0) / ($fx1 - $fx0)}]
set goal [dict get $target aspect]
if {$goal ne ""} {
  verdict outline [expr {abs($aspect - $goal) <= $aspect_tolerance * $goal}] \
    [format "core %.2f x %.2f um, %.3f:1 tall, target %.2f:1" [expr {$fx1 - $fx0}] [expr {$fy1 - $fy0}] $aspect $goal]
}

# Macros: placement grid, legality and keep-outs
set macros {}
set cells {}
foreach component $placed(components) {
  set master [lindex $component 1]
  if {[lindex $component 5] eq "UNPLACED"} {
    verdict placement 0 "[lindex $component 0] is not placed"
    continue
  }
  if {[is_block $master]} {
    lappend macros $component
  } else {
    lappend cells $component
  }
}
lassign [setting macro_halo] halo_x halo_y
verdict keepout_size [expr {$halo_x >= $min_keepout && $halo_y >= $min_keepout}] \
  [format "macro keep-out %.2f x %.2f um, at least %.2f" $halo_x $halo_y $min_keepout]

set grid_faults {}
set boxes {}
foreach macro $macros {
  lassign $macro name master x y orient status
  lassign [component_box $macro $units] mx0 my0 mx1 my1
  if {$x % 54 != 0 || $y % 270 != 0} { lappend grid_faults "$name off the site grid" }
  if {[string match fakeram* $master] && $y % 48 != 0} { lappend grid_faults "$name pins off the M4 tracks" }
  if {$mx0 < $core_x0 - 1e-6 || $my0 < $core_y0 - 1e-6 || $mx1 > $core_x1 + 1e-6 || $my1 > $core_y1 + 1e-6} {
    lappend grid_faults "$name outside the core"
  }
  if {$status ni {FIXED FIRM}} { lappend grid_faults "$name is $status, not fixed" }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$mx0 < $ox1 && $ox0 < $mx1 && $my0 < $oy1 && $oy0 < $my1} {
      lappend grid_faults "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $mx0 $my0 $mx1 $my1]
}
verdict macro_legal [expr {![llength $grid_faults]}] \
  [expr {[llength $grid_faults] ? [join [lrange $grid_faults 0 4] "; "] : "[llength $macros] macros on grid, in the core, fixed, apart"}]

set intruders {}
foreach cell $cells {
  lassign [component_box $cell $units] cx0 cy0 cx1 cy1
  foreach box $boxes {
    lassign $box name mx0 my0 mx1 my1
    if {$cx0 < $mx1 + $halo_x - 1e-6 && $mx0 - $halo_x + 1e-6 < $cx1 &&
        $cy0 < $my1 + $halo_y - 1e-6 && $my0 - $halo_y + 1e-6 < $cy1} {
      lappend intruders "[lindex $cell 0] by $name"
    }
  }
}
verdict keepout [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells in keep-outs, first [lindex $intruders 0]" : "no cell in a macro keep-out"}]

# Macro orientation, edge and pin channel
set orientation_faults {}
foreach expected [dict get $target macros] {
  lassign $expected master number orient place
  set found {}
  foreach macro $macros {
    if {[lindex $macro 1] eq $master && [bank_number [lindex $macro 0]] == $number} { lappend found $macro }
  }
  if {$level eq "tre" && $master eq "tre_cellmgr"} {
    set found [lsearch -all -inline -index 1 $macros tre_cellmgr]
  }
  if {[llength $found] != 1} {
    lappend orientation_faults "[llength $found] instances of $master number $number"
    continue
  }
  set macro [lindex $found 0]
  lassign [component_box $macro $units] mx0 my0 mx1 my1
  if {[lindex $macro 4] ne $orient} {
    lappend orientation_faults "[lindex $macro 0] is [lindex $macro 4], not $orient"
  }
  switch $place {
    west { if {$mx0 > $core_x0 + 0.5} { lappend orientation_faults "[lindex $macro 0] is off the west edge" } }
    east { if {$mx1 < $core_x1 - 0.5} { lappend orientation_faults "[lindex $macro 0] is off the east edge" } }
    inner {
      if {$mx0 < $core_x0 + 0.5 || $mx1 > $core_x1 - 0.5} {
        lappend orientation_faults "[lindex $macro 0] stands on the core edge"
      }
    }
  }

  # Measure the room in front of an SRAM's pin edge
  if {![string match fakeram* $master]} { continue }
  if {[lindex $macro 4] eq "N"} {
    set pin_x $mx0
    set room [expr {$mx0 - $core_x0}]
    foreach box $boxes {
      lassign $box other ox0 oy0 ox1 oy1
      if {$other ne [lindex $macro 0] && $oy0 < $my1 && $my0 < $oy1 && $ox1 <= $pin_x + 1e-6} {
        set room [expr {min($room, $pin_x - $ox1)}]
      }
    }
  } else {
    set pin_x $mx1
    set room [expr {$core_x1 - $mx1}]
    foreach box $boxes {
      lassign $box other ox0 oy0 ox1 oy1
      if {$other ne [lindex $macro 0] && $oy0 < $my1 && $my0 < $oy1 && $ox0 >= $pin_x - 1e-6} {
        set room [expr {min($room, $ox0 - $pin_x)}]
      }
    }
  }
  if {$room < $min_pin_channel} {
    lappend orientation_faults [format "%s pins face %.2f um, under %.1f" [lindex $macro 0] $room $min_pin_channel]
  }
}
if {[llength $macros] != [llength [dict get $target macros]]} {
  lappend orientation_faults "[llength $macros] macros placed, [llength [dict get $target macros]] planned"
}
verdict orientation [expr {![llength $orientation_faults]}] \
  [expr {[llength $orientation_faults] ? [join [lrange $orientation_faults 0 4] "; "] : "every macro in its orientation and place, pins facing a channel"}]

# Plain channels between partitions at the top: the gap from each
# partition to the next one east that faces it
if {$level eq "tre"} {
  set widest 0.0
  set channels {}
  foreach box [lsort -real -index 1 $boxes] {
    lassign $box name x0 y0 x1 y1
    set nearest {}
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$other_name eq $name || $ox0 < $x1 - 1e-6 || $oy0 >= $y1 || $y0 >= $oy1} { continue }
      if {![llength $nearest] || $ox0 < [lindex $nearest 1]} { set nearest [list $other_name $ox0] }
    }
    if {![llength $nearest]} { continue }
    set gap [expr {[lindex $nearest 1] - $x1}]
    lappend channels [format "%s-%s %.3f" $name [lindex $nearest 0] $gap]
    set widest [expr {max($widest, $gap)}]
  }
  note "channels: [join $channels {, }]"
  verdict channels [expr {[llength $channels] && $widest <= $max_partition_channel}] \
    [format "widest channel between partitions %.2f um of %d, at most %.1f" $widest [llength $channels] \
      $max_partition_channel]
}

# Pin sides
proc side_of {x y} {
  global die_x0 die_y0 die_x1 die_y1 units
  set x [expr {double($x) / $units}]
  set y [expr {double($y) / $units}]
  set distances [list north [expr {$die_y1 - $y}] south [expr {$y - $die_y0}] \
    east [expr {$die_x1 - $x}] west [expr {$x - $die_x0}]]
  set best ""
  set nearest 1e12
  foreach {side distance} $distances {
    if {$distance < $nearest} { set nearest $distance; set best $side }
  }
  if {$nearest > 0.5} { return inside }
  return $best
}

set side_faults {}
set max_layer [dict get $target max_layer]
set pin_layer_faults {}
foreach pin $placed(pins) {
  lassign $pin name layer x y
  if {$x eq ""} {
    lappend side_faults "$name not placed"
    continue
  }
  set plain [string map {\\ ""} $name]
  set wanted {}
  dict for {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $plain]} { lappend wanted $side }
    }
  }
  set actual [side_of $x $y]
  if {![llength $wanted]} {
    lappend side_faults "$plain has no side in the plan"
  } elseif {$actual ni $wanted} {
    lappend side_faults "$plain on $actual, planned [join $wanted /]"
  }
  if {[string range $layer 1 end] > [string range $max_layer 1 end]} {
    lappend pin_layer_faults "$plain on $layer"
  }
}
verdict pin_sides [expr {![llength $side_faults]}] \
  [expr {[llength $side_faults] ? "[llength $side_faults] pins: [join [lrange $side_faults 0 4] {; }]" : "[llength $placed(pins)] pins on their planned edges"}]

# Routing layers
set layer_faults $pin_layer_faults
if {[setting max_layer] ne $max_layer} {
  lappend layer_faults "settings route to [setting max_layer], target $max_layer"
}
foreach layer $placed(special_layers) {
  set number [string range $layer 1 end]
  if {$level ne "tre" && $number > 6} { lappend layer_faults "supply wires on $layer" }
}
if {$level ne "tre"} {
  set m6 [lsearch -all -inline -index 4 [lsearch -all -inline -index 0 $placed(tracks) Y] M6]
  set steps [lsort -unique [lmap track $m6 {lindex $track 3}]]
  if {[llength $m6] != 2 || $steps ne "192"} {
    lappend layer_faults "M6 tracks are not two of every three ([llength $m6] patterns, steps $steps)"
  }
}
verdict routing_layers [expr {![llength $layer_faults]}] \
  [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] "; "] : "signals to $max_layer, supply layers [lsort $placed(special_layers)]"}]

proc finish {} {
  global failures level
  if {$failures} {
    puts "check_floorplan: $level FAILED ($failures rules)"
    exit 1
  }
  puts "check_floorplan: $level passed"
  exit 0
}
if {![wanted scan_chains] && ![wanted scan_enable]} { finish }

# Scan chains: follow each from its input port through SI and QN
array set component_master {}
foreach component $placed(components) {
  set component_master([lindex $component 0]) [lindex $component 1]
}
array set net_of {}
array set loads {}
array set driver {}
array set port_net {}
foreach net $placed(nets) {
  lassign $net name connections
  foreach {inst pin} $connections {
    set net_of($inst,$pin) $name
    if {$inst eq "PIN"} {
      set port_net($pin) $name
      continue
    }
    set master $component_master($inst)
    set direction [expr {[info exists pin_direction($master,$pin)] ? $pin_direction($master,$pin) : "INPUT"}]
    if {$direction eq "OUTPUT"} {
      set driver($name) [list $inst $pin]
    } else {
      lappend loads($name) [list $inst $pin]
    }
  }
}

proc is_scan_flop {master} { return [regexp {^SDF[HL]x} $master] }
proc is_repeater {master} { return [regexp {^(BUF|INV|HB|CKINV)} $master] }

# Clock root of a flop: the port reached upstream through clock gates,
# buffers and inverters
proc clock_root {inst} {
  global net_of driver component_master
  set net $net_of($inst,CLK)
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![info exists driver($net)]} { return $net }
    lassign $driver($net) source pin
    set master $component_master($source)
    if {[string match ICG* $master]} {
      set net $net_of($source,CLK)
    } elseif {[is_repeater $master]} {
      set net $net_of($source,A)
    } else {
      return $net
    }
  }
  return $net
}

set flops {}
foreach component $placed(components) {
  if {[is_scan_flop [lindex $component 1]]} { lappend flops [lindex $component 0] }
}
set sync_pattern [setting sync_first_stage]
set chain_faults {}
set chain_lengths {}
array set on_chain {}
foreach {clock count} [dict get $target chains] {
  dict set chain_lengths $clock {}
}
# Follow a net through buffers and inverters to the scan flop whose SI it
# feeds, or to the port it drives
proc next_on_chain {net} {
  global loads component_master net_of
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set further {}
    foreach net $frontier {
      if {![info exists loads($net)]} { continue }
      foreach load $loads($net) {
        lassign $load inst pin
        if {$pin eq "SI" && [is_scan_flop $component_master($inst)]} { return [list flop $inst] }
      }
      foreach load $loads($net) {
        lassign $load inst pin
        if {[is_repeater $component_master($inst)]} { lappend further $net_of($inst,Y) }
      }
    }
    set frontier $further
  }
  return {}
}

proc drives_port {net port} {
  global loads component_master net_of port_net
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set further {}
    foreach net $frontier {
      if {[info exists port_net($port)] && $port_net($port) eq $net} { return 1 }
      if {![info exists loads($net)]} { continue }
      foreach load $loads($net) {
        lassign $load inst pin
        if {[is_repeater $component_master($inst)]} { lappend further $net_of($inst,Y) }
      }
    }
    set frontier $further
  }
  return 0
}

set chains_seen 0
foreach port [array names port_net] {
  if {![regexp {^scan_in\\?\[(\d+)\\?\]$} $port -> index]} { continue }
  set out_port [string map [list scan_in scan_out] $port]
  set net $port_net($port)
  set length 0
  set clocks {}
  set last ""
  while {[llength [set next [next_on_chain $net]]]} {
    set flop [lindex $next 1]
    if {[info exists on_chain($flop)]} {
      lappend chain_faults "chain $index meets $flop a second time"
      break
    }
    incr length
    set on_chain($flop) $index
    set clock [clock_root $flop]
    if {$clock ni $clocks} { lappend clocks $clock }
    set last $flop
    set net $net_of($flop,QN)
  }
  if {!$length} { continue }
  incr chains_seen
  if {![drives_port $net $out_port]} { lappend chain_faults "chain $index does not end at scan_out\[$index\]" }
  if {$length > $chain_limit} { lappend chain_faults "chain $index holds $length flops" }
  if {[llength $clocks] != 1} {
    lappend chain_faults "chain $index mixes clocks [join $clocks ,]"
  } elseif {![dict exists $chain_lengths [lindex $clocks 0]]} {
    lappend chain_faults "chain $index on unplanned clock [lindex $clocks 0]"
  } else {
    dict lappend chain_lengths [lindex $clocks 0] $length
  }
  if {$last ne "" && [string match $sync_pattern [string map {\\ ""} $last]]} {
    lappend chain_faults "chain $index ends on synchronizer stage $last"
  }
}
set unchained 0
foreach flop $flops {
  if {![info exists on_chain($flop)]} { incr unchained }
}
if {$unchained} { lappend chain_faults "$unchained of [llength $flops] scan flops on no chain" }
set summary {}
foreach {clock count} [dict get $target chains] {
  set lengths [dict get $chain_lengths $clock]
  if {[llength $lengths] != $count} {
    lappend chain_faults "[llength $lengths] chains on $clock, planned $count"
    continue
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || $longest > $chain_balance * $shortest} {
    lappend chain_faults "chains on $clock range from $shortest to $longest flops"
  }
  lappend summary "$clock: $count chains of $shortest to $longest"
}
verdict scan_chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] : "[llength $flops] flops, [join $summary {, }]"}]

# Scan enable: a tree of buffers of its own from the port to every SE pin
set tree_faults {}
set widest 0
if {![info exists port_net(scan_en)]} {
  lappend tree_faults "no scan_en net"
} else {
  set frontier [list $port_net(scan_en)]
  array set reached {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {![info exists loads($net)]} { continue }
    set widest [expr {max($widest, [llength $loads($net)])}]
    foreach load $loads($net) {
      lassign $load inst pin
      if {$pin eq "SE"} { set reached($inst) 1 }
      if {[is_repeater $component_master($inst)]} {
        lappend frontier $net_of($inst,Y)
      }
    }
  }
  set missing 0
  foreach flop $flops {
    if {![info exists reached($flop)]} { incr missing }
  }
  if {$missing} { lappend tree_faults "$missing scan flops not on the scan_en tree" }
  if {$widest > $scan_enable_fanout} { lappend tree_faults "a scan_en tree net drives $widest loads" }
}

# Check that every clock gate's test pin is driven, and by no tie cell, so
# that the gate opens in shift
set tied {}
foreach {inst master} [array get component_master] {
  if {![string match ICG* $master]} { continue }
  if {![info exists net_of($inst,SE)]} {
    lappend tied $inst
  } elseif {![info exists driver($net_of($inst,SE))]} {
    if {![info exists port_net(scan_en)] || $net_of($inst,SE) ne $port_net(scan_en)} { lappend tied $inst }
  } elseif {[string match TIE* $component_master([lindex $driver($net_of($inst,SE)) 0])]} {
    lappend tied $inst
  }
}
if {[llength $tied]} {
  lappend tree_faults "[llength $tied] clock gates with a tied or open test pin, such as [lindex [lsort $tied] 0]"
}
verdict scan_enable [expr {![llength $tree_faults]}] \
  [expr {[llength $tree_faults] ? [join $tree_faults "; "] : "buffer tree, largest fanout $widest"}]

finish
