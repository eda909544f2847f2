# Synthesis of one level with gatesyn

lassign $argv level out_dir source_list include_list effort threads
set black_boxes {}
set kept_modules {}
set gate_cells {}
set gate_min_bits 0
foreach {option name} [lrange $argv 6 end] {
  switch -- $option {
    -blackbox { lappend black_boxes $name }
    -keep { lappend kept_modules $name }
    -gate_cell { lappend gate_cells $name }
    -gate_min_bits { set gate_min_bits $name }
    default { error "unknown option $option" }
  }
}

proc lines {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [lsearch -all -inline -not [split [string trim $text] "\n"] ""]
}

proc progress {text} {
  puts "synth: $text"
  flush stdout
}

# Read the slow corner, LVT then SLVT then RVT, and the SRAMs last since their units differ
progress "$level: reading libraries"
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT RVT} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# List them for the equivalence jobs
set channel [open $out_dir/liberty.txt w]
puts $channel [join $libraries "\n"]
close $channel

# Keep the platform's bars on the smallest cells, and map every flop to DFFHQN,
# which has a scan twin (SDFH). ICG is barred from inference except for the
# level's own gate cells, and the clock-gate wrapper instantiates its cell anyway.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
if {[llength $gate_cells]} {
  unset_dont_use $gate_cells
}

# Read the design; the partitions stay black boxes at the top
progress "$level: reading [llength [lines $source_list]] sources"
set options [list -top $level]
foreach box $black_boxes { lappend options -blackbox $box }
foreach folder [lines $include_list] { lappend options -include $folder }
read_rtl {*}$options [lines $source_list]

# Keep the modules that a later ECO patches, so that their cells carry the module's path
if {[llength $kept_modules] > 0} {
  set_keep_hierarchy $kept_modules
}

# Keep every register under its RTL name and polarity, for the sign-off's RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Gate the clock of registers that load on an enable, where no RTL gate
# clocks them already. The test pin of each inferred gate is tied low here
# and taken to scan_en when the flops become scan flops.
if {[llength $gate_cells]} {
  set_clock_gating -cells $gate_cells -min_bits $gate_min_bits -not_behind_gates
  progress "$level: clock gates inferred on [join $gate_cells {, }], at least $gate_min_bits bits each"
}

# Read the functional constraints
set SDC_MODE func
read_sdc -read_dir /opt/signoff constraints/drive.sdc
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Build paths 5% longer than the sign-off derate, to leave placement room for wires
set_layout_estimate -figures {derate 0.05}

progress "$level: synthesizing at effort $effort on $threads threads"
synthesize -effort $effort -stages $out_dir/stages

# Check that every black box is still an instance
foreach box $black_boxes {
  set instances [get_cells -quiet -filter "ref_name == $box" *]
  if {[llength $instances] == 0} { error "no instance of $box is left in the netlist" }
  progress "$level: [llength $instances] instances of $box kept"
}

# Write the netlist and the reference for equivalence
progress "$level: writing netlist and reference"
write_netlist -flat -paths $out_dir/synth.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.found $out_dir/reference.v

# Report timing with ideal clocks and without wires
report_results > $out_dir/results.txt
report_checks -path_count 10 -format end -no_wires > $out_dir/endpoints.txt
report_checks -path_count 10 -no_wires > $out_dir/paths.txt
report_checks -path_count 10 -format end -no_wires -from [all_registers] -to [all_registers] > $out_dir/internal.txt
report_cell_usage > $out_dir/cell_usage.txt

# Count the cells by kind and threshold voltage
array set count {total 0 buffers 0 ties 0 flops 0 clock_gates 0 LVT 0 SLVT 0 RVT 0 macros 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavor]} {
    incr count(macros)
    continue
  }
  incr count(total)
  incr count([dict get {L LVT SL SLVT R RVT} $flavor])
  switch -glob $master {
    BUF* - HB* { incr count(buffers) }
    TIE* { incr count(ties) }
    DFF* - SDF* { incr count(flops) }
    ICG* { incr count(clock_gates) }
  }
}
set count(logic) [expr {$count(total) - $count(buffers) - $count(ties)}]
set channel [open $out_dir/counts.txt w]
foreach key {total logic buffers ties flops clock_gates LVT SLVT RVT macros} {
  puts $channel "$key $count($key)"
}
set slvt_share [expr {$count(total) ? 100.0 * $count(SLVT) / $count(total) : 0.0}]
puts $channel [format "slvt_percent %.1f" $slvt_share]
close $channel
progress [format "%s: %d cells, %d logic, %d flops, SLVT %.1f%%" \
  $level $count(total) $count(logic) $count(flops) $slvt_share]
