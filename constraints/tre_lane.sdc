# Reassembly lane constraints

# Pick the mode: func and shift for sign-off, flow for placement and repair
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} { set sdc_mode $::env(SDC_MODE) }
if {[info exists ::SDC_MODE]} { set sdc_mode $::SDC_MODE }
if {$sdc_mode ni {func shift flow}} { error "SDC_MODE is $sdc_mode; use func, shift or flow" }

# Clock
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 1066.7
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
if {$sdc_mode eq "func"} {
  # Hold scan shift and test mode off, as in operation.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
  # Shift with every clock gate open and the SRAMs held idle.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Output loads
set_load 5 [all_outputs]

# Port budgets, from the registers' mean clock arrival
# Every port is registered on both sides of the partition edge. The top keeps
# 0.6 of the period outside (640 ps), and the lane 394.7 ps inside after the
# setup uncertainty. In shift every port takes half the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
if {$sdc_mode eq "shift"} {
  set outside [expr {$core_period / 2}]
} else {
  set outside 640
}

proc port_budget {arrival max patterns} {
  foreach direction {input output} {
    set ports [get_ports $patterns -filter "direction == $direction"]
    if {[llength $ports] == 0} continue
    set_${direction}_delay {*}$arrival -max $max $ports
    set_${direction}_delay {*}$arrival -min 0 $ports
  }
}

# Intake and release
port_budget $core $outside {in_* rel_*}

# Cell returns to the manager
port_budget $core $outside {ret_*}

# Configuration, events and time
port_budget $core $outside {cfg_* evt_* init_done time_now*}

# Reset and test
port_budget $core $outside {rst_n test_mode scan_en scan_in* scan_out*}
