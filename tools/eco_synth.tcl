# Synthesis of the ECO's return arbiter with gatesyn

lassign $argv source_file settings_file sdc_file out_dir threads
source $settings_file

proc progress {text} {
  puts "eco-synth: $text"
  flush stdout
}

# Read the slow corner of the flavor that the spares are built in
progress "reading libraries"
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO OA SIMPLE} {
  read_liberty $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Map to the spare kinds alone, the register to DFFHQN as in the base, and
# free the one buffer that the mapper insists on having
set allowed [list $eco_register_master $eco_mapper_buffer]
foreach kind $eco_cell_kinds {
  lappend allowed ${kind}_ASAP7_75t_R
}
set_dont_use *
unset_dont_use $allowed
progress "cells: [join $allowed { }]"

# Read the arbiter and keep its registers under their RTL names
read_rtl -top tre_cellmgr_retarb $source_file
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads
read_sdc $sdc_file

progress "synthesizing"
synthesize -effort high

# Write the netlist and what it costs
write_netlist -flat $out_dir/retarb.v
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 5 -no_wires > $out_dir/paths.txt
report_results > $out_dir/results.txt
set cells [get_cells *]
progress "[llength $cells] cells, worst slack [format %.1f [worst_slack -max]] ps"
