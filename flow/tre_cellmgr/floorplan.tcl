# Cell manager floorplan

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set bank_width [macro_width fakeram_256x128]
set banks [macros_of fakeram_256x128 4]

# Split the width left over by the banks into two equal channels
set channel [expr {($core_width - 4 * $bank_width) / 2}]
set middle_x [expr {$bank_width + $channel}]

# Place banks 0 and 1 on the west and east edges, pins inward
place_sram [lindex $banks 0] 0 0 MY
place_sram [lindex $banks 1] [expr {$core_width - $bank_width}] 0 R0

# Place banks 2 and 3 back to back in the middle, pins outward
place_sram [lindex $banks 2] $middle_x 0 R0
place_sram [lindex $banks 3] [expr {[east_edge [lindex $banks 2]] + $macro_gap}] 0 MY up
flow_note [format "two channels of %.2f um" $channel]

# Pin the north edge: grants and neighbour returns in the middle,
# configuration, events and the free count toward the corners
set north_west [ports_named {cfg_inject_write cfg_inject_data inject_state}]
set north_middle [concat [ports_named {grant_ptr grant_valid grant_ready grant_taken}] \
  [ports_named {nbr_ret_ptr nbr_ret_valid nbr_ret_ready}]]
set north_east [ports_named {free_count evt_corrected evt_uncorrectable evt_stale init_done}]
set quarter [expr {$die_width / 4}]
place_edge_pins north 2.0 [expr {$quarter - 2.0}] $north_west
place_edge_pins north $quarter [expr {3 * $quarter}] $north_middle
place_edge_pins north [expr {3 * $quarter + 2.0}] [expr {$die_width - 2.0}] $north_east

# Pin the lane returns in the north band above banks 0 and 1, the near
# lane on top, toward its pins at the foot of the lane's north band
lassign $lane_ret_pin_spans far near
place_edge_pins west {*}$far [ports_named {lane0_ret_ptr lane0_ret_valid lane0_ret_ready}]
place_edge_pins west {*}$near [ports_named {lane1_ret_ptr lane1_ret_valid lane1_ret_ready}]
place_edge_pins east {*}$far [ports_named {lane3_ret_ptr lane3_ret_valid lane3_ret_ready}]
place_edge_pins east {*}$near [ports_named {lane2_ret_ptr lane2_ret_valid lane2_ret_ready}]

# Pin the south edge in the two channels, since the banks stand on that
# edge: four scan chains and the clock and reset in the west channel, four
# chains and the test controls in the east channel
set scan_pins {}
foreach chain_in [ports_named scan_in] chain_out [ports_named scan_out] {
  lappend scan_pins $chain_in $chain_out
}
set west_x0 [expr {[lindex [x_range [lindex $banks 0]] 1] + 1}]
set west_x1 [expr {[lindex [x_range [lindex $banks 2]] 0] - 1}]
set east_x0 [expr {[lindex [x_range [lindex $banks 3]] 1] + 1}]
set east_x1 [expr {[lindex [x_range [lindex $banks 1]] 0] - 1}]
place_edge_pins south $west_x0 $west_x1 [concat [lrange $scan_pins 0 7] [ports_named {clk rst_n}]]
place_edge_pins south $east_x0 $east_x1 [concat [ports_named {test_mode scan_en}] [lrange $scan_pins 8 end]]
