source /opt/signoff/sdc.tcl
source flow/sdc/grades.tcl

# MODE
# The flow reads this file as it stands, with test_mode and scan_en free, so that every register is
# timed and repaired in both modes. The sign-off mode files set lane_mode to func or shift, and the
# speed grade, first.
if {![info exists lane_mode]} {
  set lane_mode flow
}

# CLOCKS
if {$lane_mode eq "shift"} {
  set phy_period [dict get $speed shift_period]
  set half_period $phy_period
  set quarter_period $phy_period
} else {
  set phy_period [dict get $speed phy_period]
  set half_period [expr {2 * $phy_period}]
  set quarter_period [expr {4 * $phy_period}]
}
create_clock -name ck_phy -period $phy_period [get_ports ck_phy]

# The divided clocks are defined on the gate outputs, because a generated clock on the divider's own
# counter register stops the clock tree builder.
if {$lane_mode eq "shift"} {
  # In shift the gates are forced open by test_mode, so both divided clocks are copies of ck_phy.
  create_generated_clock -name ck_half -source [get_ports ck_phy] -divide_by 1 [get_pins *u_half_gate*/GCLK]
  create_generated_clock -name ck_quarter -source [get_ports ck_phy] -divide_by 1 [get_pins *u_quarter_gate*/GCLK]
} else {
  create_generated_clock -name ck_half -source [get_ports ck_phy] -edges {1 2 5} [get_pins *u_half_gate*/GCLK]
  create_generated_clock -name ck_quarter -source [get_ports ck_phy] -edges {1 2 9} [get_pins *u_quarter_gate*/GCLK]
}

# UNCERTAINTY AND DERATES
if {$lane_mode eq "shift"} {
  set_clock_uncertainty -setup [dict get $speed shift_setup_uncertainty] [get_clocks {ck_phy ck_half ck_quarter}]
} else {
  set_clock_uncertainty -setup [dict get $speed phy_setup_uncertainty] [get_clocks ck_phy]
  set_clock_uncertainty -setup [dict get $speed half_setup_uncertainty] [get_clocks ck_half]
  set_clock_uncertainty -setup [dict get $speed quarter_setup_uncertainty] [get_clocks ck_quarter]
}
set_clock_uncertainty -hold [dict get $speed hold_uncertainty] [get_clocks {ck_phy ck_half ck_quarter}]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
if {$lane_mode eq "func"} {
  # Functional mode: clock gates follow their enables and every scan flop takes its data input.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$lane_mode eq "shift"} {
  # Shift mode: every clock gate is forced open and every scan flop takes its scan input.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# PHY INTERFACE
# In the flow the receive inputs get the lane's share of the block's minimum input delay, which
# counts from the block's mean arrival over the whole tree. The share is that minimum less the
# lane's mean offset, the OCV on the unshared trunk and the flat against block-alone difference,
# 35 ps at SS and 28 ps at FF, as derived in the specification's port budgets section.
set rx_min [dict get $speed receive_min]
if {$lane_mode eq "flow"} {
  set rx_corner [expr {[info exists ::env(LANE_CORNER)] ? $::env(LANE_CORNER) : "slow"}]
  set rx_min [expr {$rx_min - [dict get {slow 35 fast 28} $rx_corner]}]
}
set at_phy [at_mean_arrival ck_phy]
set at_quarter [at_mean_arrival ck_quarter]
set_input_delay {*}$at_phy -max [dict get $speed receive_max] [get_ports phy_rx_data*]
set_input_delay {*}$at_phy -min $rx_min [get_ports phy_rx_data*]
set_output_delay {*}$at_phy -max [dict get $speed command_max] [get_ports phy_cmd*]
set_output_delay {*}$at_phy -min 0 [get_ports phy_cmd*]
set_output_delay {*}$at_quarter -max [dict get $speed code_max] [get_ports phy_code*]
set_output_delay {*}$at_quarter -min 0 [get_ports phy_code*]

# TOP INTERFACE
# Every port on the top edge is registered in the lane and in the top, so each side gets half of the
# period of the port's clock.
set at_half [at_mean_arrival ck_half]
set phy_budget [expr {0.5 * $phy_period}]
set half_budget [expr {0.5 * $half_period}]
set quarter_budget [expr {0.5 * $quarter_period}]

set phy_inputs [get_ports {div_sync rst_n rst_cold_n}]
set_input_delay {*}$at_phy -max $phy_budget $phy_inputs
set_input_delay {*}$at_phy -min 0 $phy_inputs

set_input_delay {*}$at_half -max $half_budget [get_ports slot_grant]
set_input_delay {*}$at_half -min 0 [get_ports slot_grant]
set_output_delay {*}$at_half -max $half_budget [get_ports slot_req]
set_output_delay {*}$at_half -min 0 [get_ports slot_req]

set quarter_inputs [get_ports {cfg_* sweep_start sweep_type}]
set quarter_outputs [get_ports {map_* sweep_done sweep_done_type}]
set_input_delay {*}$at_quarter -max $quarter_budget $quarter_inputs
set_input_delay {*}$at_quarter -min 0 $quarter_inputs
set_output_delay {*}$at_quarter -max $quarter_budget $quarter_outputs
set_output_delay {*}$at_quarter -min 0 $quarter_outputs

# TEST INTERFACE
# Scan shifts on ck_phy, and the static controls are timed on it as well in the flow.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$at_phy -max $phy_budget $test_inputs
set_input_delay {*}$at_phy -min 0 $test_inputs
set_output_delay {*}$at_phy -max $phy_budget [get_ports scan_out*]
set_output_delay {*}$at_phy -min 0 [get_ports scan_out*]

if {$lane_mode eq "flow"} {
  # test_mode and scan_en change only in test mode, between shifts of the 10-ns scan clock, and
  # shift times them at that clock. The flow leaves them free at ck_phy, so it gives their paths
  # five ck_phy periods, as shift gives them half of its period.
  set test_controls [get_ports {test_mode scan_en}]
  set_multicycle_path 5 -setup -start -from $test_controls
  set_multicycle_path 4 -hold -start -from $test_controls
}
