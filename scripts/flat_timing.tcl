# Flat timing across the levels

# Exit 0 when setup and hold are met, 1 on a miss, and 2 when the run
# cannot be made, which counts as a miss too
proc note {text} {
  puts "flat-timing: $text"
  flush stdout
}

proc cannot_run {text} {
  note "ERROR $text"
  note "FAIL, cannot run"
  exit 2
}

proc level_of {pin} {
  if {[regexp {^(u_lane[0-9]+|u_cellmgr)/} $pin -> instance]} { return $instance }
  return top
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  cannot_run "$name is not set"
}

set started [clock seconds]
set corner [string toupper [setting FLAT_CORNER]]
set mode [setting SDC_MODE]
set top [setting FLAT_TOP tre]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set block_netlists [setting FLAT_BLOCK_NETLISTS]
set block_spefs [expr {[info exists ::env(FLAT_BLOCK_SPEFS)] ? $::env(FLAT_BLOCK_SPEFS) : ""}]
set sdc_files [setting SDC_FILES]
set report_dir [setting FLAT_REPORT_DIR]
set path_count [setting FLAT_PATH_COUNT 20]
set clocks [setting FLAT_CLOCKS propagated]
set platform [setting FLOW_HOME]/platforms/asap7

if {$corner ni {SS FF TT}} { cannot_run "corner $corner is not SS, TT or FF" }
if {$clocks ni {propagated ideal}} { cannot_run "FLAT_CLOCKS is $clocks, not propagated or ideal" }
foreach path [concat $top_netlist $block_netlists $sdc_files] {
  if {![file readable $path]} { cannot_run "cannot read $path" }
}

# Check every parasitics file before the long reads
set spef_reads {}
if {$top_spef ne ""} { lappend spef_reads "" $top_spef }
foreach entry $block_spefs {
  if {![regexp {^([^=]+)=(.+)$} $entry -> instance path]} { cannot_run "block parasitics '$entry' is not INSTANCE=FILE" }
  lappend spef_reads $instance $path
}
foreach {instance path} $spef_reads {
  if {![file readable $path] || [file size $path] == 0} { cannot_run "parasitics $path are missing or empty" }
}
set with_parasitics [expr {[llength $spef_reads] > 0}]
if {$with_parasitics && $top_spef eq ""} { cannot_run "block parasitics are given without the top's" }
file mkdir $report_dir

# Read the corner's cell libraries ahead of the SRAMs' typical views,
# since the first library read sets the time unit
set library_files {}
foreach flavour {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend library_files $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
  }
  lappend library_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  lappend library_files $platform/lib/NLDM/$sram.lib
}
note "corner $corner, mode $mode: reading [llength $library_files] libraries"
foreach path $library_files {
  if {![file readable $path]} { cannot_run "cannot read library $path" }
  read_liberty $path
}

# Link the top with the partitions as modules
foreach path [concat $block_netlists [list $top_netlist]] {
  note "reading $path"
  read_verilog $path
}
if {[catch {link_design $top} message]} { cannot_run "link of $top failed: $message" }
set instance_count [llength [get_cells -hierarchical *]]
note "linked $top: $instance_count instances over every level"

# Annotate each copy with its own parasitics
foreach {instance path} $spef_reads {
  if {$instance eq ""} {
    note "reading parasitics $path for the top"
    set status [catch {read_spef $path} message]
  } else {
    if {![llength [get_cells -quiet $instance]]} { cannot_run "no instance $instance for $path" }
    note "reading parasitics $path for $instance"
    set status [catch {read_spef -path $instance $path} message]
  }
  if {$status} { cannot_run "read_spef $path: $message" }
}
if {!$with_parasitics} {
  note "no parasitics given: wires count as pin loads only, which suits a trial and never a sign-off"
}

# Read the top's constraints as after the clock tree, with clocks
# propagated. A netlist without a tree is timed with ideal clocks, since a
# clock net of thousands of sinks has no meaningful slew.
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
foreach sdc $sdc_files {
  note "reading constraints $sdc"
  if {[catch {read_sdc $sdc} message]} { cannot_run "read_sdc $sdc: $message" }
}
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
note "clocks [lsort [lmap clock [all_clocks] {get_name $clock}]] $clocks"

# Check what the timer cannot see, and name each unconstrained endpoint
with_output_to_variable unclocked {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set unclocked_lines [llength [regexp -all -inline -line {^\s*\S+.*$} $unclocked]]
set annotation ""
if {$with_parasitics} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
}

