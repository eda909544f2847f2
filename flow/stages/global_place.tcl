# Global placement

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl

load_stage 2_scan_swap
set_layout_rules

global_placement -timing_driven -routability_driven -density $place_density

save_stage place 3_global_place
