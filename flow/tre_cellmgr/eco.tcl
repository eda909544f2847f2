# Cell manager ECO plan

# The ECO changes the return arbiter to grant the lane queue with the
# largest fill count. It is a script on the base revision's routed
# database, which the routing flow will provide; until then these
# settings stand alone.

# Take new gates from the spares placed beside the arbiter
set eco_spare_pattern {spare_*}
set eco_tie_pattern {spare_tie_*}

# Add or move at most 2% of the manager's instances
set eco_change_limit 0.02

# Join new flops to existing clock-gate leaves and to the scan chain that
# passes nearest the arbiter
set eco_scan_join nearest
