# Timing view of a routed partition, one corner

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl

# Load this corner alone, since with several loaded every view takes the
# slow corner's clock-to-output. The constraints come without port
# drivers, which would count the clock driver into every arc.
set corner [string toupper $::env(VIEW_CORNER)]
set ::clock_tree_built 1
load_stage final $corner
read_spef $::env(SPEF_FILE)

set name ${design}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design $::env(VIEW_FILE)
flow_note [format "wrote %s, clock insertion %.1f ps at %s" $::env(VIEW_FILE) [mean_clock_arrival core_clk] $corner]
