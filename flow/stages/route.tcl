# Global and detailed routing

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl
source $flow_dir/stages/detail_route.tcl

set ::clock_tree_built 1
load_stage 6_cts {SS FF}
set_layout_rules
file mkdir $build_dir/route

# Route globally, and stop on overflow rather than send it to the router
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
flow_note [format "global route: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair on global-route parasitics at both corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {$setup_margin / 2.0}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_design_area
flow_note [format "repaired on global routes: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Route in detail and stop on any marker the router left
set markers [route_in_detail $build_dir/route/drc.rpt]
flow_note "detailed route: $markers markers"

save_stage route 7_route
if {$markers > 0} { error "detailed route left $markers markers, see $build_dir/route/drc.rpt" }

# Extract the routed wires for the repair stage, once the database is
# written, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route/7_route.spef
flow_note "wrote route/7_route.spef"
