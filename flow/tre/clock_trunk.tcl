# Partition clock trunk

# Feed each partition's clk pin from the clock port through a trunk root
# buffer under the port and a chain of repeaters of its own along the
# south strip, one every clock_trunk_step um. The chains so start where
# the clock enters, in the middle of the south edge, and not where the
# builder put the root of the top's tree. The pins sit on the partitions'
# south edges, so each chain is short and straight, and the partitions'
# registers come as early as their own insertion delay allows. The
# balance step then delays the later side.
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster $clock_trunk_buffer]
set port [$block findBTerm clk]
set port_loads {}
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend port_loads $iterm }
}
if {[llength $port_loads] != 1} { error "the clock port drives [llength $port_loads] pins, not the tree's root alone" }
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_y [dbu $clock_trunk_y]

# Place the trunk's root under the port, beside the tree's root. Nets
# take names of their own: a net named as a cell loses that cell's pins
# from the parasitics that sign-off reads.
set trunk_root [odb::dbInst_create $block $trunk_master clock_trunk_root]
set port_net [odb::dbNet_create $block clock_trunk_root_net]
$port_net setSigType CLOCK
[$trunk_root findITerm A] connect [$port getNet]
[$trunk_root findITerm Y] connect $port_net
$trunk_root setLocation $port_x $trunk_y
$trunk_root setPlacementStatus PLACED

foreach entry $partition_clock_pins {
  lassign $entry name root_name
  if {$root_name ne [[$port getNet] getName]} {
    error "$name/clk hung on $root_name, not on the clock port's net"
  }
  set iterm [[$block findInst $name] findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set span [expr {abs($pin_x - $port_x)}]
  set count [expr {max(1, int(ceil([um $span] / $clock_trunk_step)))}]

  # Lay the repeaters from the port toward the pin, the last one under it
  set net $port_net
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$port_x + ($pin_x - $port_x) * $i / $count}]
    set repeater [odb::dbInst_create $block $trunk_master clock_trunk_${name}_$i]
    set out [odb::dbNet_create $block clock_trunk_${name}_${i}_net]
    $out setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out
    $repeater setLocation $x $trunk_y
    $repeater setPlacementStatus PLACED
    set net $out
  }
  $iterm connect $net
  flow_note [format "clock trunk to %s: %d repeaters over %.1f um" $name $count [um $span]]
}
global_connect
detailed_placement
estimate_parasitics -placement
