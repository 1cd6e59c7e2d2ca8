# Setup paths of the open session sorted into the classes of the grade review: the PHY and
# controller ports, the register port, each clock crossing, transfers through lane pins and
# register to register per clock. Sourced after the design, parasitics and constraints are read;
# CLASS_REPORT names the table and CLASS_SLACK_MAX the largest slack kept (ps).

set class_report $::env(CLASS_REPORT)
set class_slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 100}]

# A pin of a lane instance, seen from the top.
proc lane_pin {pin} {
  return [regexp {^u_lane_[0-7]/[^/]+$} [get_full_name $pin]]
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch_name [expr {$launch eq "" ? "none" : [get_name $launch]}]
  set capture_name [expr {$capture eq "" ? "none" : [get_name $capture]}]

  # Ports first, by interface
  foreach {pattern class} {
    phy_rx_data* "receive" phy_sync "phy_sync" phy_cmd* "command" phy_code* "codes"
    ctl_* "controller" reg_* "register port" rst_* "reset" scan_* "scan" test_mode "scan"
    phase_* "phase outputs" div_sync "lane top edge" slot_* "lane top edge" cfg_* "lane top edge"
    sweep_* "lane top edge" map_* "lane top edge"
  } {
    if {([get_property $start is_port] && [string match $pattern $start_name])
        || ([get_property $end is_port] && [string match $pattern $end_name])} {
      return $class
    }
  }

  # Lane pins at the top
  if {[lane_pin $start] || [lane_pin $end]} {
    return "lane pins $launch_name to $capture_name"
  }

  if {$launch_name ne $capture_name} {
    return "crossing $launch_name to $capture_name"
  }
  return "register to register $launch_name"
}

proc logic_levels {path} {
  set levels 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr levels
    }
  }
  return $levels
}

# CLASSES
# Path objects do not outlive a later timing report, so each class keeps the names and depth of
# its worst path.
set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max $class_slack_max -sort_by_slack]
set endpoint_count [llength $paths]
set classes [dict create]
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create worst $slack failing 0 tns 0.0 levels [logic_levels $path] \
      start [get_full_name [get_property $path startpoint]] end [get_full_name [get_property $path endpoint]]]
  }
  if {$slack < 0} {
    dict with classes $class {
      incr failing
      set tns [expr {$tns + $slack}]
    }
  }
}
unset paths

# TABLE
set report [open $class_report w]
puts $report [format "%-34s %9s %8s %11s %8s  %s" class "worst ps" failing "TNS ps" levels "worst path"]
set order [lsort -real -index 1 [lmap {class fields} $classes {list $class [dict get $fields worst]}]]
foreach entry $order {
  set fields [dict get $classes [lindex $entry 0]]
  puts $report [format "%-34s %9.1f %8d %11.1f %8d  %s -> %s" [lindex $entry 0] [dict get $fields worst] \
    [dict get $fields failing] [dict get $fields tns] [dict get $fields levels] [dict get $fields start] \
    [dict get $fields end]]
}
puts $report "$endpoint_count endpoints with slack under $class_slack_max ps"
close $report

# The worst path of each class in full, for the cause
set details [file rootname $class_report]_paths.txt
file delete $details
foreach entry $order {
  set fields [dict get $classes [lindex $entry 0]]
  set start [dict get $fields start]
  set end [dict get $fields end]
  set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
  sta::redirect_file_append_begin $details
  puts "CLASS [lindex $entry 0]"
  report_checks -path_delay max -from $from -to $to -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}
