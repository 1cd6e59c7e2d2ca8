# STAGE REPORT
# Setup and hold per clock at the session's corner, with the cell counts.
proc stage_report {path clocks} {
  set report [open $path w]
  set corner_name $::corner
  foreach clock $clocks {
    foreach {delay label} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -path_group $clock \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach timing_path $paths {
        set total [expr {$total + [get_property $timing_path slack]}]
      }
      set worst [lindex [find_timing_paths -path_delay $delay -path_group $clock] 0]
      set slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
      puts $report [format "%-5s %-10s %-5s  worst %8s ps  total %9.1f ps  failing endpoints %d" \
        $corner_name $clock $label $slack $total [llength $paths]]
    }
  }
  set block [ord::get_db_block]
  set counts {cells 0 taps 0 buffers 0 SLVT 0}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
      continue
    }
    dict incr counts cells
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    if {[string match *_SL $name]} {
      dict incr counts SLVT
    }
  }
  puts $report [format "cells %d, buffers %d, SLVT %.1f%%" [dict get $counts cells] \
    [dict get $counts buffers] [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
  close $report
  puts [exec cat $path]
}
