# Cell manager ECO plan

# The ECO changes the return arbiter to grant the lane queue with the
# largest fill count. It runs on the base revision's routed database.

# Replace the gates of the arbiter, whose registers keep their names
set eco_module_prefix u_retarb.

# Arbiter inputs as the manager's registers give them, for finding the
# nets that carry them. A name in angle brackets is a register's value.
set eco_port_sources {}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend eco_port_sources lane_fill\[[expr {4 * $lane + $bit}]\] "<g_lane\[$lane\].u_retq.fill_count\[$bit\]>"
  }
}
lappend eco_port_sources neighbor_slot {<neighbor_slot>}
lappend eco_port_sources rst_n {<reset_n>}
lappend eco_port_sources neighbor_request {(<u_nbrq.read_slot> & (<u_nbrq.slot_valid[2]> | <u_nbrq.slot_valid[3]>)) | (~<u_nbrq.read_slot> & (<u_nbrq.slot_valid[0]> | <u_nbrq.slot_valid[1]>))}
set eco_clock_port clk

# Take new gates from the spares placed beside the arbiter, of these kinds,
# and map the arbiter to them alone. The mapper also needs a buffer.
set eco_spare_pattern {spare_[0-9]*}
set eco_cell_kinds {NAND2x1 NOR2x1 INVx2 AOI22x1 OAI22x1 AND2x2 OR2x2 XOR2x1 AO22x1 NAND3x1}
set eco_register_master DFFHQNx1_ASAP7_75t_R
set eco_mapper_buffer BUFx2_ASAP7_75t_R
set eco_inverter INVx2_ASAP7_75t_R

# Build new cells in the base flavor, since the spares' RVT is too slow for
# the grant path into the pointer select
set eco_new_cell_flavor L

# Aim the repair of the new logic 40 ps past its limit. Sign-off extracts
# again, and the grant path through the new comparators has no other
# margin: at the flow's own 10 ps it was left with 11 ps.
set eco_setup_margin 40
