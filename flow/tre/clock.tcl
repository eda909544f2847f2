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
set after_tree_scripts [list $flow_dir/tre/clock_trunk.tcl $flow_dir/tre/clock_balance.tcl \
  $flow_dir/tre/scan_enable.tcl]

# Check the balance after the build: the top's registers against each
# partition pin's arrival plus its view's insertion delay, at every corner
set clock_balance_limit 30

# Delay buffers, with the delay of one buffer (ps) expected before the
# first is measured, and the most that one side may take
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 14
set clock_delay_limit 16