# Judge setup and hold
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set hold_count [sta::endpoint_violation_count min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e6} { cannot_run "no slack found (got '$value')" }
}

# Worst slack of each level's own endpoints, and every violator
array set level_worst {}
foreach {side check} {max setup min hold} {
  set violators {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 1e30] {
    set pin [get_full_name [$path_end pin]]
    set level [level_of $pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    set key $side,$level
    if {![info exists level_worst($key)] || $slack < $level_worst($key)} { set level_worst($key) $slack }
    if {$slack < 0} { lappend violators [list $slack $pin] }
  }
  set channel [open $report_dir/violators_$check.txt w]
  foreach entry [lsort -real -index 0 $violators] {
    puts $channel [format "%.1f %s" {*}$entry]
  }
  close $channel
}

set summary [open $report_dir/summary.txt w]
puts $summary "corner $corner mode $mode parasitics [expr {$with_parasitics ? "spef" : "none"}] clocks $clocks instances $instance_count"
puts $summary [format "setup wns_ps %.1f tns_ps %.1f failing_endpoints %d" $setup_wns $setup_tns $setup_count]
puts $summary [format "hold wns_ps %.1f tns_ps %.1f failing_endpoints %d" $hold_wns $hold_tns $hold_count]
foreach level {top u_lane0 u_lane1 u_lane2 u_lane3 u_cellmgr} {
  set setup_level [expr {[info exists level_worst(max,$level)] ? [format %.1f $level_worst(max,$level)] : "none"}]
  set hold_level [expr {[info exists level_worst(min,$level)] ? [format %.1f $level_worst(min,$level)] : "none"}]
  puts $summary "level $level setup_wns_ps $setup_level hold_wns_ps $hold_level"
}
close $summary

report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $report_dir/hold.rpt
report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
set channel [open $report_dir/check_setup.rpt w]
puts -nonewline $channel $unclocked
close $channel
if {$with_parasitics} {
  set channel [open $report_dir/annotation.rpt w]
  puts -nonewline $channel $annotation
  close $channel
}

# Print the verdict
set channel [open $report_dir/summary.txt]
foreach line [split [string trim [read $channel]] "\n"] { note $line }
close $channel
set failures {}
if {$setup_wns < 0} { lappend failures [format "setup %.1f ps" $setup_wns] }

# Every endpoint must be constrained: name the ones that are not
set unconstrained {}
set counted_unconstrained 0
foreach line [split $unclocked "\n"] {
  if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $line -> verb count]} {
    set counted_unconstrained $count
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> pin] && $counted_unconstrained > [llength $unconstrained]} {
    lappend unconstrained $pin
  }
}
if {$counted_unconstrained != [llength $unconstrained]} {
  cannot_run "the timer counts $counted_unconstrained unconstrained endpoints but names [llength $unconstrained]"
}
if {[llength $unconstrained]} {
  note "[llength $unconstrained] unconstrained endpoints: [join [lrange $unconstrained 0 9] {, }]"
  lappend failures "[llength $unconstrained] unconstrained endpoints"
}
if {$hold_wns < 0} { lappend failures [format "hold %.1f ps" $hold_wns] }
if {$with_parasitics} {
  # Count only drivers whose net has a load, since an unused output (a full
  # adder's carry, say) has no wire to extract
  set loaded {}
  set unused 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} { continue }
    set pin [get_pins -quiet $name]
    set port_loads 0
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
      set port_loads 1
    }
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    if {[llength $pin] && (![llength $net] || [llength [get_pins -quiet -of_objects $net]] + $port_loads <= 1)} {
      incr unused
      continue
    }
    lappend loaded $name
  }
  note "[llength $loaded] loaded nets without parasitics, $unused unannotated drivers without a load"
  if {[llength $loaded]} {
    array set by_level {}
    foreach name $loaded { lappend by_level([level_of $name]) $name }
    foreach level [lsort [array names by_level]] {
      note "  $level: [llength $by_level($level)], for example [join [lrange $by_level($level) 0 3] {, }]"
    }
    lappend failures "[llength $loaded] loaded nets without parasitics"
  }
}
note "reports in $report_dir, [expr {[clock seconds] - $started}] s"
if {[llength $failures]} {
  note "FAIL $corner $mode: [join $failures {, }]"
  exit 1
}
note "PASS $corner $mode: setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps"
exit 0
