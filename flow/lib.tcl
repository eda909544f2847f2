# Flow library

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)

# Kit views
set vt_tags {R L SL}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128}

# Plain fillers, without decap
set filler_masters {}
foreach tag $vt_tags {
  lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Macro grid from the die's corner: the site across, and rows of the
# M4 pitch (2.16 um) upward, so that every SRAM pin lands on an M4 track.
set macro_grid_x 0.054
set macro_grid_y 2.16

# Gap between SRAMs placed side by side. Their M4 obstruction covers the
# whole macro, and M4 that wide needs 72 nm of spacing.
set macro_gap 0.072

proc flow_note {text} {
  puts "flow: $text"
  flush stdout
}

proc read_libraries {{corners SS} {scenes 0}} {
  global platform_dir vt_tags macro_masters corner_libs

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
  }

  # Name the corners when there are several, so that repair sees each.
  # With scenes, each corner's files are kept for the scenes instead.
  if {[llength $corners] > 1 && !$scenes} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 && !$scenes ? [list -corner $corner] : {}}]
    set corner_libs($corner) {}

    # Read the cells' views ahead of the SRAMs', since the first library
    # read sets the time unit (ps). Take only the first file that a pattern
    # matches: the kit's SIMPLE RVT view at FF has two names (211120 is a
    # link to 250407), and one read is enough.
    foreach tag $vt_tags {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set pattern $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_*.lib*
        set lib [lindex [lsort [glob $pattern]] 0]
        read_liberty {*}$option $lib
        lappend corner_libs($corner) $lib
      }
    }

    # The SRAMs have a typical view alone, which serves every corner.
    foreach master $macro_masters {
      if {!$scenes || $corner eq [lindex $corners 0]} {
        read_liberty {*}$option $platform_dir/lib/NLDM/$master.lib
      }
      lappend corner_libs($corner) $platform_dir/lib/NLDM/$master.lib
    }

    # Read hardened partitions as blocks, each corner's view where the
    # partition has one
    if {[info exists ::env(BLOCK_LIBS)]} {
      foreach lib $::env(BLOCK_LIBS) {
        set own [regsub {_ss\.lib$} $lib "_[string tolower $corner].lib"]
        if {[file exists $own]} { set lib $own }
        read_liberty {*}$option $lib
        lappend corner_libs($corner) $lib
      }
    }
  }
}

proc read_constraints {} {
  global platform_dir
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl

  # Take setup from scan enable and test mode off the flow mode, which
  # leaves them free so that shift paths get hold repair. At the
  # functional period these paths are false: both pins hold still in
  # operation and toggle at the 100 MHz shift clock. Once the tree clocks
  # the clock gates early, they would take every repair's effort.
  if {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) eq "flow"} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
  }

  # Price clock wires on the layer of the clock plan
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # Give M8 and M9 the extraction rules' resistance, which the platform
  # leaves out, so that supply analysis of the top can run
  set_layer_rc -layer M8 -resistance 8.4E-03
  set_layer_rc -layer M9 -resistance 8.9E-03
}

# Open a stage in every sign-off mode at every corner, one scene each,
# so that repair sees what sign-off times. Each mode reads the level's
# constraints with its own SDC_MODE. The first mode stays current.
proc load_stage_scenes {name {modes {func shift}} {corners {SS FF}}} {
  global corner_libs platform_dir
  read_libraries $corners 1
  read_db [stage_path $name odb]
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
    read_mode_constraints $mode
  }
  set_mode [lindex $modes 0]
  flow_note "loaded stage $name in modes $modes at corners $corners"
}

# Read the constraints of one mode into that mode
proc read_mode_constraints {mode} {
  global platform_dir
  set ::SDC_MODE $mode
  foreach sdc $::env(SDC_FILES) {
    read_sdc -mode $mode $sdc
  }
  unset ::SDC_MODE
  source $platform_dir/setRC.tcl
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_layer_rc -layer M8 -resistance 8.4E-03
  set_layer_rc -layer M9 -resistance 8.9E-03
}

# Read every mode's constraints again, once the tree is built
proc read_scene_constraints {{modes {func shift}}} {
  foreach mode $modes {
    set_mode $mode
    read_mode_constraints $mode
  }
  set_mode [lindex $modes 0]
}

