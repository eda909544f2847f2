# Hand-off parasitics of a routed level

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $platform_dir/lef/$master.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}
read_def $::env(DEF_FILE)

# Give each cut layer the platform's via resistance, which the technology
# LEF leaves out. The platform states it in kilohms for the timer's wire
# estimates, and extraction takes ohms from the layer itself.
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
    puts [format "handoff: %s %.1f ohm a cut" $layer [expr {$kilohms * 1000}]]
  }
}
close $channel

# Extract with the platform's single set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "handoff: wrote $::env(SPEF_FILE)"
