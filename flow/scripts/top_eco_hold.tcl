# ECO HOLD PLAN
# One session a mode and corner on the routed top, with the flow's own extraction. Every endpoint
# whose hold slack there is under ECO_MARGIN gets buffers right ahead of its pin, counted with
# placement estimates until its slack has risen by the shortfall, and the count goes to the
# session's plan. The routing session puts in, for each pin, the largest count of the four plans,
# inside its incremental global route, since a net that an earlier session made gets no route
# there. Hold from placement estimates misses the extracted figure by up to 18 ps on the register
# port, so the rise, not the slack, is the target. The PHY receive inputs run straight into the
# lanes, whose own repair meets their budget, and output ports have no pin to pad ahead of; both
# are only reported, and the check stage judges them.
set input_db $::env(STAGE_INPUT)
set ::top_mode $::env(ECO_MODE)
source $::env(STAGE_OPEN)
source flow/scripts/eco_procs.tcl

remove_fillers
read_tree_constraints [list read_spef $::env(ECO_SPEF)]

# SETUP
# An endpoint that fails setup on the extraction has logic cells of its worst path swapped to SLVT,
# one at a time from its start, until its slack reaches ECO_SETUP_TARGET. A swap keeps footprint
# and pins, so the extraction still holds and only the cells' own nets are routed again. Each swap
# also takes hold from the path, which is why no more cells are swapped than the shortfall needs:
# on the 36 Gbps build a scan input's path took 84 ps of setup and lost 22 ps of hold at FF with all
# eight cells swapped. Registers, clock gates and macros keep their masters, and the routing session
# makes the swaps.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 10}]
set db [ord::get_db]
set block [ord::get_db_block]
set setup_swaps [dict create]
set setup_ends [lmap path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max 0] {get_property $path endpoint}]

proc setup_slack {pin} {
  return [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
}

foreach end $setup_ends {
  set path [lindex [find_timing_paths -path_delay max -to $end] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
      lappend cells [get_full_name $cell] ${stem}SL
    }
  }
  foreach {name master_name} $cells {
    if {[setup_slack $end] >= $setup_target} {
      break
    }
    [$block findInst $name] swapMaster [$db findMaster $master_name]
    dict set setup_swaps $name $master_name
  }
  puts [format "ECO setup, %s: %.1f ps after the swaps" [get_full_name $end] [setup_slack $end]]
}
puts "ECO setup, $::top_mode at $corner: [llength $setup_ends] endpoints, [dict size $setup_swaps] cells to swap to SLVT"

proc hold_slack {pin} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set margin $::env(ECO_MARGIN)

# Paths that start at a lane pin get the lane margin on top: flat timing, with the lanes' own
# netlists and parasitics, read hold on them up to 8.8 ps worse than the lanes' views do (the lanes'
# map writes into the map controls at FF on the 4c443b5 layout: -1.9 ps flat, +6.9 ps here).
set lane_margin $::env(ECO_LANE_MARGIN)
proc endpoint_margin {start} {
  if {[regexp {^u_lane_\d+/} $start]} {
    return [expr {$::margin + $::lane_margin}]
  }
  return $::margin
}

# Endpoint pin, slack and start of each path, read before the next search, which frees the paths
# of the one before.
proc short_paths {args} {
  return [lmap path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
    list [get_property $path endpoint] [get_property $path slack] [get_full_name [get_property $path startpoint]]
  }]
}
set buffer_cell BUFx2_ASAP7_75t_R
set max_buffers 6

# TARGETS
set targets [dict create]
set skipped {}
set lane_outputs [get_pins -quiet u_lane_*/* -filter "direction == output"]
set short [concat [short_paths -slack_max $margin] \
  [short_paths -from $lane_outputs -slack_max [expr {$margin + $lane_margin}]]]
foreach record $short {
  lassign $record pin slack start
  if {$slack >= [endpoint_margin $start]} {
    continue
  }
  if {[dict exists $targets [get_full_name $pin]]} {
    set entry [dict get $targets [get_full_name $pin]]
    if {[dict get $entry extracted] - [dict get $entry margin] <= $slack - [endpoint_margin $start]} {
      continue
    }
  }
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {[get_property $pin is_port]} {
    lappend skipped [list $name $slack "output port, not padded"]
    continue
  }
  if {$net ne "" && [string match phy_* [get_full_name $net]]} {
    lappend skipped [list $name $slack "PHY input, left to the lane"]
    continue
  }
  dict set targets $name [dict create pin $pin extracted $slack margin [endpoint_margin $start]]
}
estimate_parasitics -placement
dict for {name entry} $targets {
  set before [hold_slack [dict get $entry pin]]
  dict set targets $name before $before
  dict set targets $name now $before
  dict set targets $name target [expr {$before + [dict get $entry margin] - [dict get $entry extracted]}]
  dict set targets $name added 0
}
puts "ECO hold, $::top_mode at $corner: [dict size $targets] endpoints under $margin ps ($margin + $lane_margin ps from a lane pin), [llength $skipped] left alone"

# PADDING
# In rounds: each round puts one buffer ahead of every endpoint still short of its target, and the
# parasitics and slacks are then updated once for all of them.
set count 0
for {set round 1} {$round <= $max_buffers} {incr round} {
  set short 0
  dict for {name entry} $targets {
    if {[dict get $entry now] >= [dict get $entry target]} {
      continue
    }
    incr short
    incr count
    set pin [dict get $entry pin]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -buffer_name eco_plan_$count -net_name eco_plan_net_$count
    dict set targets $name added [expr {[dict get $entry added] + 1}]
  }
  if {!$short} {
    break
  }
  estimate_parasitics -placement
  dict for {name entry} $targets {
    dict set targets $name now [hold_slack [dict get $entry pin]]
  }
  puts "ECO hold round $round: $short endpoints padded"
}

set report [open $::env(ECO_PLAN).txt w]
puts $report "Hold padding, $::top_mode at $corner: extracted slack, then placement estimates, ps"
puts $report [format "%-60s %9s %9s %9s %9s %s" endpoint extracted before target after buffers]
set short {}
dict for {name entry} $targets {
  dict with entry {
    puts $report [format "%-60s %9.1f %9.1f %9.1f %9.1f %d" $name $extracted $before $target $now $added]
    if {$now < $target} {
      lappend short $name
    }
  }
}
foreach entry $skipped {
  puts $report [format "%-60s %9.1f  %s" {*}$entry]
}
puts $report "buffers planned: $count; endpoints short of their target after $max_buffers buffers: [llength $short]"
close $report
set plan [open $::env(ECO_PLAN) w]
dict for {name entry} $targets {
  puts $plan "$name\t[dict get $entry added]"
}
dict for {name master} $setup_swaps {
  puts $plan "setup\t$name\t$master"
}
close $plan
puts [format "ECO hold, %s at %s: %d buffers planned, %d endpoints short of their target" $::top_mode $corner \
  $count [llength $short]]
