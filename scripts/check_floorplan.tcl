read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc level {layer_name} {
  return [[$::tech findLayer $layer_name] getRoutingLevel]
}

# TARGETS
# Routing layers come from the specification's limits, the rest from the settings of the run.
set limits [read [open $::env(CHECK_LIMITS)]]
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set max_utilization $::env(CHECK_UTILIZATION)
set bottom_ports $::env(CHECK_BOTTOM_PORTS)
set min_halo $::env(CHECK_HALO)
puts "Targets: utilization <= [format %.0f [expr {100 * $max_utilization}]]%, signals up to $top_layer,\
  supply up to $top_supply_layer, macro halo >= $min_halo um"

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it, without fill and decap.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$cell_area / $core_area}]
puts [format "Utilization: %.1f%% of a %.3f x %.3f um core" [expr {100 * $utilization}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
if {$utilization > $max_utilization} {
  fail [format "utilization %.1f%% is above %.1f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# MACROS
# Orientation N or FS keeps the pins on the left edge. Where a halo is asked for, each macro needs
# one, clear of cells.
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name: orientation [$inst getOrient], not N or FS"
  }
  set halo [$inst getHalo]
  set box [$inst getBBox]
  if {$min_halo == 0} {
    continue
  }
  if {$halo eq "NULL"} {
    fail "macro $name: no halo"
    continue
  }
  foreach side {xMin yMin xMax yMax} {
    if {[$halo $side] < $min_halo * $dbu} {
      fail "macro $name: halo [expr {double([$halo $side]) / $dbu}] um on $side, below $min_halo um"
    }
  }
  set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [[$other getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > [lindex $keep_out 0] && [$cell xMin] < [lindex $keep_out 2] &&
        [$cell yMax] > [lindex $keep_out 1] && [$cell yMin] < [lindex $keep_out 3]} {
      fail "macro $name: cell [$other getName] inside its halo"
    }
  }
}
puts "Macros: $macros"

# PARTITION PINS UNDER MACROS
# A partition's top-edge pins must lie clear of the halo of every macro that stands within 10 um
# above the partition, since the gap between them holds no rows for the logic that the pins meet. Where the rows are cut around
# a macro instead of the macro holding a halo, the cut is the halo.
set row_halo [expr {[info exists ::env(CHECK_ROW_HALO)] ? $::env(CHECK_ROW_HALO) : 0}]
set partition_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [llength [$master getMTerms]] < 2 || [string match fakeram* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [$iterm getBBox]
    if {[$iterm getSigType] in {POWER GROUND} || [$pin yMax] != [$box yMax]} {
      continue
    }
    incr partition_pins
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock]} {
        continue
      }
      set above [$other getBBox]
      set halo [$other getHalo]
      set margin [expr {$halo eq "NULL" ? round($row_halo * $dbu) : [$halo xMin]}]
      if {[$above yMin] >= [$box yMax] && [$above yMin] - [$box yMax] < 10 * $dbu &&
          [$pin xMax] > [$above xMin] - $margin &&
          [$pin xMin] < [$above xMax] + $margin} {
        fail "pin [$inst getName]/[[$iterm getMTerm] getName]: under the halo of [$other getName]"
      }
    }
  }
}
puts "Partition top-edge pins: $partition_pins"

