set build $::env(LANE_BUILD)
set input_db $build/cts/4_0_tree.odb
source flow/scripts/lane_open_corners.tcl
source flow/scripts/clock_procs.tcl
estimate_parasitics -placement

set report [open $build/reports/cts_clocks.txt a]
puts $report "\nAt the $corner corner, placement parasitics, midway arrivals"

# GATED BRANCHES
# A branch is named by the register that most of its flops belong to.
foreach {clock root} {ck_phy u_divider.u_phy_root.u_buf ck_quarter u_divider.u_quarter_gate.u_icg} {
  set branches [clock_branches $clock $root]
  set free [mean [midway_arrivals [dict get $branches free]]]
  dict for {branch pins} $branches {
    set registers {}
    foreach pin $pins {
      dict incr registers [regsub -all {\[\d+\]|\$.*$} [get_full_name [get_cells -of_objects $pin]] {}]
    }
    set register [lindex [lsort -stride 2 -index 1 -integer -decreasing $registers] 0]
    set arrivals [lsort -real [midway_arrivals $pins]]
    puts $report [format "  %-10s %-8s %-36s flops %4d  mean %6.1f  %+5.1f from the free flops  min %6.1f  max %6.1f ps" \
      $clock $branch $register [llength $pins] [mean $arrivals] [expr {[mean $arrivals] - $free}] \
      [lindex $arrivals 0] [lindex $arrivals end]]
  }
  set arrivals [lsort -real [midway_arrivals [concat {*}[dict values $branches]]]]
  puts $report [format "  %s mean %.1f ps, skew %.1f ps" $clock [mean $arrivals] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  if {$clock eq "ck_phy"} {
    set phy_mean [mean $arrivals]
  }
}

# INSERTION AND SKEW
# Insertion counts from the input of the first cell behind the clock port, skew over every scan
# flop of the lane's three clocks.
set port_arrival [get_property [get_pins u_divider.u_phy_root.u_buf/A] arrival_max_rise]
set lane_min {}
set lane_max {}
foreach clock {ck_phy ck_half ck_quarter} {
  set arrivals [flop_arrivals $clock]
  lappend lane_min [dict get $arrivals min]
  lappend lane_max [dict get $arrivals max]
  puts $report [format "  %-10s late mean %6.1f ps, pin to flop %6.1f ps" $clock [dict get $arrivals mean] \
    [expr {[dict get $arrivals mean] - $port_arrival}]]
}
puts $report [format "  lane skew, late arrivals: %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$lane_max] - [tcl::mathfunc::min {*}$lane_min]}]]

# PORT REGISTERS
# Traced from the ports: the receive capture, the command flops that drive phy_cmd, and the flops
# that take div_sync and the resets.
set groups [dict create \
  receive [get_fanout -from [get_ports phy_rx_data*] -endpoints_only -only_cells -flat] \
  command [get_fanin -to [get_ports phy_cmd*] -startpoints_only -only_cells -flat] \
  control [get_fanout -from [get_ports {div_sync rst_n rst_cold_n}] -endpoints_only -only_cells -flat]]
set port_pins {}
dict for {group registers} $groups {
  set count 0
  foreach register $registers {
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin lib_pin_name] eq "CLK" && "ck_phy" in [get_property [get_property $pin clocks] full_name]} {
        dict set port_pins $pin $group
        incr count
      }
    }
  }
  if {!$count} {
    error "no ck_phy port register found for the $group ports"
  }
}
set port_arrivals [midway_arrivals [dict keys $port_pins]]
set port_mean [mean $port_arrivals]
set worst_offset 0.0
set worst_pin ""
foreach pin [dict keys $port_pins] arrival $port_arrivals {
  if {abs($arrival - $port_mean) > abs($worst_offset)} {
    set worst_offset [expr {$arrival - $port_mean}]
    set worst_pin $pin
  }
}
dict for {group registers} $groups {
  set pins [dict keys [dict filter $port_pins value $group]]
  set arrivals [lsort -real [midway_arrivals $pins]]
  puts $report [format "  port registers, %-8s %4d  mean %6.1f  from %+5.1f to %+5.1f ps of the port mean" \
    $group [llength $pins] [mean $arrivals] [expr {[lindex $arrivals 0] - $port_mean}] \
    [expr {[lindex $arrivals end] - $port_mean}]]
}
puts $report [format "  port registers: %d, mean %.1f ps (%+.1f from the ck_phy mean), worst %+.1f ps at %s" \
  [dict size $port_pins] $port_mean [expr {$port_mean - $phy_mean}] $worst_offset [get_full_name $worst_pin]]
close $report

if {abs($worst_offset) > 25} {
  error [format "port register %s is %+.1f ps from the port registers' mean at the %s corner, over 25 ps" \
    [get_full_name $worst_pin] $worst_offset $corner]
}
