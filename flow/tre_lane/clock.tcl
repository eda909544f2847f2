# Lane clock plan

# One tree from clk reaches the flops, the clock gates and the nine SRAMs.
# The clock tree stage builds it after placement.

# Price clock wires on M5, whose resistance is well under the platform's
# clock estimate, and build with LVT buffers
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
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

# Place each clock gate at its registers before the build, and let the
# builder size the gates within LVT
set before_tree_scripts [list $flow_dir/stages/clock_gates.tcl]
set clock_gate_barred_cells {*_ASAP7_75t_SL *_ASAP7_75t_R}

# Clock each SRAM from the buffer above its nearest leaf, through a
# BUFx8 beside that buffer. On the leaf, the SRAMs came 15 to 30 ps after
# their registers at SS, and the 50 ps hold of their inputs took a hold
# cell at 481 pins, while their inputs kept 89 ps of setup.
set clock_sram_above_leaf 1
set clock_sram_driver BUFx8_ASAP7_75t_L

# Balance the gates' branches against the tree's own registers after the
# build: LVT delay buffers ahead of a gate far too early, then the gate's
# LVT size
set after_tree_scripts [list $flow_dir/stages/clock_gate_balance.tcl]
set clock_gate_tolerance 3.0
set clock_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set clock_gate_late_cells {ICGx8DC_ASAP7_75t_SL}
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 20
set clock_delay_limit 4