# PINS
# PHY pins lie on the bottom edge in the PHY's order, channel by channel, DQ-major: each DQ's 40
# receive bits, then its 22 code bits, with a channel's 8 command pins between DQ 3 and DQ 4.
# Neighbouring PHY pins alternate between M3 and M5. Every other signal pin lies on the top edge.
set phy_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {![llength $layers]} {
    fail "pin $name: not placed"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach layer $layers {
      if {$layer ne $top_supply_layer} {
        fail "supply pin $name: on $layer, not $top_supply_layer"
      }
    }
    continue
  }
  foreach layer $layers {
    if {[level $layer] > [level $top_layer]} {
      fail "pin $name: on $layer, above $top_layer"
    }
  }
  set bottom 0
  foreach pattern $bottom_ports {
    if {[string match $pattern $name]} {
      set bottom 1
    }
  }
  if {$bottom && [$box yMin] != [$die yMin]} {
    fail "pin $name: not on the bottom edge"
  }
  if {!$bottom && [$box yMax] != [$die yMax]} {
    fail "pin $name: not on the top edge"
  }
  if {[regexp {^phy_rx_data\[(\d+)\]$} $name -> bit]} {
    set key [list [expr {$bit / 320}] [expr {$bit % 320 / 40}] 0 $bit]
  } elseif {[regexp {^phy_code\[(\d+)\]$} $name -> bit]} {
    set key [list [expr {$bit / 176}] [expr {$bit % 176 / 22}] 1 $bit]
  } elseif {[regexp {^phy_cmd\[(\d+)\]$} $name -> bit]} {
    set key [list [expr {$bit / 8}] 3 2 $bit]
  } else {
    continue
  }
  lappend phy_pins [list [$box xMin] $key $name $layers]
}

set by_position [lsort -integer -index 0 $phy_pins]
set expected [lsort -command {apply {{a b} {
  foreach x [lindex $a 1] y [lindex $b 1] {
    if {$x != $y} {
      return [expr {$x < $y ? -1 : 1}]
    }
  }
  return 0
}}} $phy_pins]
set order_errors 0
set previous_layer ""
foreach pin $by_position wanted $expected {
  if {[lindex $pin 2] ne [lindex $wanted 2]} {
    incr order_errors
  }
  set layer [lindex $pin 3]
  if {$layer ni {M3 M5} || $layer eq $previous_layer} {
    fail "pin [lindex $pin 2]: on $layer, breaks the M3 and M5 alternation"
  }
  set previous_layer $layer
}
if {$order_errors} {
  fail "PHY pins: $order_errors out of the PHY's order"
}
puts "PHY pins: [llength $phy_pins]"

# SCAN CHAINS
# A chain runs from scan_in[n] to scan_out[n] of the same level, through scan flops, buffers and
# inverters, or through one partition's own scan ports. Every scan flop is on exactly one chain.
proc chain_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set pin [[$term getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list block $inst $index]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list port {} $index]
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && !$ended} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain: [llength $loads] scan loads on net [$net getName] after $length elements"
      break
    }
    lassign [lindex $loads 0] kind inst index
    if {$kind eq "port"} {
      if {$index != $chain} {
        fail "chain $chain: ends at scan_out\[$index\]"
      }
      set ended 1
    } elseif {$kind eq "block"} {
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      incr length
    } else {
      set name [$inst getName]
      if {[dict get $scan_flops $name]} {
        fail "chain $chain: $name is on a chain twice"
        break
      }
      dict set scan_flops $name 1
      set net "NULL"
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set net [$out getNet]
        }
      }
      incr length
    }
  }
  if {!$ended} {
    fail "chain $chain: does not reach scan_out\[$chain\]"
  }
  if {$length == 0} {
    fail "chain $chain: empty"
  }
  puts "Chain $chain: $length elements"
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose} {
  fail "scan: $loose scan flops on no chain"
}
puts "Scan chains: $chains, scan flops: [dict size $scan_flops]"

# ROUTING LAYERS
# The run's own routing setting and the supply grid must stay within the specification's layers.
set max_routing_layer $::env(CHECK_MAX_ROUTING_LAYER)
if {[level $max_routing_layer] > [level $top_layer]} {
  fail "routing: the flow routes up to $max_routing_layer, above $top_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > [level $top_supply_layer]} {
        fail "routing: [$net getName] has a wire on [$layer getName], above $top_supply_layer"
        break
      }
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "Floorplan check failed: [llength $failures] findings"
  exit 1
}
puts "Floorplan check passed"
