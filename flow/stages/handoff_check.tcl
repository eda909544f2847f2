# Worst path at every endpoint of the hand-off views, one mode and corner

source [file join [file dirname [info script]] handoff_read.tcl]

foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

# List the worst path of each endpoint, as the port slacks are taken from
# them: an output's own check, and for an input the endpoints whose worst
# path starts there
set channel [open $::env(PATHS_FILE) w]
set count 0
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
    set start [get_property $end startpoint]
    puts $channel [join [list $side [$end check_role] [get_full_name [$end pin]] \
      [expr {$start eq "" ? "" : [get_full_name $start]}] [format %.4f [get_property $end slack]]] "\t"]
    incr count
  }
}
close $channel
puts "handoff: wrote $::env(PATHS_FILE), $count endpoints"
