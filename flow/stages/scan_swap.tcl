# Scan flop swap

source [file join [file dirname [info script]] .. lib.tcl]
source $flow_dir/$design/setup.tcl

load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for the scan flop of its drive and threshold voltage.
# The scan flop has only QN, as the plain flop does, so the data path
# keeps its polarity. SI is looped to the flop's own QN until the chains
# are stitched after placement, so that no net pulls the flops together.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(SL|L|R)$} $master -> edge drive vt]} {
    if {[regexp {^(DFF|ASYNC)} $master]} { lappend refused "[$inst getName] ($master)" }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    lappend refused "[$inst getName] ($master)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set own_output [dict get $nets QN]
  if {$own_output eq "NULL"} {
    set own_output [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_inst findITerm QN] connect $own_output
  }
  [$scan_inst findITerm SI] connect $own_output
  if {$dont_touch} { $scan_inst setDoNotTouch 1 }
  incr swapped
}

if {[llength $refused]} {
  puts "flow: flops without a scan twin:"
  foreach entry [lrange $refused 0 19] { puts "  $entry" }
  error "[llength $refused] flops have no scan twin"
}
flow_note "swapped $swapped flops for scan flops"

# Take the test pin of every clock gate that synthesis inferred from an
# enable, which it ties low, to scan enable. Shift would otherwise stop at
# each gate whose enable is low. test_mode is left out, because in capture
# the gate must follow its enable as the multiplexer that it replaces did.
set inferred 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL"} { error "clock gate [$inst getName] has no net on its test pin" }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![string match TIE* [[$driver getMaster] getName]]} { continue }
  if {![string match TIELO* [[$driver getMaster] getName]]} {
    error "clock gate [$inst getName] has its test pin tied high"
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr inferred
}
flow_note "took the test pins of $inferred inferred clock gates to scan_en"

# Keep placement repairs off scan enable, which gets its own tree later
$scan_enable setDoNotTouch 1

report_design_area
save_stage fp 2_scan_swap
