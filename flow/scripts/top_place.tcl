set build $::env(TOP_BUILD)
set input_db $build/2_3_pdn.odb
source flow/scripts/top_open.tcl

source flow/scripts/scan_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
swap_to_scan_flops

# GLOBAL PLACEMENT
# A fanout limit keeps the repair inside global placement from buffering scan_en as one chain.
set_max_fanout 24 [current_design]
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)

# SCAN CHAINS
# The top's own flops form four chains on bits 32 to 35 of its scan ports; bits 0 to 31 belong to
# the lanes' chains. The register port's ck_reg flops have a chain of their own on bit 35, so
# that no chain crosses between ck_reg and the ck_phy family.
file mkdir $build/reports
file delete $build/reports/scan_chains.txt
stitch_scan_chains 32 3 $build/reports/scan_chains.txt !ck_reg_root
stitch_scan_chains 35 1 $build/reports/scan_chains.txt ck_reg_root
remove_unloaded_cells

# CONFIGURATION BROADCAST
source flow/scripts/top_cfg_tree.tcl
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane_(\d)$} [$inst getName] -> channel]} {
    dict set lanes $channel $inst
  }
}
plan_broadcast_tree $lanes

# PORT BUFFERS
# Every port of the top's own logic gets a buffer next to its pin. The PHY ports sit on the lane
# pins, which the lanes buffer themselves, so their nets are held out.
set phy_nets [get_nets {phy_rx_data* phy_code* phy_cmd*}]
set_dont_touch $phy_nets
buffer_ports
unset_dont_touch $phy_nets

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/3_1_place.odb

# TIMING
# SS with 5% OCV, clocks still ideal, lanes by their placed views. The worst register-to-register
# paths of each clock are listed apart from the port paths, with their logic depth.
proc logic_depth {path} {
  set depth 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  return $depth
}

proc describe {path} {
  return [format "%8.1f ps  %2d levels  %s -> %s" [get_property $path slack] [logic_depth $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set reports $build/reports
file mkdir $reports
set summary [open $reports/place_timing.txt w]
foreach clock {ck_phy ck_half ck_quarter ck_reg} {
  set violations [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $violations {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [lindex [find_timing_paths -path_delay max -path_group $clock] 0]
  puts $summary [format "%-10s  worst setup slack %7.1f ps  TNS %9.1f ps  violating endpoints %d" \
    $clock [get_property $worst slack] $total [llength $violations]]
  puts $summary "  worst path           [describe $worst]"
  foreach path [find_timing_paths -path_delay max -path_group $clock -from [all_registers] \
      -to [all_registers] -group_path_count 3] {
    puts $summary "  register to register [describe $path]"
  }
}

# AREA
set counts {cells 0 taps 0 flops 0 buffers 0 SLVT 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr counts flops
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match *_SL $name]} {
    dict incr counts SLVT
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary [format "die %.3f x %.3f um, core %.1f um2, macros %.1f um2" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_area $macro_area]
puts $summary [format "cells %d (flops %d, buffers %d), taps %d, SLVT %.1f%%" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] \
  [dict get $counts taps] [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
puts $summary [format "cell area %.1f um2, die utilization %.1f%% with macros, %.1f%% outside them" \
  $cell_area [expr {100 * ($cell_area + $macro_area) / $die_area}] \
  [expr {100 * $cell_area / ($die_area - $macro_area)}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 -dictionary $macros] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts $summary [format "%-16s %-16s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMax]) / $dbu}]]
}
close $summary
puts [exec cat $reports/place_timing.txt]

check_setup -verbose > $reports/place_checks.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $reports/place_checks.txt
report_checks -path_delay min -group_path_count 5 >> $reports/place_checks.txt
report_wns
report_tns
report_design_area
