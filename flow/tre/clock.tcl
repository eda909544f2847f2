# Engine top clock plan

# Price clock wires on M5 and build with LVT buffers
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_sink_cluster 16

# Bound skew, or the builder spends it on timing
set clock_max_skew 30

# The top holds no SRAM
set clock_srams_on_register_tree 0

# The builder clocks the top's own registers alone. Each partition's clk
# pin gets a chain of repeaters from the tree's root buffer along the
# south strip, and
# the balance step then delays whichever side is early: the top's tree at
# its root, or a partition at its pin. The top's registers so sit at the
# latency of the latest partition's mean register, not at the latest
# register inside a partition plus the tree's way to its pin.
set clock_partitions {u_lane0 u_lane1 u_cellmgr u_lane2 u_lane3}
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_trunk_step 100.0
set clock_trunk_y 4.32
set before_tree_scripts [list $flow_dir/tre/clock_trunk_cut.tcl]
set after_tree_scripts [list $flow_dir/tre/clock_trunk.tcl $flow_dir/stages/clock_taps.tcl \
  $flow_dir/stages/clock_trim.tcl $flow_dir/tre/clock_balance.tcl $flow_dir/tre/scan_enable.tcl]

# Split a clock net whose sinks lie over 50 um north and south of its
# buffer, which stands in a channel between two partitions: the router
# led such a wire from the channel through the south strip and over a
# lane to the north strip, and lane 0's distributor gate arrived 48 ps
# after the estimate. A clock gate or register with a wire over five
# times its peers' median and over 50 um, or a stage 25 ps over their
# median, moves to a buffer within 20 um if it then arrives within 10 ps
# of its present arrival, or else to a copy of its driver. East and west
# sinks need no split, since the strips route along the die.
set clock_tap_split_sides {{north south}}
set clock_tap_factor 5.0
set clock_tap_floor 50.0
set clock_tap_stage_margin 25.0
set clock_tap_reach 20.0
set clock_tap_tolerance 10.0
set clock_tap_fanout [expr {$clock_sink_cluster + 4}]

# Delay a subtree whose registers all arrive over 15 ps before the mean.
# The builder left the grant and register file registers north of the
# manager up to 20 ps early, and routing took another 10 ps from them,
# which set both the clock skew and the port skew at sign-off.
set clock_trim_clocks {core_clk}
set clock_trim_limit 15.0

# On the extracted wires, size up the leaves within 3 ps of the latest
# register, then bring every leaf whose registers arrive over 34 ps before
# the latest to 2 ps above that floor. Sign-off, at its own worst RC,
# reads the top's registers about 3 ps wider than the flow's extraction.
set routed_tree_scripts [list $flow_dir/stages/clock_routed.tcl]
set clock_routed_late_band 3.0
set clock_routed_range 34.0
set clock_routed_aim 2.0

# Check the balance after the build: the top's registers against each
# partition pin's arrival plus its view's insertion delay, at every corner
set clock_balance_limit 30

# Delay buffers, with the delay of one buffer (ps) expected before the
# first is measured, and the most that one side may take
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 14
set clock_delay_limit 16
