# Placed timing report

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl

load_stage 5_place
estimate_parasitics -placement

set mode $::env(SDC_MODE)
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set failing [sta::endpoint_violation_count max]

set report $::env(REPORT_FILE)
set channel [open $report w]
puts $channel [format "mode %s worst_setup_slack_ps %.1f total_negative_slack_ps %.1f failing_endpoints %d" \
  $mode $setup_slack $setup_total $failing]
puts $channel [format "mode %s worst_hold_slack_ps %.1f (ideal clocks)" $mode $hold_slack]
close $channel

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
flow_note [format "%s mode: worst setup slack %.1f ps, total %.1f ps, %d failing endpoints" \
  $mode $setup_slack $setup_total $failing]
