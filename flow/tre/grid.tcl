# Engine top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own cells, then the M7 straps over all,
# and the M8 and M9 mesh that carries the supply from the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay M7 and M8 densely, since they carry the partitions' current to the
# bump straps. With an M8 pair every 50 um and M7 every 10.8 um the drop
# came to about 7% with the partitions at their own runs' power. M8 is at
# its widest, 2.0 um, and the 1.0 um spacing that wide M8 needs.
# M7 may be at most 0.64 um wide and no even multiple of 32 nm, so it
# takes 0.544 um straps at half the pitch of the M6 pins they join: the
# same metal as 1.088 um at 5.4 um, with twice the M6 and M8 crossings.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6 -offset 3.0

# Keep M9 a pair every 50 um, the straps that the bumps land on
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset 12.0

# Join the layers
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 cuts to the deck's via spacing, which
# the generator's default arrays break
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M6 supply pins from the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {tre_lane tre_cellmgr} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
