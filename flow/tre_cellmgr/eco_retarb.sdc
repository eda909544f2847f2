# Return arbiter budgets for the ECO

# The arbiter is built alone, so its ports carry the times that the routed
# manager gives them, on ideal clocks: the fill counts come from a register
# and an inverter, the neighbor request from the neighbor buffer's slot
# registers, and the grants feed the pointer select, which needs about
# 550 ps behind them before the assembly's registers.
create_clock -name core_clk -period 1066.7 [get_ports clk]

set_input_delay 130 -clock core_clk [get_ports {lane_fill* neighbor_slot}]
set_input_delay 240 -clock core_clk [get_ports {neighbor_request rst_n}]
set_output_delay 660 -clock core_clk [get_ports {lane_grant* neighbor_grant}]

set_driving_cell -lib_cell INVx1_ASAP7_75t_R -pin Y [get_ports {lane_fill* neighbor_slot neighbor_request rst_n}]
set_load 3 [get_ports {lane_grant* neighbor_grant}]
