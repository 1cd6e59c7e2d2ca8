# DATABASES
proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set lane_block [open_block $::env(LAYOUT_LANE_DB)]
set top_block [open_block $::env(LAYOUT_TOP_DB)]
foreach {block name} [list $lane_block trn_lane $top_block trn_top] {
  if {[$block getName] ne $name} {
    error "the database of $name holds [$block getName]"
  }
}
set dbu [$lane_block getDbUnitsPerMicron]

set lanes {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "trn_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 8} {
  error "the top holds [llength $lanes] lanes, not 8"
}

# RESULTS
# Each check's part is written whole at the end, so that a session that stops leaves none.
proc write_result {out_dir lines failures} {
  file mkdir $out_dir
  foreach failure $failures {
    lappend lines "FAIL databases: $failure"
  }
  lappend lines "databases: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  set file [open $out_dir/result.tmp w]
  puts $file [join $lines \n]
  close $file
  file rename -force $out_dir/result.tmp $out_dir/result.txt
}

# VT MIX
# Cells without signal pins (taps, fill, decap) and macros are not counted. Each Vt is read from
# the end of the cell name.
proc vt_count {block} {
  set counts {LVT 0 RVT 0 SLVT 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      error "no Vt in the cell name [$master getName] of [$inst getName]"
    }
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
  }
  return $counts
}

set slvt_limit 35.0
set lane_counts [vt_count $lane_block]
set top_counts [vt_count $top_block]
set whole_counts {}
foreach vt {LVT RVT SLVT} {
  dict set whole_counts $vt [expr {[dict get $top_counts $vt] + 8 * [dict get $lane_counts $vt]}]
}

set failures {}
set lines [list "Vt mix, SLVT limit $slvt_limit% of cells"]
lappend lines [format "  %-22s %8s %8s %8s %8s %7s" level cells LVT RVT SLVT SLVT%]
foreach {name counts} [list trn_lane $lane_counts "trn_top, own cells" $top_counts \
                        "trn_top with 8 lanes" $whole_counts] {
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0.0}]
  lappend lines [format "  %-22s %8d %8d %8d %8d %6.1f%%" $name $cells \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $share]
  if {!$cells} {
    lappend failures "$name: no cells"
  } elseif {$share > $slvt_limit} {
    lappend failures [format "%s: SLVT %.1f%% of cells, above %.0f%%" $name $share $slvt_limit]
  }
}
write_result $::env(LAYOUT_VT_OUT) $lines $failures

# LANE UTILIZATION
# Cells, taps and macros over the core, without fill and decap. The routed lane must land in the
# band that its core was sized for: above it the lane breaks the specification's limit, and below
# it the die is larger than it needs to be.
set utilization_floor 54.0
set utilization_limit 56.0
set cell_area 0.0
foreach inst [$lane_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$lane_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]

set failures {}
set lines [list [format "Lane utilization %.1f%% of a %.3f x %.3f um core, band %.0f%% to %.0f%%" $utilization \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $utilization_floor $utilization_limit]]
if {$utilization > $utilization_limit} {
  lappend failures [format "lane utilization %.1f%%, above %.0f%%" $utilization $utilization_limit]
} elseif {$utilization < $utilization_floor} {
  lappend failures [format "lane utilization %.1f%%, below %.0f%%" $utilization $utilization_floor]
}

# CHANNELS
# The lanes stand in one row, so each channel is the gap to the next lane on the right.
set channel_limit 12.0
set boxes {}
foreach inst $lanes {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
}
set boxes [lsort -integer -index 0 $boxes]
lappend lines "Channels between lanes, limit $channel_limit um"
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
  set width [expr {double([lindex $right 0] - [lindex $left 1]) / $dbu}]
  set pair "[lindex $left 3] to [lindex $right 3]"
  lappend lines [format "  %-22s %8.3f um" $pair $width]
  if {[lindex $left 2] != [lindex $right 2]} {
    lappend failures "$pair: not in one row"
  }
  if {$width < 0} {
    lappend failures [format "%s: the lanes overlap by %.3f um" $pair [expr {-$width}]]
  } elseif {$width > $channel_limit} {
    lappend failures [format "%s: channel %.3f um, above %.0f um" $pair $width $channel_limit]
  }
}
write_result $::env(LAYOUT_AREA_OUT) $lines $failures
