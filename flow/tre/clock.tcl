# Engine top clock plan

# Price clock wires on M5 and build with LVT buffers
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_sink_cluster 16

# Bound skew, or the builder spends it on timing
set clock_max_skew 30

# The top holds no SRAM. The partitions' clk pins stay sinks of the
# builder, which reads their insertion delay from the timing views
# (max_clock_tree_path) and balances the top's own flops against it.
set clock_srams_on_register_tree 0

# Check the balance after the build: the top's registers against each
# partition pin's arrival plus its view's insertion delay, at every corner.
# Then repair the scan enable tree, ahead of the stage's own repair.
set clock_partitions {u_lane0 u_lane1 u_cellmgr u_lane2 u_lane3}
set clock_balance_limit 30
set after_tree_scripts [list $flow_dir/tre/clock_balance.tcl $flow_dir/tre/scan_enable.tcl]

# Delay buffers ahead of the partitions' clk pins, with the delay of one
# buffer (ps) expected before the first is measured
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 14
set clock_delay_limit 8
