source /opt/signoff/sdc.tcl
source flow/sdc/grades.tcl

# MODE
# The flow reads this file as it stands, with test_mode and scan_en free, so that every register is
# timed and repaired in both modes. The sign-off mode files set top_mode to func or shift, and the
# speed grade, first.
# The flow's shift sessions set flow_shift, which times shift with test_mode free, because OpenSTA
# passes no clock edge through a clock gate whose SE is held at 1.
if {![info exists top_mode]} {
  set top_mode flow
}
set divided [expr {$top_mode ni {shift flow_shift}}]

# TEST CONTROLS
if {$top_mode eq "func"} {
  # Functional mode: divider gates follow their enables and the register port runs on ck_reg.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$top_mode eq "shift"} {
  # Shift mode: divider gates are forced open and ck_phy also clocks the register port.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$top_mode eq "flow_shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# CK_PHY
if {$divided} {
  set phy_period [dict get $speed phy_period]
} else {
  set phy_period [dict get $speed shift_period]
}
create_clock -name ck_phy -period $phy_period [get_ports ck_phy]

# CK_HALF AND CK_QUARTER
# Both are defined on the outputs of the top divider's gates, because a generated clock on the
# divider's own counter register stops the clock tree builder.
if {$divided} {
  create_generated_clock -name ck_half -source [get_ports ck_phy] -edges {1 2 5} \
    [get_pins *u_half_gate*/GCLK]
  create_generated_clock -name ck_quarter -source [get_ports ck_phy] -edges {1 2 9} \
    [get_pins *u_quarter_gate*/GCLK]
} else {
  # In shift the gates are forced open, so both divided clocks are copies of ck_phy.
  create_generated_clock -name ck_half -source [get_ports ck_phy] -divide_by 1 \
    [get_pins *u_half_gate*/GCLK]
  create_generated_clock -name ck_quarter -source [get_ports ck_phy] -divide_by 1 \
    [get_pins *u_quarter_gate*/GCLK]
}

# CK_REG
# In shift the register clock mux selects ck_phy, and ck_reg reaches no register.
set register_period [dict get $speed register_period]
create_clock -name ck_reg -period $register_period [get_ports ck_reg]

if {$top_mode in {flow flow_shift}} {
  # With test_mode free, the register clock mux passes both clocks into the register port. The flow
  # stops ck_phy at the mux output and times that domain on ck_reg as func does; its shift sessions
  # stop ck_reg there and time it on ck_phy as shift does.
  set register_clock_root [get_pins -of_objects [get_nets ck_reg_root] -filter "direction == output"]
  set stopped [expr {$top_mode eq "flow" ? "ck_phy" : "ck_reg"}]
  set_sense -type clock -stop_propagation -clocks [get_clocks $stopped] $register_clock_root

  # The mux gates would also get inferred clock gating checks on test_mode, which a static select
  # can't meet on both edges of the two clocks. They are disabled on the cells of the mux.
  foreach cell [get_fanin -to $register_clock_root -only_cells -flat] {
    if {![get_property $cell is_hierarchical]} {
      set_disable_inferred_clock_gating $cell
    }
  }
}

# UNCERTAINTY AND DERATES
if {$divided} {
  set_clock_uncertainty -setup [dict get $speed phy_setup_uncertainty] [get_clocks ck_phy]
  set_clock_uncertainty -setup [dict get $speed half_setup_uncertainty] [get_clocks ck_half]
  set_clock_uncertainty -setup [dict get $speed quarter_setup_uncertainty] [get_clocks ck_quarter]
} else {
  set_clock_uncertainty -setup [dict get $speed shift_setup_uncertainty] [get_clocks {ck_phy ck_half ck_quarter}]
}
set_clock_uncertainty -setup [dict get $speed register_setup_uncertainty] [get_clocks ck_reg]
set_clock_uncertainty -hold [dict get $speed hold_uncertainty] [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their cells get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# PORT CLOCKS
set at_phy [at_mean_arrival ck_phy]
set at_half [at_mean_arrival ck_half]
set at_quarter [at_mean_arrival ck_quarter]
if {$divided} {
  set at_reg [at_mean_arrival ck_reg]
} else {
  set at_reg $at_phy
}

# FLOW CORNER
# The flow's sessions load one corner each; the budgets below that the flow alone uses differ by
# corner. Sessions with no single corner count as slow.
if {[info exists corners] && [llength $corners] == 1} {
  set flow_corner [lindex $corners 0]
} else {
  set flow_corner slow
}

# PHY INTERFACE
# phy_sync runs into a top ck_phy register. In the flow it gets the block's minimum input delay
# less the offset of the top's ck_phy registers from the block's mean and 5 ps for flat against
# block-alone hold, rounded down, as derived in the specification's port budgets section: 40 ps
# less at SS, where the top's registers are later than the block's mean, and the full minimum at
# FF, where they are earlier.
set rx_min [dict get $speed receive_min]
set phy_inputs [get_ports {phy_rx_data* phy_sync}]
set_input_delay {*}$at_phy -max [dict get $speed receive_max] $phy_inputs
if {$top_mode in {flow flow_shift}} {
  set sync_offset [dict get {slow 40 fast 0 typical 0} $flow_corner]
  set_input_delay {*}$at_phy -min $rx_min [get_ports phy_rx_data*]
  set_input_delay {*}$at_phy -min [expr {$rx_min - $sync_offset}] [get_ports phy_sync]
} else {
  set_input_delay {*}$at_phy -min $rx_min $phy_inputs
}

set command_max [dict get $speed command_max]
set phy_outputs [get_ports {phy_cmd* phase_quarter}]
set_output_delay {*}$at_phy -max $command_max $phy_outputs
set_output_delay {*}$at_phy -min 0 $phy_outputs

set_output_delay {*}$at_quarter -max [dict get $speed code_max] [get_ports phy_code*]
set_output_delay {*}$at_quarter -min 0 [get_ports phy_code*]

# CONTROLLER INTERFACE
set controller_max [dict get $speed controller_max]
set controller_inputs [get_ports {ctl_slot_ready* ctl_refresh*}]
set_input_delay {*}$at_half -max $controller_max $controller_inputs
set_input_delay {*}$at_half -min 0 $controller_inputs
set_output_delay {*}$at_half -max $controller_max [get_ports ctl_slot_valid*]
set_output_delay {*}$at_half -min 0 [get_ports ctl_slot_valid*]

# phase_half comes from a ck_phy flop and gets the budget of the PHY command pins.
set_output_delay {*}$at_phy -max $command_max [get_ports phase_half]
set_output_delay {*}$at_phy -min 0 [get_ports phase_half]

# REGISTER PORT
set register_max [dict get $speed register_max]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$at_reg -max $register_max $register_inputs
set_input_delay {*}$at_reg -min 0 $register_inputs
if {$top_mode eq "flow_shift"} {
  # In shift the flow repairs the register inputs against the block's budget, which counts from the
  # mean of all nine levels, 90 ps earlier than the top's own ck_phy registers at SS (the register
  # port takes ck_phy through the register clock mux). The share is derived in the specification's
  # port budgets section: -100 ps at SS, 0 at FF.
  set_input_delay {*}$at_reg -min [dict get {slow -100 fast 0 typical 0} $flow_corner] $register_inputs
}
set_output_delay {*}$at_reg -max $register_max $register_outputs
set_output_delay {*}$at_reg -min 0 $register_outputs

if {$divided} {
  # The request and its held address, direction and write data cross into ck_quarter, where only
  # the two-flop synchronized request qualifies them. One ck_phy period settles the data well
  # ahead of the synchronized request, and hold has no meaning between unrelated clocks.
  set_max_delay -ignore_clock_latency $phy_period \
    -from [get_clocks ck_reg] -to [get_clocks ck_quarter]
  set_false_path -hold -from [get_clocks ck_reg] -to [get_clocks ck_quarter]

  # The acknowledge crosses back through a two-flop synchronizer on ck_reg, and the read data is
  # held in a ck_quarter register from before the acknowledge rises. Same bound, same reason.
  set_max_delay -ignore_clock_latency $phy_period \
    -from [get_clocks ck_quarter] -to [get_clocks ck_reg]
  set_false_path -hold -from [get_clocks ck_quarter] -to [get_clocks ck_reg]
}

# RESETS
# Both resets are asynchronous and enter through reset synchronizers. Their release is bounded to
# one ck_phy period from the port, and removal is not checked because the synchronizers absorb it.
set reset_ports [get_ports {rst_phy_n rst_reg_n}]
set_input_delay {*}$at_phy 0 $reset_ports
set_max_delay -ignore_clock_latency $phy_period -from $reset_ports
set_false_path -hold -from $reset_ports

# TEST INTERFACE
# Scan shifts on ck_phy, and the static controls are timed on it as well in the flow. Scan chain 35
# holds the register port's flops, which run on ck_reg outside shift, so its scan ports are timed
# on ck_reg there. A port whose input delay has a reference pin cannot take a second one on another
# clock once the tree is built, so those two ports are kept out of the ck_phy lists.
set phy_half_period [expr {0.5 * $phy_period}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
if {$divided} {
  set test_inputs [lsearch -all -inline -not -exact $test_inputs [get_ports {scan_in[35]}]]
  set test_outputs [lsearch -all -inline -not -exact $test_outputs [get_ports {scan_out[35]}]]
  set register_half_period [expr {0.5 * $register_period}]
  set_input_delay {*}$at_reg -max $register_half_period [get_ports {scan_in[35]}]
  set_input_delay {*}$at_reg -min 0 [get_ports {scan_in[35]}]
  set_output_delay {*}$at_reg -max $register_half_period [get_ports {scan_out[35]}]
  set_output_delay {*}$at_reg -min 0 [get_ports {scan_out[35]}]
}
set_input_delay {*}$at_phy -max $phy_half_period $test_inputs
set_input_delay {*}$at_phy -min 0 $test_inputs
set_output_delay {*}$at_phy -max $phy_half_period $test_outputs
set_output_delay {*}$at_phy -min 0 $test_outputs
if {$top_mode eq "flow_shift"} {
  # Chain 35 shifts through the register port's flops, so its input takes the flow budget of the
  # register inputs in shift (specification, port budgets section).
  set_input_delay {*}$at_phy -min [dict get {slow -100 fast 0 typical 0} $flow_corner] [get_ports {scan_in[35]}]
}

if {$top_mode in {func flow}} {
  # A scan input reaches only the SI pins of the first flops of its chain, and the functional mode
  # holds scan_en at 0, so every scan flop takes D and no SI value is captured: these paths are
  # timed for shift, in the shift mode. In func they keep their hold check at the launch edge and a
  # setup bound of two periods of their clock, so that hold padding, which func needs at the fast
  # corner, cannot break a setup check that func never uses. The flat timing check proves the claim
  # on the flat netlist in func (every endpoint of scan_in* an SI pin with SE at 0). The flow's
  # sessions without a shift mode take the same bound; its flow_shift sessions time shift.
  set scan_inputs [get_ports scan_in*]
  set_multicycle_path 2 -setup -start -from $scan_inputs
  set_multicycle_path 1 -hold -start -from $scan_inputs
}

if {$top_mode eq "flow"} {
  # test_mode and scan_en change only in test mode, between shifts of the 10-ns scan clock, and
  # shift times them at that clock. The flow leaves them free at ck_phy, so it gives their paths
  # five ck_phy periods, as shift gives them half of its period.
  set test_controls [get_ports {test_mode scan_en}]
  set_multicycle_path 5 -setup -start -from $test_controls
  set_multicycle_path 4 -hold -start -from $test_controls
}

# LANE INTERFACE
# The lane views time every lane pin against ck_phy, but a lane launches and captures its slower
# pins on its own ck_half or ck_quarter, whose edges fall on the top's. In shift every clock is
# ck_phy and these pins are single-cycle.
if {$divided} {
  # slot_grant changes only at a ck_half edge and the lane captures it at the next one, two
  # ck_phy periods later (the testbench asserts the phase). Hold stays at the launch edge.
  set lane_half_inputs [get_pins u_lane_*/slot_grant]
  set_multicycle_path 2 -setup -end -through $lane_half_inputs
  set_multicycle_path 1 -hold -end -through $lane_half_inputs

  # slot_req leaves a lane ck_half flop and is captured at the top's next ck_half edge.
  set lane_half_outputs [get_pins u_lane_*/slot_req]
  set_multicycle_path 2 -setup -start -through $lane_half_outputs
  set_multicycle_path 1 -hold -start -through $lane_half_outputs

  # The configuration bus and the sweep start change only at a ck_quarter edge and the lane
  # captures them at the next one, four ck_phy periods later (the testbench asserts the phase).
  set lane_quarter_inputs [get_pins {u_lane_*/cfg_* u_lane_*/sweep_start u_lane_*/sweep_type}]
  set_multicycle_path 4 -setup -end -through $lane_quarter_inputs
  set_multicycle_path 3 -hold -end -through $lane_quarter_inputs

  # The map transfer and sweep done leave lane ck_quarter flops and are captured at the top's
  # next ck_quarter edge.
  set lane_quarter_outputs [get_pins {u_lane_*/map_* u_lane_*/sweep_done*}]
  set_multicycle_path 4 -setup -start -through $lane_quarter_outputs
  set_multicycle_path 3 -hold -start -through $lane_quarter_outputs

  # The PHY codes leave lane ck_quarter flops and go straight to ports timed on ck_quarter.
  set lane_code_outputs [get_pins u_lane_*/phy_code*]
  set_multicycle_path 4 -setup -start -through $lane_code_outputs
  set_multicycle_path 3 -hold -start -through $lane_code_outputs
}
