# Lane clock plan

# One tree from clk reaches the flops, the clock gates and the nine SRAMs.
# The clock tree stage builds it after placement.

# Price clock wires on M5, whose resistance is well under the platform's
# clock estimate, and build with LVT buffers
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

# Take the SRAM clock pins off the macro tree before the build and hang
# them on the register tree after it. On one tree the SRAMs were clocked
# well ahead of their flops, which cost hold buffers on every input.
set clock_srams_on_register_tree 1
