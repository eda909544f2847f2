# Floorplan stage

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl

load_netlist

# Set the outline
set core [list $core_inset_x $core_inset_y \
  [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
if {$reserved_m6_tracks} { reserve_m6_tracks }
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Place macros and pins
source $flow_dir/$design/floorplan.tcl

# Cut rows around the macros and insert taps
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Build the power grid
if {[file exists $flow_dir/$design/grid.tcl]} {
  source $flow_dir/$design/grid.tcl
} else {
  build_partition_grid
}

# Report the starting utilization
report_design_area
save_stage fp 1_floorplan
