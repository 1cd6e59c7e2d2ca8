read_db $::env(SLOT_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(2.0 * $dbu)}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# SLOT
# Between the halos of maps 3 and 4, from the top of the lanes to the top row.
set left [[$block findInst u_map_3.u_sram] getBBox]
set right [[$block findInst u_map_4.u_sram] getBBox]
set lane [[$block findInst u_lane_3] getBBox]
set core [$block getCoreArea]
set x1 [expr {[$left xMax] + $halo}]
set x2 [expr {[$right xMin] - $halo}]
set y1 [$lane yMax]
set y2 [$core yMax]
set report [open $::env(SLOT_REPORT) w]
puts $report [format "Slot between maps 3 and 4: %.3f to %.3f um by %.3f to %.3f um (%.1f x %.1f um)" \
  [microns $x1] [microns $x2] [microns $y1] [microns $y2] [microns [expr {$x2 - $x1}]] [microns [expr {$y2 - $y1}]]]

proc overlap {a1 a2 b1 b2} {
  return [expr {max(0, min($a2, $b2) - max($a1, $b1))}]
}

# PLACEMENT
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([overlap [$box xMin] [$box xMax] $x1 $x2]) * [overlap [$box yMin] [$box yMax] $y1 $y2]}]
}
set cell_area 0.0
set cells 0
set pins 0
set modules {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  incr pins [llength [$inst getITerms]]
  set module [lindex [split [$inst getName] .] 0]
  if {![regexp {^u_} $module]} {
    set module other
  }
  dict incr modules $module
}
puts $report [format "Placement: %d cells, %d pins, cell area %.1f um2, %.1f%% of the rows in the slot" \
  $cells $pins [expr {$cell_area / ($dbu * $dbu)}] [expr {100 * $cell_area / $row_area}]]
set largest [lrange [lsort -stride 2 -index 1 -integer -decreasing $modules] 0 11]
puts $report "  cells by unit: $largest"

# GLOBAL ROUTE
# Each route guide stands for one net crossing its gcells on its layer. The demand on a layer is
# the guides' length along the layer's direction inside the slot, and the supply its tracks times
# the slot's extent in that direction.
if {[info exists ::env(SLOT_ROUTE)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $::env(SLOT_ROUTE)
}
set demand {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set dx [overlap [$box xMin] [$box xMax] $x1 $x2]
    set dy [overlap [$box yMin] [$box yMax] $y1 $y2]
    if {$dx == 0 || $dy == 0} {
      continue
    }
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    dict set demand $layer [expr {[expr {[dict exists $demand $layer] ? [dict get $demand $layer] : 0.0}] + ($horizontal ? $dx : $dy)}]
  }
}
if {![dict size $demand]} {
  puts $report "Global route: no route guides in the database"
} else {
  puts $report "Global route guides in the slot, by layer (demand as a share of the tracks):"
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set tech_layer [$tech findLayer $layer]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set pitch [$tech_layer getPitch]
    set tracks [expr {($horizontal ? ($y2 - $y1) : ($x2 - $x1)) / double($pitch)}]
    set supply [expr {$tracks * ($horizontal ? ($x2 - $x1) : ($y2 - $y1))}]
    set used [expr {[dict exists $demand $layer] ? [dict get $demand $layer] : 0.0}]
    puts $report [format "  %-3s %s %6.0f tracks  %5.1f%%" $layer [expr {$horizontal ? "H" : "V"}] $tracks [expr {100 * $used / $supply}]]
  }
  if {[info exists ::env(SLOT_ROUTE)] && [file exists $::env(SLOT_ROUTE)]} {
    set markers 0
    set inside 0
    set file [open $::env(SLOT_ROUTE)]
    foreach line [split [read $file] \n] {
      if {[regexp {bbox.*?\(\s*([\d.]+),\s*([\d.]+)\s*\)} $line -> mx my]} {
        incr markers
        if {$mx * $dbu >= $x1 && $mx * $dbu < $x2 && $my * $dbu >= $y1 && $my * $dbu < $y2} {
          incr inside
        }
      }
    }
    close $file
    puts $report "  overflow markers: $markers in the design, $inside in the slot"
  }
}
close $report
puts [exec cat $::env(SLOT_REPORT)]
