# CLOCK PIN SLEW AT TT
# The kit limits clock slew to 60 ps at TT. In repair the session splits each leaf whose worst clock
# pin reads above the target; in plan, on the routed top, it lists the pins over the target for the
# ECO; in check it fails above the limit. The target leaves 10 ps for the difference between
# placement estimates and extraction.
set input_db $::env(CLOCK_SLEW_INPUT)
set corners {typical}
set corner typical
source flow/scripts/top_cts_open.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/trn_top.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SLEW_SPEF)]} {
  read_spef $::env(SLEW_SPEF)
} else {
  estimate_parasitics -placement
}

set limit 60.0
set target 50.0

proc pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc clock_leaves {} {
  set leaves {}
  set pins [concat [all_registers -clock_pins] [get_pins -quiet u_lane_*/ck_phy] \
    [get_pins -quiet u_map_*.u_sram/clk] [get_pins -quiet u_table.u_sram/clk]]
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set slew [pin_slew $pin]
    set name [get_full_name $net]
    if {![dict exists $leaves $name] || [lindex [dict get $leaves $name] 0] < $slew} {
      dict set leaves $name [list $slew [get_full_name $pin]]
    }
  }
  return $leaves
}

set leaves [clock_leaves]
set worst {0.0 none none}
dict for {net entry} $leaves {
  if {[lindex $entry 0] > [lindex $worst 0]} {
    set worst [list {*}$entry $net]
  }
}
puts [format "Clock pin slew at TT: worst %.1f ps at %s on %s, %d clock nets" \
  [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] [dict size $leaves]]

