# FINAL CHECK
# The routed top with the flow's own extraction, one session a mode and corner: setup and hold in
# every clock group, and at the slow corner slew and capacitance. The stage fails on any violation.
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
close $report
puts [exec cat $::env(CHECK_REPORT)]
if {$corner eq "slow"} {
  electrical_check [file rootname $::env(CHECK_REPORT)]_electrical.txt
}
if {$failures} {
  error "$failures failing endpoints in $::top_mode at $corner, listed in $::env(CHECK_REPORT)"
}
