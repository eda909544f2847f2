# Hold repair in one sign-off mode on the routed wires

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl
source $flow_dir/stages/detail_route.tcl

# Load the routed stage in the mode that SDC_MODE names, with the corners
# that HOLD_CORNERS names. The flow mode leaves the reset ports without a
# hold check, which shift mode has. With the fast corner loaded alone, as
# sign-off times it, the port budgets take that corner's reference
# register, which can differ from the one that both corners give together.
set mode $::env(SDC_MODE)
set corners $::env(HOLD_CORNERS)
set source_stage $::env(HOLD_FROM)
set target_stage $::env(HOLD_TO)
set ::clock_tree_built 1
load_stage $source_stage $corners
set_layout_rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route/$target_stage.spef
read_spef $build_dir/route/$target_stage.spef
flow_note [format "%s mode at %s, extracted: setup %.1f ps, hold %.1f ps" $mode $corners \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair and reroute only where hold is under its margin
if {[sta::worst_slack -min] < $hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/route/congestion_$target_stage.rpt
  check_placement -verbose

  set markers [route_in_detail $build_dir/route/drc_$target_stage.rpt]
  flow_note "$mode hold route: $markers markers"
  if {$markers > 0} { error "routing the $mode hold repair left $markers markers" }
} else {
  flow_note "$mode mode meets hold at $corners on the extracted wires"
}
save_stage route $target_stage
