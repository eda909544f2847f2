# Timing report of a stage

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl

set stage 5_place
if {[info exists ::env(TIMING_STAGE)]} { set stage $::env(TIMING_STAGE) }
set corner SS
if {[info exists ::env(TIMING_CORNER)]} { set corner [string toupper $::env(TIMING_CORNER)] }

# Time the placement with ideal clocks, and every later stage with the
# tree propagated and its own clock wire values
if {$stage ne "5_place"} {
  source $flow_dir/$design/clock.tcl
  set ::clock_tree_built 1
}
load_stage $stage $corner

# Read the routed parasitics where a stage has them, else estimate
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted"
} elseif {$stage in {5_place 6_cts}} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(REPORT_FILE).spef
  read_spef $::env(REPORT_FILE).spef
  file delete $::env(REPORT_FILE).spef
  set parasitics "extracted"
}

set mode $::env(SDC_MODE)
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
set failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set clocks [expr {$stage eq "5_place" ? "ideal clocks" : "propagated clocks"}]

set report $::env(REPORT_FILE)
set channel [open $report w]
puts $channel [format "mode %s corner %s worst_setup_slack_ps %.1f total_negative_slack_ps %.1f failing_endpoints %d" \
  $mode $corner $setup_slack $setup_total $failing]
puts $channel [format "mode %s corner %s worst_hold_slack_ps %.1f total_hold_negative_slack_ps %.1f failing_hold_endpoints %d (%s, %s)" \
  $mode $corner $hold_slack $hold_total $hold_failing $clocks $parasitics]
close $channel

if {$stage ne "5_place"} {
  report_clock_plan $report.clock
  set channel [open $report.clock]
  set text [read $channel]
  close $channel
  file delete $report.clock
  set channel [open $report a]
  puts $channel $text
  close $channel
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
flow_note [format "%s %s mode, %s: worst setup slack %.1f ps, total %.1f ps, %d failing; worst hold slack %.1f ps, %d failing" \
  $stage $mode $corner $setup_slack $setup_total $failing $hold_slack $hold_failing]
