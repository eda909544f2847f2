# Lane floorplan

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set link_width [macro_width fakeram_256x64]
set handle_width [macro_width fakeram7_256x32]
set context_width [macro_width fakeram_256x128]

set links [macros_of fakeram_256x64 4]
set handles [macros_of fakeram7_256x32 4]
set context [macros_of fakeram_256x128 1]

# Stack three rows of SRAMs from the south edge, under the north band
set row0 0
set row1 $macro_stack_pitch
set row2 [expr {2 * $macro_stack_pitch}]

# Place the west column, pins facing the walker channel
place_sram [lindex $links 0] 0 $row0 MY
place_sram [lindex $links 1] 0 $row1 MY
place_sram [lindex $handles 0] 0 $row2 MY

# Place the central column facing it across the walker channel
set central_x [expr {$link_width + $walker_channel}]
place_sram [lindex $links 2] $central_x $row0 R0
place_sram [lindex $links 3] $central_x $row1 R0

# Place handle banks 1 and 2 back to back over the central column
place_sram [lindex $handles 1] $central_x $row2 R0
place_sram [lindex $handles 2] [expr {[east_edge [lindex $handles 1]] + $macro_gap}] $row2 MY up

# Place the east column, pins facing the intake, context and release logic
set east_x [expr {$core_width - $context_width}]
place_sram $context $east_x $row0 R0
place_sram [lindex $handles 3] [expr {$core_width - $handle_width}] $row2 R0

set east_channel [expr {$east_x - $central_x - $link_width}]
flow_note [format "walker channel %.2f um, east channel %.2f um" $walker_channel $east_channel]

# Pin the north edge: configuration and events to the west, the
# descriptor streams bit by bit from the middle of the walker channel
# eastward, the handshakes at the east end next to the manager
set north_control [ports_named {cfg_enable cfg_timeout cfg_scan_interval cfg_entry_limit \
  evt_accepted evt_held evt_duplicate evt_passed evt_timeout init_done}]
set north_data [interleave [ports_named in_data] [ports_named rel_data]]
set north_handshake [ports_named {rel_valid rel_ready in_valid in_ready}]
set split [expr {$core_x0 + $link_width + $walker_channel / 2}]
place_edge_pins north 2.0 [expr {$split - 1.0}] $north_control
place_edge_pins north $split [expr {$die_width - 2.0}] [concat $north_data $north_handshake]

# Pin the manager edge at the foot of the north band, where the
# return queue sits between the walker and the release logic
lassign $ret_pin_span ret_from ret_to
place_edge_pins east $ret_from $ret_to [ports_named {ret_ptr ret_valid ret_ready}]

# Pin the south edge in the two channels, since the SRAMs stand on that
# edge: one scan chain's ends every sixth of a channel, clock, reset and
# test in the walker channel, the time base under the timeout scan
set scan_pins {}
foreach chain_in [ports_named scan_in] chain_out [ports_named scan_out] {
  lappend scan_pins $chain_in $chain_out
}
set walker_x0 [lindex [x_range [lindex $links 0]] 1]
set walker_x1 [lindex [x_range [lindex $links 2]] 0]
set east_x0 [lindex [x_range [lindex $links 2]] 1]
set east_x1 [lindex [x_range $context] 0]
set walker_middle [expr {($walker_x0 + $walker_x1) / 2}]
place_edge_pins south [expr {$walker_x0 + 1}] [expr {$walker_middle - 3}] [lrange $scan_pins 0 11]
place_edge_pins south [expr {$walker_middle - 3}] [expr {$walker_middle + 3}] [ports_named {test_mode scan_en clk rst_n}]
place_edge_pins south [expr {$east_x0 + 1}] [expr {$east_x1 - 1}] \
  [concat [lrange $scan_pins 12 17] [ports_named time_now] [lrange $scan_pins 18 end]]
