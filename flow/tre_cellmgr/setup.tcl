# Cell manager settings

# Outline
set die_width 112.968
set die_height 114.48
set core_inset_x 0.324
set core_inset_y 1.08

# Macros
set macro_halo {2.16 1.08}

# Pins
set lane_ret_pin_spans {{90.0 101.0} {102.0 112.5}}

# Routing
set min_layer M2
set max_layer M6
set reserved_m6_tracks 1

# Placement
set place_density 0.60

# Repair margins, in ps. Hold keeps 10 ps, since hold inside a block
# reads 4 to 6 ps worse in flat timing than in the block alone.
set setup_margin 10
set hold_margin 10

# Scan
set scan_domains {clk {8 scan_in scan_out 0}}
set scan_chain_limit 600
set sync_first_stage {*sync*stage1*}

# Spares for the return arbiter's ECO
set spare_module_pattern {u_retarb.*}
set spare_fraction 0.01
