set build $::env(LANE_BUILD)
set input_db $build/2_2_floorplan.odb
source flow/scripts/lane_open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Neighbouring pins alternate between M3 and M5, each on its own track grid, so pins on one layer
# stand at twice the spacing of the row.
proc place_pin_row {names left right edge_y} {
  set tracks {M3 {0.009 0.036 0.018 0.072} M5 {0.012 0.048 0.024 0.096}}
  set step [expr {($right - $left) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    lassign [dict get $tracks $layer] offset pitch width length
    set x [expr {$left + ($index + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    set y [expr {$edge_y == 0 ? $length / 2 : $edge_y - $length / 2}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length] \
      -force_to_die_boundary
    incr index
  }
}

# PHY EDGE
# The bottom edge follows the PHY's order, DQ-major: for each DQ its receive bits, then its code
# bits, with the command pins between DQ 3 and DQ 4.
set dq_count 8
set rx_width [expr {[llength [get_ports phy_rx_data*]] / $dq_count}]
set code_width [expr {[llength [get_ports phy_code*]] / $dq_count}]
set phy_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^phy_rx_data\[(\d+)\]$} $name -> bit]} {
    lappend phy_pins [list [expr {3 * ($bit / $rx_width)}] $bit $name]
  } elseif {[regexp {^phy_code\[(\d+)\]$} $name -> bit]} {
    lappend phy_pins [list [expr {3 * ($bit / $code_width) + 1}] $bit $name]
  } elseif {[regexp {^phy_cmd\[(\d+)\]$} $name -> bit]} {
    lappend phy_pins [list [expr {3 * ($dq_count / 2 - 1) + 2}] $bit $name]
  }
}
set phy_pins [lsort -integer -index 0 [lsort -integer -index 1 $phy_pins]]
place_pin_row [lmap pin $phy_pins {lindex $pin 2}] 0.5 [expr {$die_width - 0.5}] 0

# TOP EDGE
# Every top-edge pin lies left of the halo of the map above the lane, under the map control, since
# the gap between lane and map holds no rows. The map stands at the right of the lane's column with
# its origin on the 0.432 um grid, as the top's floorplan places it. The map bus comes first,
# toward the map control's left side, then ck_phy and the remaining controls, configuration and
# scan ports.
set map_lef [open $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef]
regexp {SIZE\s+([\d.]+)\s+BY} [read $map_lef] -> map_width
close $map_lef
set map_halo 2.0
set map_x [expr {floor(($die_width - $map_width) / 0.432 + 1e-6) * 0.432}]
set pin_right [expr {$map_x - $map_halo - 0.5}]
puts [format "Top-edge pins from 0.500 to %.3f um, left of the map halo at %.3f um" $pin_right [expr {$map_x - $map_halo}]]

set map_pins {}
set control_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match phy_* $name] || $name eq "ck_phy"} {
    continue
  }
  if {[string match map_* $name]} {
    lappend map_pins $name
  } else {
    lappend control_pins $name
  }
}
set step [expr {($pin_right - 0.5) / ([llength $map_pins] + [llength $control_pins] + 1)}]
set clock_left [expr {0.5 + [llength $map_pins] * $step}]
set clock_x [expr {0.012 + round(($clock_left + 0.5 * $step - 0.012) / 0.048) * 0.048}]
place_pin_row [lsort -dictionary $map_pins] 0.5 $clock_left $die_height
place_pin -pin_name ck_phy -layer M5 -location [list $clock_x [expr {$die_height - 0.048}]] -pin_size {0.024 0.096} \
  -force_to_die_boundary
place_pin_row [lsort -dictionary $control_pins] [expr {$clock_left + $step}] $pin_right $die_height

write_db $build/2_3_pins.odb