# Worst slack of each scene, as one line
proc scene_slacks {} {
  set parts {}
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set scene ${mode}_$corner
      lappend parts [format "%s setup %.1f hold %.1f" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
    }
  }
  return [join $parts ", "]
}

# Hold cells: the kit's delay buffers, which the platform's dont-use
# pattern bars, are freed for hold repair alone, so that no other repair
# uses them
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {margin args} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin {*}[hold_repair_options] {*}$args
  set_dont_use $hold_cells
}

# Open the netlist for the first stage
proc load_netlist {} {
  global design
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $design
  read_constraints
}

# Open the database of an earlier stage
proc load_stage {name {corners SS}} {
  global build_dir
  read_libraries $corners
  read_db [stage_path $name odb]
  read_constraints
  flow_note "loaded stage $name"
}

proc stage_path {name ext} {
  global build_dir
  foreach folder {fp place cts route final} {
    set path $build_dir/$folder/$name.$ext
    if {[file exists $path]} { return $path }
  }
  error "no $ext of stage $name under $build_dir"
}

proc save_stage {folder name} {
  global build_dir
  file mkdir $build_dir/$folder
  write_db $build_dir/$folder/$name.odb
  write_def $build_dir/$folder/$name.def
  flow_note "saved $folder/$name (odb and def)"
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

# Core box in microns: {x0 y0 x1 y1}
proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Macros of one master, ordered by the bank number in the instance name.
# Size figures such as 256x64 in wrapper names are dropped before the
# number is read.
proc macros_of {master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    set name [$inst getName]
    regsub -all {[0-9]+x[0-9]+} $name {} plain
    set numbers [regexp -all -inline {[0-9]+} $plain]
    set index [expr {[llength $numbers] ? [lindex $numbers end] : 0}]
    lappend found [list $index $inst]
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master, found [llength $found]"
  }
  set found [lsort -integer -index 0 $found]
  if {$count > 1} {
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $found $i 0] != $i} {
        error "banks of $master are not numbered 0 to [expr {$count - 1}]"
      }
    }
  }
  set insts {}
  foreach entry $found { lappend insts [lindex $entry 1] }
  return $insts
}

# Place a macro with its lower-left corner near {x y} in core coordinates
# and fix it. The corner is snapped to the die's macro grid, toward the
# core's inside, or eastward with snap "up" to clear a neighbour.
proc place_sram {inst x y orient {snap nearest}} {
  global macro_grid_x macro_grid_y
  lassign [core_box] cx0 cy0 cx1 cy1
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set sx [snap_to [expr {$cx0 + $x}] $macro_grid_x $snap]
  set sy [snap_to [expr {$cy0 + $y}] $macro_grid_y nearest]
  if {$sx < $cx0} { set sx [snap_to $cx0 $macro_grid_x up] }
  if {$sy < $cy0} { set sy [snap_to $cy0 $macro_grid_y up] }
  if {$sx + $width > $cx1} { set sx [snap_to [expr {$cx1 - $width}] $macro_grid_x down] }
  if {$sy + $height > $cy1} { set sy [snap_to [expr {$cy1 - $height}] $macro_grid_y down] }
  place_macro -macro_name [$inst getName] -location [list $sx $sy] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  flow_note [format "macro %-40s %-4s at %8.3f %8.3f" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
}

proc snap_to {value grid mode} {
  set steps [expr {$value / $grid}]
  switch $mode {
    up { set steps [expr {ceil($steps - 1e-6)}] }
    down { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {round($steps) * $grid}]
}

# Right edge of a placed instance, in core coordinates
proc east_edge {inst} {
  lassign [core_box] cx0
  return [expr {[um [[$inst getBBox] xMax]] - $cx0}]
}

# West and east edges of a placed instance, in die microns
proc x_range {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box xMax]]]
}

proc macro_width {master} {
  return [um [[[ord::get_db] findMaster $master] getWidth]]
}

proc macro_height {master} {
  return [um [[[ord::get_db] findMaster $master] getHeight]]
}

# Port names for a list of base names, each bus in ascending bit order
proc ports_named {bases} {
  set names {}
  foreach base $bases {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} { error "no port named $base" }
    foreach entry [lsort -integer -index 0 $bits] { lappend names [lindex $entry 1] }
  }
  return $names
}

