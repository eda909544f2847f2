# Port drivers and on-chip variation

# Drive every input, clocks included, from the specification's buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Derate cells and wires by 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, since their Liberty has only a typical corner
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams] > 0} {
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
}
