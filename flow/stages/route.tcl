# Global and detailed routing

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl
source $flow_dir/stages/detail_route.tcl

set ::clock_tree_built 1
load_stage_scenes 6_cts
set_layout_rules
file mkdir $build_dir/route

# Route globally, and stop on overflow rather than send it to the router
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
flow_note "global route: [scene_slacks]"

# Repair slew, load and setup on global-route parasitics in every mode at
# both corners. Hold waits for the extracted wires: at the top, global
# routes read hold 40 ps worse at FF than extraction did, and repairing it
# here put 2,718 hold cells where about 1,250 served.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [expr {$setup_margin / 2.0}]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_design_area
flow_note "repaired on global routes: [scene_slacks]"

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
