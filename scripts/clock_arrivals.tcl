set arrival_dir $::env(ARRIVAL_OUT)/$corner
set insertion_dir $::env(INSERTION_OUT)/$corner
file mkdir $arrival_dir $insertion_dir

# LIMITS
set insertion_limits {ck_phy 600 ck_half 715 ck_quarter 715}
set lane_skew_limit 80
set hierarchy_skew_limit 100
set crossing_limit 100
set judged_clocks {ck_phy ck_half ck_quarter}
set all_clocks {ck_phy ck_half ck_quarter ck_reg}
set levels {top lane_0 lane_1 lane_2 lane_3 lane_4 lane_5 lane_6 lane_7}

# CLOCK PINS
proc level {name} {
  if {[regexp {^u_lane_(\d+)/} $name -> lane]} {
    return lane_$lane
  }
  return top
}

# A register's arrival is taken midway between its early and late arrival, as the port budgets
# take it, so that the 5% derates do not widen the spread.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock gates are no sinks of the tree. The SRAMs are listed apart, because the limits are set
# for flops. A register's clock is read from its clock pin, because all_registers -clock also
# returns the registers of the clocks generated from it.
set registers {}
set macros {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] > 1} {
    error "$name is clocked by $clocks"
  }
  set record [list [lindex $clocks 0] [level $name] [arrival $pin]]
  if {[string match *fakeram* $master]} {
    dict set macros $name $record
  } else {
    dict set registers $name $record
  }
}

# INSERTION AND SKEW
# Statistics per clock and level: count, sum, earliest and latest with their registers.
set statistics {}
dict for {name record} $registers {
  lassign $record clock level time
  foreach key [list [list $clock $level] [list $clock all]] {
    if {![dict exists $statistics $key]} {
      dict set statistics $key [list 0 0.0 $time $name $time $name]
    }
    lassign [dict get $statistics $key] count sum earliest first latest last
    incr count
    set sum [expr {$sum + $time}]
    if {$time < $earliest} {
      set earliest $time
      set first $name
    }
    if {$time > $latest} {
      set latest $time
      set last $name
    }
    dict set statistics $key [list $count $sum $earliest $first $latest $last]
  }
}

set insertion_failures {}
if {[llength $unclocked]} {
  lappend insertion_failures "[llength $unclocked] registers without a clock, first [lindex $unclocked 0]"
}
set insertion_lines [list "Clock arrivals at $corner, ps from the ck_phy port edge"]
lappend insertion_lines [format "  %-10s %-7s %7s %8s %8s %8s %8s" clock level flops earliest mean latest spread]
foreach clock $all_clocks {
  foreach level [concat $levels all] {
    set key [list $clock $level]
    if {![dict exists $statistics $key]} {
      if {$clock in $judged_clocks} {
        lappend insertion_failures "$clock reaches no register in $level"
      }
      continue
    }
    lassign [dict get $statistics $key] count sum earliest first latest last
    set spread [expr {$latest - $earliest}]
    lappend insertion_lines [format "  %-10s %-7s %7d %8.1f %8.1f %8.1f %8.1f" \
      $clock $level $count $earliest [expr {$sum / $count}] $latest $spread]
    if {$clock ni $judged_clocks} {
      continue
    }
    if {$level eq "all"} {
      set limit [dict get $insertion_limits $clock]
      if {$latest > $limit} {
        lappend insertion_failures [format "%s insertion %.1f ps at %s, above %d ps" $clock $latest $last $limit]
      }
      if {$spread > $hierarchy_skew_limit} {
        lappend insertion_failures [format "%s skew across the hierarchy %.1f ps (%s to %s), above %d ps" \
          $clock $spread $first $last $hierarchy_skew_limit]
      }
    } elseif {$level ne "top" && $spread > $lane_skew_limit} {
      lappend insertion_failures [format "%s skew in %s %.1f ps (%s to %s), above %d ps" \
        $clock $level $spread $first $last $lane_skew_limit]
    }
  }
}

