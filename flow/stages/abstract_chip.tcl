# Engine abstract for the chip

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl

# A chip routes over no part of the engine, so every layer that the engine
# uses is blocked whole, and the pins and M9 supply straps stay as written
set ::clock_tree_built 1
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
load_stage final
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
flow_note "wrote $view_dir/$design.lef, every used layer blocked"
