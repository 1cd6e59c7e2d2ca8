source /opt/signoff/sdc.tcl

# MODE
# The flat runs set flat_mode to func or shift, and the speed grade, before reading this file.
source flow/sdc/grades.tcl
set divided [expr {$flat_mode ne "shift"}]

# TEST CONTROLS
if {$flat_mode eq "func"} {
  # Functional mode: divider gates follow their enables and the register port runs on ck_reg.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$flat_mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input. test_mode is left free, because OpenSTA
  # passes no clock edge through an ICG whose SE is held at 1 and would leave every register
  # behind the lanes' clock gates untimed. With ck_reg not defined in shift, the register clock
  # mux then passes ck_phy alone, as test mode selects it.
  set_case_analysis 1 [get_ports scan_en]
} else {
  error "flat_mode is $flat_mode, not func or shift"
}

# CK_PHY
if {$divided} {
  set phy_period [dict get $speed phy_period]
} else {
  set phy_period [dict get $speed shift_period]
}
create_clock -name ck_phy -period $phy_period [get_ports ck_phy]

# CK_HALF AND CK_QUARTER
# All nine dividers (the top's and one in each lane) get the two clocks under the same names, so
# that each lane's crossings are timed against its own gates and the lane pins against both
# levels' gates. A missing gate would leave a lane's divided registers untimed, so the count is
# checked.
set half_gates {}
set quarter_gates {}
foreach pin [get_pins -hierarchical *u_*_gate*/GCLK] {
  set name [get_full_name $pin]
  if {[regexp {u_divider[./]u_half_gate[./]} $name]} {
    lappend half_gates $pin
  } elseif {[regexp {u_divider[./]u_quarter_gate[./]} $name]} {
    lappend quarter_gates $pin
  }
}
if {[llength $half_gates] != 9 || [llength $quarter_gates] != 9} {
  error "found [llength $half_gates] ck_half and [llength $quarter_gates] ck_quarter divider gates, not 9 each"
}

if {$divided} {
  create_generated_clock -name ck_half -source [get_ports ck_phy] -edges {1 2 5} $half_gates
  create_generated_clock -name ck_quarter -source [get_ports ck_phy] -edges {1 2 9} $quarter_gates
} else {
  # In shift the gates are forced open, so both divided clocks are copies of ck_phy.
  create_generated_clock -name ck_half -source [get_ports ck_phy] -divide_by 1 $half_gates
  create_generated_clock -name ck_quarter -source [get_ports ck_phy] -divide_by 1 $quarter_gates
}

# CK_REG
# In shift the register clock mux selects ck_phy, and ck_reg is not defined.
set register_period [dict get $speed register_period]
if {$divided} {
  create_clock -name ck_reg -period $register_period [get_ports ck_reg]
}

if {!$divided} {
  # test_mode is left free in shift, so its path into the register clock mux would be timed as an
  # inferred clock gating check. Shift holds it at 1 throughout, and a static select can't meet
  # such a check on both edges, so the check is disabled on the cells of the mux, as the flow's own
  # constraints do.
  set register_clock_root [get_pins -of_objects [get_nets ck_reg_root] -filter "direction == output"]
  set mux_cells {}
  foreach cell [get_fanin -to $register_clock_root -only_cells -flat] {
    if {![get_property $cell is_hierarchical]} {
      set_disable_inferred_clock_gating $cell
      lappend mux_cells $cell
    }
  }
  if {![llength $mux_cells]} {
    error "found no cell of the register clock mux ahead of ck_reg_root"
  }
}

# The netlists carry their built clock trees.
set_propagated_clock [all_clocks]

# UNCERTAINTY AND DERATES
if {$divided} {
  set_clock_uncertainty -setup [dict get $speed phy_setup_uncertainty] [get_clocks ck_phy]
  set_clock_uncertainty -setup [dict get $speed half_setup_uncertainty] [get_clocks ck_half]
  set_clock_uncertainty -setup [dict get $speed quarter_setup_uncertainty] [get_clocks ck_quarter]
} else {
  set_clock_uncertainty -setup [dict get $speed shift_setup_uncertainty] [get_clocks {ck_phy ck_half ck_quarter}]
}
if {$divided} {
  set_clock_uncertainty -setup [dict get $speed register_setup_uncertainty] [get_clocks ck_reg]
}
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
# The mean arrivals count the registers of all nine levels.
set at_phy [at_mean_arrival ck_phy]
set at_half [at_mean_arrival ck_half]
set at_quarter [at_mean_arrival ck_quarter]
if {$divided} {
  set at_reg [at_mean_arrival ck_reg]
} else {
  set at_reg $at_phy
}

# PHY INTERFACE
set phy_inputs [get_ports {phy_rx_data* phy_sync}]
set_input_delay {*}$at_phy -max [dict get $speed receive_max] $phy_inputs
set_input_delay {*}$at_phy -min [dict get $speed receive_min] $phy_inputs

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
# Scan chain 35 holds the register port's flops, which run on ck_reg outside shift, so its scan
# ports are timed on ck_reg there.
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
if {$flat_mode eq "func"} {
  # Func holds scan_en at 0, so no scan flop captures SI: the scan inputs keep their hold check at
  # the launch edge and a setup bound of two periods of their clock, as in the top's constraints.
  # The flat timing script proves that every endpoint of scan_in* is an SI pin with SE at 0.
  set scan_inputs [get_ports scan_in*]
  set_multicycle_path 2 -setup -start -from $scan_inputs
  set_multicycle_path 1 -hold -start -from $scan_inputs
}

# LANE INTERFACE
# The lane pins get no multicycle paths here. Every path through them is timed between the real
# ck_half and ck_quarter edges of the two dividers at its ends.
