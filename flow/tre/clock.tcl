# Engine top clock plan

# Two trees: core_clk from clk to the top's flops and the five partitions'
# clk pins, and tb_clk from tb_clk to the time-base capture register and its
# own scan chain. The partitions' pins are leaves whose latency comes from
# their timing views, so the top balances its flops to the partitions'
# insertion delay. The stage comes with the routing flow.

set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_sink_cluster 16
set clock_max_skew 30

# Give tb_clk a tree even though it reaches few flops, since a clock left
# without one fails the clock checks
set clock_small_trees {tb_clk}
