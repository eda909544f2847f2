# Shift-mode timing view of a routed level, one corner

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl

# Load this corner alone and the shift constraints without port drivers,
# as for the functional views
set corner [string toupper $::env(VIEW_CORNER)]
set ::clock_tree_built 1
load_stage final $corner
read_spef $::env(SPEF_FILE)

set name ${design}_shift_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design $::env(VIEW_FILE)
flow_note [format "wrote %s in %s mode, clock insertion %.1f ps at %s" $::env(VIEW_FILE) $::env(SDC_MODE) \
  [mean_clock_arrival core_clk] $corner]
