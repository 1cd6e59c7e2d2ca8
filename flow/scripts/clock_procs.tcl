# CLOCK ARRIVALS
# Mean, earliest and latest arrival of the rising clock edge at the scan flops of a clock, in ps.
# With several corners loaded the latest corner counts.
proc flop_arrivals {clock} {
  set values {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    if {[lsearch [get_property [get_property $pin clocks] full_name] $clock] < 0} {
      continue
    }
    lappend values [get_property $pin arrival_max_rise]
  }
  if {![llength $values]} {
    error "No scan flop is clocked by $clock"
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [dict create count [llength $values] min [lindex $values 0] max [lindex $values end] \
    mean [expr {$sum / [llength $values]}]]
}

# ROOT DELAY
# One buffer goes between a root cell and the tree below it, next to the root cell.
proc insert_root_delay {root_inst_name output_pin master_name index} {
  set block [ord::get_db_block]
  set root [$block findInst $root_inst_name]
  set root_net [[$root findITerm $output_pin] getNet]
  set name "[$root_net getName]_delay$index"
  set delayed_net [odb::dbNet_create $block "[$root_net getName]_delayed$index"]
  $delayed_net setSigType CLOCK
  foreach term [$root_net getITerms] {
    if {[$term getInst] ne $root} {
      $term disconnect
      $term connect $delayed_net
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $delayed_net
  lassign [$root getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# CLOCK BRANCHES
# The cells that drive a clock pin, nearest first, up through buffers to the first other cell (a
# clock gate) or to the buffer that the clock port drives.
proc clock_drivers {iterm} {
  set drivers {}
  while {1} {
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return $drivers
    }
    lappend drivers $driver
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return $drivers
    }
    set iterm [$driver findITerm A]
  }
}

# The clock pins of a clock's scan flops, by the clock gate that drives them, or under "free" for
# the flops whose tree hangs from ROOT, the cell at the clock's own root.
proc clock_branches {clock root} {
  set branches {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match SDF* [[$inst getMaster] getName]] ||
        $clock ni [get_property [get_property $pin clocks] full_name]} {
      continue
    }
    set gate [lindex [clock_drivers [$inst findITerm CLK]] end]
    if {[$gate getName] eq $root} {
      dict lappend branches free $pin
    } else {
      dict lappend branches [$gate getName] $pin
    }
  }
  return $branches
}

# Each pin's arrival midway between its early and late latency, in ps, as sign-off counts it. The
# session must have one corner loaded.
proc midway_arrivals {pins} {
  return [lmap pin $pins {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
  }]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# GATE DELAY
# One buffer goes ahead of a clock gate's clock pin, next to the gate, so that the gate itself
# arrives later by the buffer's delay.
proc insert_gate_delay {gate_name master_name index} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set delayed_net [odb::dbNet_create $block "${gate_name}_clock_delayed$index"]
  $delayed_net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $delayed_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${gate_name}_clock_delay$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed_net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# BRANCH BALANCE
# The gated branches of a clock and its free flops are padded, the earlier side at its root, until
# every gated branch lies within 10 ps of the free flops. A gated branch is padded ahead of its
# gate's clock pin, so that the gate arrives as late as the pads allow: padded behind the gate, on
# the layout of release 2.1's repairs, the gate of the read window's latency count stood 129.5 ps
# ahead of the ck_half and ck_quarter registers that drive its enable at SS in flat timing, over
# the 100 ps that the skew target allows at crossing flops. The pads then toggle with the clock
# whether the gate is open or not. The free flops are padded behind the
# buffer that the tree builder gives them alone under the root, ahead of the clock gates, with a
# copy of that buffer: a BUFx2 there, driving the 801 free ck_quarter flops' tree, added 25 ps at a
# step and took 11 more pads on the gated ck_quarter branches. HELD, if given, is a gated branch that must not end up after the mean
# of the clock's flops: an LVT pad of the earliest other branch then becomes RVT, which adds about
# 5 ps at SS, against 17 ps for another buffer. Returns the pads by branch.
proc balance_branches {clock root {held ""}} {
  set block [ord::get_db_block]
  set branches [clock_branches $clock $root]
  set free_root [lindex [clock_drivers [sta::sta_to_db_pin [lindex [dict get $branches free] 0]]] end-1]
  foreach pin [dict get $branches free] {
    if {[lindex [clock_drivers [sta::sta_to_db_pin $pin]] end-1] ne $free_root} {
      error "[get_full_name $pin] is not behind [$free_root getName] with the other free $clock flops"
    }
  }
  foreach gate [dict keys [dict remove $branches free]] {
    if {$free_root in [clock_drivers [[$block findInst $gate] findITerm CLK]]} {
      error "clock gate $gate is behind [$free_root getName], the free $clock flops' root buffer"
    }
  }

  set pads {}
  for {set round 0} {$round < 20} {incr round} {
    set means [dict map {branch pins} $branches {mean [midway_arrivals $pins]}]
    set free [dict get $means free]
    set gated [dict remove $means free]
    set clock_mean [mean [midway_arrivals [concat {*}[dict values $branches]]]]
    puts [format "%s round %d: free flops %.1f ps, mean %.1f ps, gated %s" $clock $round $free $clock_mean \
      [join [dict values [dict map {branch value} $gated {format "%s %+.1f" $branch [expr {$value - $free}]}]] ", "]]

    set padded [dict keys [dict filter $gated script {branch value} {expr {$value < $free - 10}}]]
    if {[tcl::mathfunc::max {*}[dict values $gated]] > $free + 10} {
      lappend padded free
    }
    foreach branch $padded {
      if {$branch eq "free"} {
        dict lappend pads free [insert_root_delay [$free_root getName] Y [[$free_root getMaster] getName] $round]
      } else {
        dict lappend pads $branch [insert_gate_delay $branch BUFx2_ASAP7_75t_L $round]
      }
    }

    set trimmed ""
    if {![llength $padded] && $held ne "" && [dict get $means $held] > $clock_mean} {
      foreach {branch value} [lsort -stride 2 -index 1 -real [dict remove $gated $held]] {
        if {$value + 6 > $free + 10 || ![dict exists $pads $branch]} {
          continue
        }
        foreach buffer [dict get $pads $branch] {
          if {[[$buffer getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
            $buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
            set trimmed [$buffer getName]
            break
          }
        }
        if {$trimmed ne ""} {
          break
        }
      }
    }
    puts "  padded: [expr {[llength $padded] ? $padded : "none"}], made RVT: [expr {$trimmed ne "" ? $trimmed : "none"}]"
    if {![llength $padded] && $trimmed eq ""} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  if {$round == 20} {
    error "gated $clock branches still apart from the free flops after 20 rounds of padding"
  }
  if {$held ne "" && [dict get $means $held] > $clock_mean} {
    puts [format "Warning: branch %s is %.1f ps after the %s mean" $held [expr {[dict get $means $held] - $clock_mean}] $clock]
  }
  return $pads
}
