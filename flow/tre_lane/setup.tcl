# Lane settings

# Outline
set die_width 102.168
set die_height 154.44
set core_inset_x 0.324
set core_inset_y 1.08

# Macros
set macro_halo {2.16 1.08}
set macro_stack_pitch 43.2
set walker_channel 26.4

# Pins
set ret_pin_span {132.0 138.0}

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
set scan_domains {clk {12 scan_in scan_out 0}}
set scan_chain_limit 600
set sync_first_stage {*sync*stage1*}
