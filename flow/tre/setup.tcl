# Engine top settings

# Outline
set die_width 577.8
set die_height 181.71
set core_inset_x 0.324
set core_inset_y 1.08

# Partitions: south strip under the row, and plain channels between
set south_strip 8.64
set west_margin 5.4
set partition_channel 10.8
set macro_halo {1.08 1.08}

# Partitions go on a grid that keeps their M4 and M5 pins and the free
# M6 tracks on the top's tracks, and their mirrored copies too
set macro_grid_x 0.432
set macro_grid_y 8.64

# Routing
set min_layer M2
set max_layer M7
set reserved_m6_tracks 0

# Placement
set place_density 0.60

# Repair margins, in ps. Hold keeps 10 ps at the partition ports, since
# the partitions' views read hold a few ps better than flat timing does.
set setup_margin 10
set hold_margin 10

# Pad no end that already meets the hold margin
set hold_pad_met_ends 0

# Scan
set scan_domains {clk {8 scan_in scan_out 56} tb_clk {1 scan_in scan_out 64}}
set scan_chain_limit 600
set sync_first_stage {*sync*stage1*}
