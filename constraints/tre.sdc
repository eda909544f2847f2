# Engine top-level constraints

# Pick the mode: func and shift for sign-off, flow for placement and repair
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} { set sdc_mode $::env(SDC_MODE) }
if {[info exists ::SDC_MODE]} { set sdc_mode $::SDC_MODE }
if {$sdc_mode ni {func shift flow}} { error "SDC_MODE is $sdc_mode; use func, shift or flow" }

# Clocks
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
  set tb_period 10000.0
} else {
  set core_period 1066.7
  set tb_period 6400.0
}
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name tb_clk -period $tb_period [get_ports tb_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
if {$sdc_mode eq "func"} {
  # Hold scan shift and test mode off, as in operation.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
  # Shift with every clock gate open and the reset synchronizers bypassed.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Output loads
set_load 5 [all_outputs]

# Port budgets, from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set tb [at_mean_arrival tb_clk]
set core_half [expr {$core_period / 2}]
set tb_half [expr {$tb_period / 2}]

proc port_budget {arrival max patterns} {
  foreach direction {input output} {
    set ports [get_ports $patterns -filter "direction == $direction"]
    if {[llength $ports] == 0} continue
    set_${direction}_delay {*}$arrival -max $max $ports
    set_${direction}_delay {*}$arrival -min 0 $ports
  }
}

# Descriptor input and release output
if {$sdc_mode eq "shift"} {
  port_budget $core $core_half {desc_in_* rel_out_*}
} else {
  port_budget $core 530 {desc_in_*}
  port_budget $core 480 {rel_out_*}
}

# Cell grants and returns
if {$sdc_mode eq "shift"} {
  port_budget $core $core_half {grant_* ret_*}
} else {
  port_budget $core 430 {grant_*}
  port_budget $core 400 {ret_*}
}

# Time base
port_budget $tb $tb_half {tb_gray*}

# Test ports; chain 64 shifts on tb_clk, the others on core_clk
set tb_chain 64
set core_chains {}
for {set chain 0} {$chain < $tb_chain} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core $core_half [concat {test_mode scan_en} $core_chains]
port_budget $tb $tb_half [list "scan_in\[$tb_chain\]" "scan_out\[$tb_chain\]"]

# Resets
if {$sdc_mode eq "shift"} {
  port_budget $core $core_half {rst_n}
  port_budget $tb $tb_half {tb_rst_n}
} else {
  # rst_n and tb_rst_n are asynchronous, and with test_mode low they reach only
  # the first stages of their reset synchronizers. Bound each wire to one core
  # period.
  set core_reset_stage [get_pins u_core_reset_sync.u_sync.stage1*/D]
  set tb_reset_stage [get_pins u_timebase.u_tb_reset_sync.u_sync.stage1*/D]
  # Give each port an arrival at its clock's edge, without which the
  # timer starts no path there and the bounds below time nothing.
  set_input_delay 0 -clock core_clk [get_ports rst_n]
  set_input_delay 0 -clock tb_clk [get_ports tb_rst_n]
  set_max_delay -ignore_clock_latency 1066.7 -from [get_ports rst_n] -to $core_reset_stage
  set_max_delay -ignore_clock_latency 1066.7 -from [get_ports tb_rst_n] -to $tb_reset_stage
  # A synchronizer stage needs no hold check on its asynchronous input.
  set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage
  set_false_path -hold -from [get_ports tb_rst_n] -to $tb_reset_stage
}

# Time-base crossing
# The Gray capture register and the time-base reset state each reach core_clk
# through a two-stage synchronizer for every bit. The wire into the first stages
# is held to one core period, so that at most one Gray bit is in flight.
set tb_launch [get_cells {u_timebase.gray_capture* u_timebase.tb_reset_state*}]
set core_first_stages [get_pins {u_timebase.g_sync*.u_sync.stage1*/D u_timebase.u_reset_state_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 1066.7 -from $tb_launch -to $core_first_stages
# A synchronizer stage needs no hold check on its asynchronous input.
set_false_path -hold -from $tb_launch -to $core_first_stages
