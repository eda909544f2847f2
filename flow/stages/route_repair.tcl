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

# Repair only where the extracted wires take a check under its margin.
# Sign-off extracts again, and read the manager's scan input paths 4 ps
# worse than this extraction.
set setup_short [expr {[sta::worst_slack -max] < 0}]
set hold_short [expr {[sta::worst_slack -min] < $hold_margin}]
if {$setup_short || $hold_short} {
  global_route -start_incremental
  if {$setup_short} { repair_timing -setup -setup_margin 0 }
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
} else {
  flow_note "every check meets its margin on the extracted wires"
}
report_design_area
save_stage route 7_repair
