set build $::env(LANE_BUILD)
set input_db $build/2_1_scan.odb
source flow/scripts/lane_open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The width is a whole number of sites and of the M1 to M5 track pitches, and sets the die at three
# times as wide as tall. The core is a whole number of row pairs, chosen so that the routed lane
# lands between 54% and 56% utilization.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set die_width 54.864
set margin 1.08
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$::env(LANE_ROW_PAIRS) * 0.54}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Cell area %.1f um2 after scan, %.1f%% of a %.3f x %.3f um core: die %.3f x %.3f um" \
  $cell_area [expr {100 * $cell_area / ($core_width * $core_height)}] $core_width $core_height \
  $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# TAP CELLS
# A tap every 25 um of each row, staggered between rows, keeps every cell within reach of a tap
# along both of its wells (30 um in ASAP7).
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

report_design_area

write_db $build/2_2_floorplan.odb
