# FINAL CHECK
# The routed top with the flow's own extraction, one session a mode and corner: setup and hold in
# every clock group, hold from the lanes' pins against the lane margin, and at the slow corner slew
# and capacitance. The stage fails on any violation.
set input_db $::env(STAGE_INPUT)
set ::top_mode $::env(CHECK_MODE)
source $::env(STAGE_OPEN)
source flow/scripts/top_checks.tcl
read_tree_constraints [list read_spef $::env(CHECK_SPEF)]

set name [file rootname [file tail $::env(CHECK_REPORT)]]
set report [open $::env(CHECK_REPORT) w]
set failures 0
foreach clock $::env(STAGE_CLOCKS) {
  foreach {delay label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst [lindex [find_timing_paths -path_delay $delay -path_group $clock] 0]
    set slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
    puts $report [format "%-10s %-5s %-10s %-5s worst %8s ps  failing endpoints %d" $::top_mode $corner \
      $clock $label $slack [llength $paths]]
    if {[llength $paths]} {
      incr failures [llength $paths]
      puts $report [format "  worst path %s -> %s" [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
    }
  }
}

# Hold on paths that start at a lane pin is held to the lane margin, since flat timing, with the
# lanes' own netlists and parasitics, read those paths up to 8.8 ps worse than the lanes' views.
set lane_margin $::env(CHECK_LANE_MARGIN)
set lane_paths [find_timing_paths -path_delay min -from [get_pins -quiet u_lane_*/* -filter "direction == output"] \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max $lane_margin]
set worst ""
foreach path [find_timing_paths -path_delay min -from [get_pins -quiet u_lane_*/* -filter "direction == output"] \
    -group_path_count 1] {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
puts $report [format "%-10s %-5s from lanes hold  worst %8s ps  endpoints under the lane margin of %s ps: %d" \
  $::top_mode $corner [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}] $lane_margin \
  [llength $lane_paths]]
if {[llength $lane_paths]} {
  incr failures [llength $lane_paths]
  puts $report [format "  worst path %s -> %s" [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}
close $report
puts [exec cat $::env(CHECK_REPORT)]
if {$corner eq "slow"} {
  electrical_check [file rootname $::env(CHECK_REPORT)]_electrical.txt
}
if {$failures} {
  error "$failures failing endpoints in $::top_mode at $corner, listed in $::env(CHECK_REPORT)"
}