# TRUNK TO LANE CLOCK PIN
# A hierarchical pin has no arrival of its own, so each lane's ck_phy pin is read at the inputs of
# the lane's first clock cells behind it: the trunk and the short lane wire from the pin to them.
# The specification plans 250 ps for this share and sets no target, so it is reported only; a lane
# whose pin reaches no clock cell fails.
lappend insertion_lines "  ck_phy at each lane's clock pin, at the inputs of the first clock cells behind it:"
lappend insertion_lines [format "    %-7s %6s %9s %8s" level cells early late]
foreach lane [lsort -dictionary [lmap cell [get_cells u_lane_*] {get_full_name $cell}]] {
  set early {}
  set late {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/ck_phy]] {
    set name [get_full_name $pin]
    if {[string first $lane/ $name] != 0 || [get_property $pin is_hierarchical]
        || [get_property $pin direction] ne "input"} {
      continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $early] || ![string is double -strict [lindex $early 0]]} {
    lappend insertion_failures "$lane/ck_phy reaches no clock cell with an arrival"
    continue
  }
  lappend insertion_lines [format "    %-7s %6d %9.1f %8.1f" [level $lane/] [llength $early] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
lappend insertion_lines "  Limits: insertion $insertion_limits ps, skew $lane_skew_limit ps in a lane and\
  $hierarchy_skew_limit ps across the hierarchy, ck_reg and the trunk to the lane pins (plan 250 ps)\
  reported only."

set file [open $insertion_dir/insertion.rpt w]
puts $file [join $insertion_lines \n]
puts $file "\nSRAM clock pins (not judged)"
dict for {name record} $macros {
  puts $file [format "  %-10s %8.1f  %s" [lindex $record 0] [lindex $record 2] $name]
}
puts $file "\nRegisters"
dict for {name record} $registers {
  puts $file [format "  %-10s %-7s %8.1f  %s" {*}$record $name]
}
close $file

foreach failure $insertion_failures {
  lappend insertion_lines "FAIL $corner: $failure"
}
lappend insertion_lines "$corner: [expr {[llength $insertion_failures] ? "FAIL" : "PASS"}]"
set file [open $insertion_dir/result.tmp w]
puts $file [join $insertion_lines \n]
close $file
file rename -force $insertion_dir/result.tmp $insertion_dir/result.txt

# CROSSING ELEMENTS
# A capture pin can also be a clock gate's enable, which takes the gate's own clock arrival.
set elements [dict merge $registers $macros]

proc element {cell} {
  global elements
  set name [get_full_name $cell]
  if {![dict exists $elements $name]} {
    set clocks {}
    set time {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        foreach clock [get_property $pin clocks] {
          lappend clocks [get_name $clock]
        }
        set time [arrival $pin]
      }
    }
    if {[llength $clocks] != 1} {
      error "$name has the clocks {$clocks} on its clock pin"
    }
    dict set elements $name [list [lindex $clocks 0] [level $name] $time]
  }
  return [dict get $elements $name]
}

proc is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

# Each pair is a launch register and a capture pin that a timed path joins.
set pairs {}
proc add_pairs {sources sinks} {
  global pairs
  foreach sink $sinks {
    if {[is_port $sink]} {
      continue
    }
    set capture_name [get_full_name [$sink instance]]
    lassign [element [$sink instance]] capture_clock capture_level
    foreach source $sources {
      if {[is_port $source]} {
        continue
      }
      set launch_name [get_full_name [$source instance]]
      lassign [element [$source instance]] launch_clock launch_level
      if {$launch_clock ne $capture_clock || $launch_level ne $capture_level} {
        dict set pairs [list $launch_name [get_full_name $sink]] [list $launch_name $capture_name]
      }
    }
  }
}

# CROSSINGS BETWEEN CLOCKS
# The path ends are read out before anything else is asked of the timer, which frees them.
set sinks {}
foreach launch $all_clocks {
  foreach capture $all_clocks {
    if {$launch eq $capture} {
      continue
    }
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 100000000 -endpoint_path_count 1]
    foreach path $paths {
      lappend sinks [get_property $path endpoint]
    }
  }
}
foreach sink $sinks {
  add_pairs [get_fanin -to $sink -startpoints_only -flat -trace_arcs enabled] [list $sink]
}

# CROSSINGS BETWEEN LEVELS
# Every path between a lane and the top passes a lane pin, and every start in a pin's fan-in
# reaches every end in its fan-out. The clock pin is skipped by name, because asking a
# hierarchical pin whether it is a clock crashes sta.
foreach lane [get_cells u_lane_*] {
  foreach pin [get_pins [get_full_name $lane]/*] {
    if {[string match */ck_phy [get_full_name $pin]]} {
      continue
    }
    set sources [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled]
    set sinks [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled]
    add_pairs $sources $sinks
  }
}

