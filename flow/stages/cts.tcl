# Clock tree and repair in every sign-off mode at both corners

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl

load_stage_scenes 5_place
set_layout_rules
set block [ord::get_db_block]
estimate_parasitics -placement

# Take the SRAM clock pins off the root net, so that the builder puts
# them on no macro tree of their own
set sram_clock_pins {}
if {$clock_srams_on_register_tree} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} { continue }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { continue }
    lappend sram_clock_pins [list $pin [$net getName]]
    $pin disconnect
  }
  flow_note "took [llength $sram_clock_pins] SRAM clock pins off the tree"
}

# Run the level's own steps ahead of the build
if {[info exists before_tree_scripts]} {
  foreach script $before_tree_scripts {
    source $script
  }
}

# Build the tree
set cluster_options [list -sink_clustering_size $clock_sink_cluster]
if {[info exists clock_sink_diameter]} {
  lappend cluster_options -sink_clustering_max_diameter $clock_sink_diameter
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}$cluster_options {*}[clock_tree_options]

# Hang each SRAM on the register tree: a copy of the leaf buffer nearest
# its clock pin, driven from that buffer's own input, drives the pin
# alone. The SRAM then sees the latency of the flops around it, and its
# pin and wire load no leaf of registers.
proc register_leaf_nets {net} {
  set leaves {}
  set has_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      set has_register 1
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[register_leaf_nets [$output getNet]]
        }
      }
    }
  }
  if {$has_register} { lappend leaves $net }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
  }
  error "[$inst getName] has no signal pin of that direction"
}

set index 0
foreach entry $sram_clock_pins {
  lassign $entry pin root_name
  set leaves [register_leaf_nets [$block findNet $root_name]]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the nearest leaf buffer of registers
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { continue }
    lassign [inst_center $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "no leaf buffer of registers under $root_name for [$pin getName /]" }

  # Copy it beside the original, on the same input net. Where the level
  # asks for it, copy the buffer that drives the leaf instead, so that the
  # SRAM is clocked about a level ahead of its registers. A level may also
  # name the cell of the copy.
  set tap $best
  if {[info exists clock_sram_above_leaf] && $clock_sram_above_leaf} {
    set parent [net_driver [[signal_pin $best 0] getNet]]
    if {$parent ne "NULL" && [regexp {^BUF} [[$parent getMaster] getName]]} { set tap $parent }
  }
  set master [$tap getMaster]
  if {[info exists clock_sram_driver]} {
    set master [[ord::get_db] findMaster $clock_sram_driver]
  }
  set copy [odb::dbInst_create $block $master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [signal_pin $copy 0] connect [[signal_pin $tap 0] getNet]
  [signal_pin $copy 1] connect $net
  $pin connect $net
  lassign [inst_center $tap] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  flow_note [format "SRAM clock %s from %s, a copy of %s, nearest leaf %s %.1f um away" [$pin getName /] \
    [$copy getName] [$tap getName] [$best getName] [um $best_distance]]
  incr index
}
if {$index} {
  global_connect
  detailed_placement
}

# Order the scan chains by clock leaf
source $flow_dir/stages/scan_reorder.tcl

# Read the constraints again, so that port budgets count from the tree
set ::clock_tree_built 1
read_scene_constraints
estimate_parasitics -placement
flow_note "after the tree: [scene_slacks]"

# Run the level's own steps on the built tree, such as the top's balance
# against its partitions
if {[info exists after_tree_scripts]} {
  foreach script $after_tree_scripts {
    source $script
  }
}

# Hold each port's net to its one buffer. The setup repair removes
# buffers, and at the top it took out desc_in_valid's, which then fed two
# gates straight from the port. The scan chains are ordered by now, since
# their order moves the scan ports' loads.
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { continue }
  if {![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} { continue }
  $net setDoNotTouch 1
  incr held_ports
}
flow_note "held $held_ports port nets to their buffers"

# Repair slew and load, then setup and hold at both corners. Hold keeps a
# margin, since hold inside a block reads a few ps worse in flat timing.
# Slew and load keep a tenth of their limits, since the extracted wires
# read a few percent worse than these estimates.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_clock_plan $build_dir/cts/clock.rpt
flow_note "after repair: [scene_slacks]"

save_stage cts 6_cts
