# Spare cells

set db [ord::get_db]
set anchors {}
foreach inst [$block getInsts] {
  if {[string match $spare_module_pattern [$inst getName]]} { lappend anchors $inst }
}
if {![llength $anchors]} { error "no cell matches $spare_module_pattern" }

# Find the centre of the arbiter's cells
set sum_x 0
set sum_y 0
foreach inst $anchors {
  lassign [inst_center $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set center_x [expr {$sum_x / [llength $anchors]}]
set center_y [expr {$sum_y / [llength $anchors]}]

# Count one spare for every hundred cells
set logic_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr logic_cells
  }
}
set count [expr {int(ceil($logic_cells * $spare_fraction))}]
set kinds {NAND2x1 NOR2x1 INVx2 AOI22x1 OAI22x1 AND2x2 OR2x2 XOR2x1 AO22x1 NAND3x1}

# Lay them out in a square around the centre, at half density, with one
# tie-low cell for each group of ten
set side [expr {int(ceil(sqrt($count * 2)))}]
set pitch_x [dbu 0.81]
set pitch_y [dbu 0.54]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_net NULL
for {set i 0} {$i < $count} {incr i} {
  set x [expr {$center_x + ($i % $side - $side / 2) * $pitch_x}]
  set y [expr {$center_y + ($i / $side - $side / 2) * $pitch_y}]
  if {$i % 10 == 0} {
    set tie [odb::dbInst_create $block $tie_master spare_tie_[expr {$i / 10}]]
    set tie_net [odb::dbNet_create $block spare_tie_net_[expr {$i / 10}]]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
  }
  set kind [lindex $kinds [expr {$i % [llength $kinds]}]]
  set spare [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_R] spare_$i]
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $tie_net }
  }
  $spare setLocation $x $y
  $spare setPlacementStatus PLACED
  $spare setDoNotTouch 1
}
flow_note [format "added %d spare cells around %d arbiter cells at %.1f %.1f um" \
  $count [llength $anchors] [um $center_x] [um $center_y]]
