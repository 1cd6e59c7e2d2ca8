set input_db $::env(TOP_BUILD)/2_1_floorplan.odb
source flow/scripts/top_open.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# Pin of the layer's minimum width and 0.2 um long at x, reaching in from the top or bottom edge.
proc place_port {name layer x edge} {
  global block tech die
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set layer [$tech findLayer $layer]
  set half_width [expr {[$layer getWidth] / 2}]
  set length [dbu 0.2]
  set x [dbu $x]
  if {$edge eq "top"} {
    set y1 [expr {[$die yMax] - $length}]
    set y2 [$die yMax]
  } else {
    set y1 [$die yMin]
    set y2 [expr {[$die yMin] + $length}]
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half_width}] $y1 [expr {$x + $half_width}] $y2
  $bpin setPlacementStatus FIRM
}

# Ports of one group, centred on x, on every eighth M5 track.
proc place_group {names center edge} {
  set pitch 0.384
  set start [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  set start [expr {round(($start - 0.012) / 0.048) * 0.048 + 0.012}]
  set x $start
  foreach name $names {
    place_port $name M5 $x $edge
    set x [expr {$x + $pitch}]
  }
  return [list $start [expr {$x - $pitch}]]
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# LANES AND MAPS
set lanes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "trn_lane" && [regexp {u_lane_(\d)$} $name -> channel]} {
    dict set lanes $channel $inst
  }
}

# PHY PORTS
# Every PHY port sits exactly on the lane pin that it feeds, same layer and same shape, so the top
# adds no wire between the PHY and the lane.
set phy_ports 0
dict for {channel lane} $lanes {
  if {[$lane getOrient] ne "R0"} {
    error "[$lane getName] is not in R0"
  }
  set origin [$lane getOrigin]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![string match phy_* [$bterm getName]]} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          odb::dbBox_create $bpin [$box getTechLayer] \
            [expr {[lindex $origin 0] + [$box xMin]}] [expr {[lindex $origin 1] + [$box yMin]}] \
            [expr {[lindex $origin 0] + [$box xMax]}] [expr {[lindex $origin 1] + [$box yMax]}]
        }
      }
      $bpin setPlacementStatus FIRM
      incr phy_ports
    }
  }
}
set phy_port_count [llength [get_ports {phy_rx_data* phy_code* phy_cmd*}]]
if {$phy_ports != $phy_port_count} {
  error "$phy_ports of $phy_port_count PHY ports found a lane pin"
}

# PHY CLOCK AND PHASE
# ck_phy, phy_sync and phase_quarter leave the bottom edge in the channel between lanes 3 and 4.
set lane_3 [dict get $lanes 3]
set lane_4 [dict get $lanes 4]
set channel_left [microns [[$lane_3 getBBox] xMax]]
set channel_right [microns [[$lane_4 getBBox] xMin]]
set channel_middle [expr {($channel_left + $channel_right) / 2}]
place_group {phy_sync ck_phy phase_quarter} $channel_middle bottom

# TOP EDGE
# Each channel's controller handshake and lane scan ports sit above the left part of its column,
# next to its slot scheduler, and end just left of its map's halo. The register port, clocks,
# resets and test controls sit in the middle.
set taken {}
dict for {channel lane} $lanes {
  set map_left [microns [[[$block findInst u_map_$channel.u_sram] getBBox] xMin]]
  set names [list ctl_slot_valid\[$channel\] ctl_slot_ready\[$channel\] ctl_refresh\[$channel\]]
  for {set bit [expr {4 * $channel}]} {$bit < 4 * $channel + 4} {incr bit} {
    lappend names scan_in\[$bit\] scan_out\[$bit\]
  }
  set width [expr {0.384 * ([llength $names] - 1)}]
  dict set spans $channel [place_group $names [expr {$map_left - 2.5 - $width / 2}] top]
  lappend taken [dict get $spans $channel]
}

set middle_names {rst_phy_n rst_reg_n test_mode scan_en}
for {set bit 32} {$bit < 36} {incr bit} {
  lappend middle_names scan_in\[$bit\] scan_out\[$bit\]
}
set middle_names [concat $middle_names \
  phase_half reg_req reg_write reg_ack \
  [port_names reg_addr*] \
  ck_reg \
  [port_names reg_wdata*] \
  [port_names reg_rdata*]]
# The group lies over the slot between maps 3 and 4, left of channel 4's own group, so that no port
# lies over a map, where only M5 and above are free and the first global route of this outline
# overflowed.
set slot_left [expr {[microns [[[$block findInst u_map_3.u_sram] getBBox] xMax]] + 2.0}]
set channel_4_left [lindex [dict get $spans 4] 0]
lappend taken [place_group $middle_names [expr {($slot_left + $channel_4_left) / 2}] top]

foreach span [lsort -real -index 0 $taken] {
  if {[info exists previous] && [lindex $span 0] <= [lindex $previous 1]} {
    error "top-edge pin groups overlap: $previous and $span"
  }
  set previous $span
}

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
puts "Ports placed: [llength [$block getBTerms]]"

write_db $::env(TOP_BUILD)/2_2_pins.odb
