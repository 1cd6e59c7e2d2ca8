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

# The clock pins of the ck_phy scan flops, by the clock gate that drives them, or under "free" for
# the flops on the ungated tree.
proc phy_branches {} {
  set branches {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match SDF* [[$inst getMaster] getName]] ||
        "ck_phy" ni [get_property [get_property $pin clocks] full_name]} {
      continue
    }
    set gate [lindex [clock_drivers [$inst findITerm CLK]] end]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      dict lappend branches [$gate getName] $pin
    } else {
      dict lappend branches free $pin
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