# Alternate the bits of several equal lists
proc interleave {args} {
  set length [llength [lindex $args 0]]
  set result {}
  for {set i 0} {$i < $length} {incr i} {
    foreach list $args { lappend result [lindex $list $i] }
  }
  return $result
}

# Spread pins evenly over a stretch of one die edge, in the given order:
# west to east on north and south, south to north on east and west.
# Horizontal edges take M5 pins and vertical edges M4 pins, on tracks.
proc place_edge_pins {edge from to pins} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  set count [llength $pins]
  if {!$count} { return }
  set step [expr {($to - $from) / double($count)}]
  if {$step < 0.192} {
    error "$count pins do not fit on $edge between $from and $to"
  }
  set i 0
  foreach pin $pins {
    set along [expr {$from + ($i + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      north { set layer M5; set location [list $along $height] }
      south { set layer M5; set location [list $along 0] }
      east  { set layer M4; set location [list $width $along] }
      west  { set layer M4; set location [list 0 $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr i
  }
  flow_note [format "%3d pins on %s from %.2f to %.2f um" $count $edge $from $to]
}

# Keep every third M6 track free for the level above. The partition
# routes on the other two.
proc reserve_m6_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set old [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set first_y [dbu 0.016]
  set pitch [dbu 0.064]
  set first_x [dbu 0.012]
  set pitch_x [dbu 0.048]
  if {$old ne "NULL"} { odb::dbTrackGrid_destroy $old }
  set grid [odb::dbTrackGrid_create $block $layer]
  set height [expr {[$die yMax] - [$die yMin]}]
  set width [expr {[$die xMax] - [$die xMin]}]
  foreach offset [list $first_y [expr {$first_y + $pitch}]] {
    $grid addGridPatternY [expr {[$die yMin] + $offset}] [expr {($height - $offset) / (3 * $pitch) + 1}] [expr {3 * $pitch}]
  }
  $grid addGridPatternX [expr {[$die xMin] + $first_x}] [expr {($width - $first_x) / $pitch_x + 1}] $pitch_x
  flow_note "M6 tracks: two of every three kept, the third left to the level above"
}

# Power grid of a partition: M1 and M2 rails, M5 and M6 straps, and M5
# straps across every SRAM down to its M4 supply rails. The M6 straps
# are the partition's supply pins. A level may set its own M5 strap pitch.
proc build_partition_grid {{m5_pitch 5.4}} {
  global macro_masters macro_halo

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Keep the SRAM grid's halo inside the cut rows, or the rail at the
  # edge of the cut gets no via.
  lassign $macro_halo halo_x halo_y
  set grid_halo [list [expr {$halo_x / 2}] [expr {$halo_y / 2}]]
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [concat $grid_halo $grid_halo]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}

  pdngen
}

# Settings every layout session needs after loading
proc set_layout_rules {} {
  global min_layer max_layer
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
  if {$max_layer eq "M6"} {
    # A third of the M6 tracks is left to the level above.
    set_global_routing_layer_adjustment M6 0.5
  }
}

# Options of the tree builder and of hold repair that the layout tool
# adds to OpenROAD's; the tool's hook file replaces these
proc clock_tree_options {} {
  return {}
}
proc hold_repair_options {} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Insertion delay and skew of the register clock pins at each corner, as
# the port budgets measure them, in a report file and on the log
proc report_clock_plan {file} {
  set channel [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $name] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set line [format "clock %s corner %s registers %d insertion_mean_ps %.1f min_ps %.1f max_ps %.1f spread_ps %.1f" \
        $name $corner [llength $times] $mean $low $high [expr {$high - $low}]]
      puts $channel $line
      flow_note $line
    }
  }
  close $channel
  report_clock_skew -digits 1 >> $file
}

# Root of a clock net: the port or net reached upstream through clock
# gates, buffers and inverters
proc clock_root {net} {
  global clock_root_cache
  if {[info exists clock_root_cache($net)]} { return $clock_root_cache($net) }
  set root [$net getName]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input ""
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { set input $candidate }
      }
    }
    if {$input ne "" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  set clock_root_cache($net) $root
  return $root
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
