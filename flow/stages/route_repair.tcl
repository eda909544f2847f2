# Timing repair on the routed wires, in every mode at both corners

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl
source $flow_dir/stages/detail_route.tcl

set ::clock_tree_built 1
load_stage_scenes 7_route
set_layout_rules
read_spef $build_dir/route/7_route.spef
flow_note "extracted: [scene_slacks]"

# Repair slew and load, setup where it is short, and hold under its
# margin on the extracted wires. Sign-off extracts again at the corners'
# worst RC, which read the manager's scan input paths 4 ps worse and a
# long lane net's slew 13% worse than this extraction, so slew and load
# keep a quarter of their limits here. Hold repair may size cells down
# for delay, so slew and load are repaired once more after it, and hold
# checked again.
#
# Both sign-off modes hold test_mode and scan_en by case analysis, so the
# timer gives the nets that they drive no slew and repair passes them by,
# while sign-off still checks them: the lane's test_mode inverter in front
# of the SRAM enables read 360 ps there. Slew and load are therefore
# repaired with that case analysis taken off, and the constraints are then
# read again.
proc unheld {script} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set result [uplevel 1 $script]
  read_scene_constraints
  return $result
}

proc repair_design_unheld {} {
  unheld { repair_design -slew_margin 25 -cap_margin 25 }
}

global_route -start_incremental

# Run the level's own steps on the routed tree
if {[info exists routed_tree_scripts]} {
  foreach script $routed_tree_scripts {
    source $script
  }

  # Read the constraints again, so that port budgets count from the new
  # mean arrival
  read_scene_constraints
}

repair_design_unheld
if {[sta::worst_slack -max] < 0} { repair_timing -setup -setup_margin 0 }
repair_hold $hold_margin -max_buffer_percent 30
repair_design_unheld
repair_hold $hold_margin -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_final.rpt
check_placement -verbose

set markers [route_in_detail $build_dir/route/drc_repair.rpt]
flow_note "repair route: $markers markers"
if {$markers > 0} {
  save_stage route 7_repair_failed
  error "routing the repair left $markers markers, see $build_dir/route/drc_repair.rpt"
}
# Report what slew and load still break, by the estimates of the new wires
set limits [unheld { with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}; set text }]
flow_note "after repair: [scene_slacks], [regexp -all {VIOLATED} $limits] slew and load violations"
report_design_area
save_stage route 7_repair
