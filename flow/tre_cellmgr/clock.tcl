# Cell manager clock plan

# One tree from clk reaches the flops, the eleven clock gates and the four
# banks. The clock tree stage builds it after placement.

# Price clock wires on M5 and build with LVT buffers
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_sink_cluster 16

# Keep each cluster within 20 um, or a leaf can gather two groups of flops
# far apart: one such leaf in the lane reached 62 ps of clock slew at TT,
# over the 60 ps that sign-off allows
set clock_sink_diameter 20

# Bound skew, or the builder spends it on timing
set clock_max_skew 30

# Hang the bank clock pins on the register tree, as in the lane
set clock_srams_on_register_tree 1

# Keep the tree as built through the ECO: new flops join existing leaves
# of the clock gates, and no buffer of the tree moves
set clock_frozen_for_eco 1
