# Engine top floorplan

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set lanes [macros_of tre_lane 4]
set manager [macros_of tre_cellmgr 1]

# Place the row west to east, the east lanes mirrored so that every
# lane's return port faces the manager
set x [expr {$west_margin - $core_x0}]
set y [expr {$south_strip - $core_y0}]
set east {}
foreach {partition orient} [list [lindex $lanes 0] R0 [lindex $lanes 1] R0 $manager R0 \
    [lindex $lanes 2] MY [lindex $lanes 3] MY] {
  if {$east ne ""} { set x [expr {$east + $partition_channel}] }
  place_sram $partition $x $y $orient up
  set east [east_edge $partition]
}
if {$east > $core_x1 - $core_x0} { error "the row of partitions is wider than the core" }

# Pin the north edge above the distributor and merger: the descriptor
# streams bit by bit, the grant and return ports in the middle
lassign [x_range $manager] manager_x0 manager_x1
set middle [expr {($manager_x0 + $manager_x1) / 2}]
set streams [interleave [ports_named desc_in_data] [ports_named rel_out_data]]
set half [expr {[llength $streams] / 2}]
place_edge_pins north [expr {$middle - 170}] [expr {$middle - 24}] \
  [concat [ports_named {desc_in_valid desc_in_ready}] [lrange $streams 0 [expr {$half - 1}]]]
place_edge_pins north [expr {$middle - 24}] [expr {$middle + 24}] \
  [ports_named {grant_ptr grant_valid grant_ready ret_ptr ret_valid ret_ready}]
place_edge_pins north [expr {$middle + 24}] [expr {$middle + 170}] \
  [concat [lrange $streams $half end] [ports_named {rel_out_valid rel_out_ready}]]

# Pin each partition's scan chains straight under its own scan pins
set block [ord::get_db_block]
foreach partition [concat $lanes $manager] {
  set base [expr {[[$partition getMaster] getName] eq "tre_lane" ? 12 * [lsearch $lanes $partition] : 48}]
  foreach iterm [$partition getITerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> direction bit]} { continue }
    set box [$iterm getBBox]
    set port "scan_${direction}\[[expr {$base + $bit}]\]"
    place_pin -pin_name $port -layer M5 -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] 0] \
      -force_to_die_boundary
  }
}

# Pin the time base, clock, reset and test under the manager, with the
# top's own chains in the channels beside it
place_edge_pins south [expr {$manager_x0 + 24}] [expr {$manager_x1 - 24}] \
  [ports_named {tb_gray tb_clk tb_rst_n clk rst_n test_mode scan_en}]
set top_chains {}
for {set chain 56} {$chain <= 64} {incr chain} {
  lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_channel [lindex [x_range [lindex $lanes 1]] 1]
set east_channel [lindex [x_range [lindex $lanes 2]] 0]
place_edge_pins south [expr {$west_channel + 1}] [expr {$manager_x0 - 1}] [lrange $top_chains 0 7]
place_edge_pins south [expr {$manager_x0 + 1}] [expr {$manager_x0 + 23}] [lrange $top_chains 8 9]
place_edge_pins south [expr {$manager_x1 + 1}] [expr {$east_channel - 1}] [lrange $top_chains 10 end]