# DIFFERENCES
# Scan inputs are timed in this mode too, and their crossings are grouped apart.
set rows {}
set register_rows {}
dict for {key names} $pairs {
  lassign $key launch_name sink_name
  lassign $names launch_name capture_name
  lassign [dict get $elements $launch_name] launch_clock launch_level launch_time
  lassign [dict get $elements $capture_name] capture_clock capture_level capture_time
  set launch_group [regsub {_\d+$} $launch_level ""]
  set capture_group [regsub {_\d+$} $capture_level ""]
  if {$launch_level eq $capture_level} {
    set group $launch_group
  } else {
    set group "$launch_group to $capture_group"
  }
  if {[string match */SI $sink_name]} {
    append group " scan"
  }
  set row [list [expr {$launch_time - $capture_time}] $launch_time $capture_time $launch_clock $capture_clock \
    $launch_level $capture_level $launch_name $sink_name $group]
  if {$launch_clock in $judged_clocks && $capture_clock in $judged_clocks} {
    lappend rows $row
  } else {
    lappend register_rows $row
  }
}
set by_size {apply {{a b} {
  set x [expr {abs([lindex $a 0])}]
  set y [expr {abs([lindex $b 0])}]
  expr {$x < $y ? 1 : ($x > $y ? -1 : 0)}
}}}
set rows [lsort -command $by_size $rows]

proc write_rows {file rows} {
  puts $file [format "%9s %9s %9s  %-10s %-10s %-7s %-7s  %s" difference launch capture \
    "from" "to" "from" "to" "launch register -> capture pin"]
  foreach row $rows {
    puts $file [format "%9.1f %9.1f %9.1f  %-10s %-10s %-7s %-7s  %s -> %s" {*}[lrange $row 0 8]]
  }
}

set file [open $arrival_dir/crossings.rpt w]
puts $file "Crossing paths at $corner: clock arrivals in ps, difference = launch - capture, limit $crossing_limit ps"
write_rows $file $rows
puts $file "\nck_reg crossings, synchronized (not judged)"
write_rows $file $register_rows
close $file

# SUMMARY
# One line for each group and pair of clocks, with its worst difference.
set worst {}
set counts {}
set over {}
set per_level {}
foreach row $rows {
  lassign $row difference launch_time capture_time launch_clock capture_clock launch_level capture_level \
    launch_name sink_name group
  set key [list $group $launch_clock $capture_clock]
  dict incr per_level [list $launch_level $capture_level]
  if {![dict exists $worst $key]} {
    dict set worst $key $row
    dict set over $key 0
  }
  dict incr counts $key
  if {abs($difference) > $crossing_limit} {
    dict incr over $key
  }
}

set crossing_failures {}
set crossing_lines [list "Crossing flops at $corner, launch minus capture arrival in ps, limit $crossing_limit ps"]
lappend crossing_lines [format "  %-16s %-10s %-10s %7s %9s  %s" group from to paths worst "launch register -> capture pin"]
foreach key [lsort [dict keys $worst]] {
  set row [dict get $worst $key]
  lassign $row difference
  lappend crossing_lines [format "  %-16s %-10s %-10s %7d %9.1f  %s -> %s" {*}$key [dict get $counts $key] \
    $difference [lindex $row 7] [lindex $row 8]]
  if {[dict get $over $key]} {
    lappend crossing_failures [format "%s %s -> %s: %.1f ps at %s -> %s, %d of %d paths above %d ps" {*}$key \
      $difference [lindex $row 7] [lindex $row 8] [dict get $over $key] [dict get $counts $key] $crossing_limit]
  }
}
lappend crossing_lines "  ck_reg crossings (synchronized, not judged): [llength $register_rows] paths"

# Every lane has crossings inside it and with the top, so a lane without them shows a broken search.
foreach lane {lane_0 lane_1 lane_2 lane_3 lane_4 lane_5 lane_6 lane_7} {
  foreach key [list [list $lane $lane] [list $lane top] [list top $lane]] {
    if {![dict exists $per_level $key]} {
      lappend crossing_failures "no crossing found from [lindex $key 0] to [lindex $key 1]"
    }
  }
}

foreach failure $crossing_failures {
  lappend crossing_lines "FAIL $corner: $failure"
}
lappend crossing_lines "$corner: [expr {[llength $crossing_failures] ? "FAIL" : "PASS"}]"
set file [open $arrival_dir/result.tmp w]
puts $file [join $crossing_lines \n]
close $file
file rename -force $arrival_dir/result.tmp $arrival_dir/result.txt
