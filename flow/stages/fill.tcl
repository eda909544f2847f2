# Filler cells and final database

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl

set ::clock_tree_built 1
# Start from the last routed stage, which the level's hold passes can follow
set routed_stage 7_repair
if {[info exists ::env(FILL_FROM)]} { set routed_stage $::env(FILL_FROM) }
load_stage $routed_stage
set block [ord::get_db_block]

# Fill every row with plain fillers, since decap cells can break spacing
# to wires that are already routed
filler_placement $filler_masters
global_connect
check_placement -verbose
report_design_area

# Count the vias that the GDS must keep
set vias 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { incr vias }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} { incr vias }
  }
}
flow_note "vias in the routed database: $vias"

# Write the database and DEF ahead of extraction, which drops the
# router's patches
save_stage final final
set channel [open $build_dir/final/vias.txt w]
puts $channel $vias
close $channel
write_verilog -remove_cells $filler_masters $build_dir/final/final.v

# Extract the routed parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/final.spef
flow_note "wrote final/final.v and final/final.spef"