if {$::env(CLOCK_SLEW_ACTION) eq "repair" && $::env(CLOCK_SLEW_PASS) == 1} {
  # Inside the tree a buffer left far from the next level that it drives delays that branch by its
  # wire. Every tree net whose buffer loads read over 150 ps at TT gets a repeater at the middle of
  # those loads.
  set repeaters 0
  foreach inst [get_cells clkbuf_*] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    set far {}
    set xs {}
    set ys {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {![string match clkbuf_* [get_full_name $load]] || [pin_slew $pin] <= 150.0} {
        continue
      }
      lappend far $pin
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $far]} {
      continue
    }
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $far -location [list $x $y] \
      -buffer_name clkbuf_repeater_ -net_name clknet_repeater_
    puts [format "Clock net %s: %d buffer loads over 150 ps, repeater at %.1f %.1f" [get_full_name $net] \
      [llength $far] $x $y]
    incr repeaters
  }
  detailed_placement
  global_connect
  puts "Clock tree repeaters: $repeaters"
  write_db $::env(CLOCK_SLEW_OUTPUT)
} elseif {$::env(CLOCK_SLEW_ACTION) eq "repair"} {
  # A net over its target is split: a copy of its buffer, on the same input, takes the sinks on
  # the far side of the sinks' median, and each buffer moves to the middle of its own half. The
  # slow nets are long wires, which a larger driver does not mend. Trunk buffers are FIRM and are
  # only reported.
  #
  # Passes 2 and 3 split leaves whose clock pins read over the target. Each copy is one more load
  # on the tree net above, and on the fourth build the net above three split leaves drove 21
  # leaf buffers and read 239 ps at TT on extraction (171 ps on placement estimates, after pass 1
  # had judged it): its leaves came up to 84 ps after the top's mean at SS, and ck_quarter skew
  # across the hierarchy reached 133.6 ps against 100. Passes 4 and 5 therefore split every tree
  # net whose buffer loads read over 90 ps at TT on placement estimates, which extraction read up
  # to 1.8 times higher on those nets.
  set block [ord::get_db_block]
  set split 0
  set round $::env(CLOCK_SLEW_PASS)
  proc split_net {net entry round} {
    upvar block block
    set sta_net [get_nets $net]
    set driver_pin [get_pins -of_objects $sta_net -filter "direction == output"]
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    set sinks {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend sinks [list $x $y $pin]
    }
    if {[llength $driver_pin] != 1 || [$driver getPlacementStatus] eq "FIRM" || [llength $sinks] < 2 ||
        ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      puts [format "Clock net %s: %.1f ps at %s, left as it is" $net {*}[lrange $entry 0 1]]
      return 0
    }
    set sinks [lsort -integer -index 0 $sinks]
    set half [expr {[llength $sinks] / 2}]
    set near [lrange $sinks 0 [expr {$half - 1}]]
    set far [lrange $sinks $half end]
    set copy_name [$driver getName]_split$round
    set copy_net ${net}_split$round
    set input_pin [get_pins -of_objects [get_cells -of_objects $driver_pin] -filter "direction == input"]
    make_instance $copy_name [get_lib_cells */[[$driver getMaster] getName]]
    set copy_net [make_net $copy_net]
    connect_pin [get_nets -of_objects $input_pin] $copy_name/A
    connect_pin $copy_net $copy_name/Y
    foreach sink $far {
      disconnect_pin $sta_net [lindex $sink 2]
      connect_pin $copy_net [lindex $sink 2]
    }
    set copy [$block findInst $copy_name]
    foreach inst [list $driver $copy] group [list $near $far] {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts [format "Clock net %s: %.1f ps at %s, split into %d and %d sinks" $net {*}[lrange $entry 0 1] \
      [llength $near] [llength $far]]
    return 1
  }

  if {$round <= 3} {
    set candidates $leaves
    set net_target $target
  } else {
    # The tree nets, each with its worst buffer load.
    set candidates [dict create]
    foreach inst [get_cells clkbuf_*] {
      set net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      if {$net eq ""} {
        continue
      }
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {![string match clkbuf_* [get_full_name [get_cells -of_objects $pin]]]} {
          continue
        }
        set slew [pin_slew $pin]
        set name [get_full_name $net]
        if {![dict exists $candidates $name] || [lindex [dict get $candidates $name] 0] < $slew} {
          dict set candidates $name [list $slew [get_full_name $pin]]
        }
      }
    }
    set net_target 90.0
  }
  dict for {net entry} $candidates {
    if {[lindex $entry 0] > $net_target} {
      incr split [split_net $net $entry $round]
    }
  }
  detailed_placement
  global_connect
  puts "Clock nets split: $split"
  write_db $::env(CLOCK_SLEW_OUTPUT)
} elseif {$::env(CLOCK_SLEW_ACTION) eq "plan"} {
  # On the routed top, with its extraction. A leaf's wire can run longer in routing than placement
  # estimated: on the fifth build one register 25 um from its leaf buffer read 65.9 ps at TT, where
  # the clock stage had read it under 50 ps. For each clock net with a pin over the target the
  # plan names the pins that a copy of the net's driver is to take: the pins over the target, or,
  # when every pin is over, the half beyond the median. The ECO's routing session puts the copies
  # in, and the final check judges the new extraction.
  set plan [open $::env(CLOCK_SLEW_PLAN) w]
  set planned 0
  dict for {net entry} $leaves {
    if {[lindex $entry 0] <= $target} {
      continue
    }
    set sta_net [get_nets $net]
    set driver_pin [get_pins -of_objects $sta_net -filter "direction == output"]
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    if {[llength $driver_pin] != 1 || [$driver getPlacementStatus] eq "FIRM" ||
        ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      puts [format "Clock net %s: %.1f ps at %s, no driver to copy" $net {*}[lrange $entry 0 1]]
      continue
    }
    set sinks {}
    set slow {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend sinks [list $x [get_full_name $pin]]
      if {[pin_slew $pin] > $target} {
        lappend slow [get_full_name $pin]
      }
    }
    if {[llength $slow] == [llength $sinks]} {
      if {[llength $sinks] < 2} {
        puts [format "Clock net %s: %.1f ps at %s, one pin only" $net {*}[lrange $entry 0 1]]
        continue
      }
      set sinks [lsort -integer -index 0 $sinks]
      set slow [lmap sink [lrange $sinks [expr {[llength $sinks] / 2}] end] {lindex $sink 1}]
    }
    puts $plan "clock\t$net\t[join $slow { }]"
    puts [format "Clock net %s: %.1f ps at %s, %d of %d pins planned for a copy of its driver" $net \
      {*}[lrange $entry 0 1] [llength $slow] [llength $sinks]]
    incr planned
  }
  close $plan
  puts "Clock nets planned: $planned"
} else {
  set file [open $::env(CLOCK_SLEW_REPORT) w]
  puts $file [format "clock pin slew at TT, worst %.1f ps at %s (limit %.0f ps)" [lindex $worst 0] [lindex $worst 1] $limit]
  close $file
  if {[lindex $worst 0] > $limit} {
    error [format "clock pin slew at TT %.1f ps at %s, above the %.0f ps limit" [lindex $worst 0] [lindex $worst 1] $limit]
  }
}
