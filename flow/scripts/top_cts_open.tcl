# LIBRARIES BY CORNER
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
  }
  read_liberty -corner $corner $::env(LANE_VIEWS)/trn_lane_$corner.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib       ;# typical view only
  read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}

# DESIGN
read_db $input_db
read_sdc flow/sdc/trn_top.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform estimates clock wires at 51 ohm/um, which no clock layer has. The trunk and the
# trees are estimated as M5.
set_wire_rc -clock -layer M5

# PHY NETS
# The PHY ports sit on the lane pins, so a buffer on one of these nets can only go into a channel,
# and its wires then cross the lane. Hold repair once put 2,560 buffers there, for 3 ps each of
# its 10-ps margin, and global routing then overflowed along the lanes. Repair leaves these nets
# alone.
set_dont_touch [get_nets {phy_rx_data* phy_code* phy_cmd*}]

# CLOCK ARRIVALS
# The early and late latency of a rising clock edge at a pin, in ps, or nothing where the clock
# doesn't reach it at that corner.
proc clock_latency {pin clock corner} {
  set edge_time [[sta::find_clock $clock] time rise]
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]
          && $path_corner eq $corner && $path_clock eq $clock} {
        lappend times [expr {([$path arrival] - $edge_time) * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Each pin's arrival midway between its early and late latency, as sign-off counts it.
proc clock_arrivals {pins clock corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set latency [clock_latency $pin $clock $corner]
    if {[llength $latency]} {
      dict set arrivals [get_full_name $pin] [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
    }
  }
  return $arrivals
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {trn_lane fakeram_256x128 fakeram7_64x28}} {
      lappend pins $pin
    }
  }
  return $pins
}

# CK_QUARTER BRANCHES
# The tree below the ck_quarter gate, walked through buffers in the database: the free ck_quarter
# registers, and each clock gate on it whose own tree holds registers (the SRAMs' gates hold none).
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# The nets below NET through buffers, the clock gates that they reach and their register count.
# The tree's dummy loads drive no net.
proc clock_tree {net} {
  set nets [list $net]
  set gates {}
  set registers 0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set below [driven_net $inst]
      if {$below ne "NULL"} {
        lassign [clock_tree $below] below_nets below_gates below_registers
        lappend nets {*}$below_nets
        lappend gates {*}$below_gates
        incr registers $below_registers
      }
    } elseif {[is_clock_gate $inst]} {
      lappend gates $inst
    } elseif {[$master isSequential] && ![$master isBlock]} {
      incr registers
    }
  }
  return [list $nets $gates $registers]
}

# Branch name and its nets: ck_quarter first, then each gate of registers under its instance name.
proc quarter_branches {} {
  set source [sta::sta_to_db_pin [lindex [get_property [get_clocks ck_quarter] sources] 0]]
  lassign [clock_tree [$source getNet]] nets gates
  set branches [list ck_quarter $nets]
  foreach gate $gates {
    lassign [clock_tree [driven_net $gate]] gate_nets below registers
    if {$registers} {
      lappend branches [$gate getName] $gate_nets
    }
  }
  return $branches
}

# Mean arrival, register count, earliest and latest arrival of each branch at CORNER.
proc branch_means {corner} {
  set branch_of {}
  set arrivals {}
  foreach {branch nets} [quarter_branches] {
    foreach net $nets {
      dict set branch_of $net $branch
    }
    dict set arrivals $branch {}
  }
  sta::worst_slack_cmd max
  foreach pin [register_clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $branch_of $net]} {
      continue
    }
    set latency [clock_latency $pin ck_quarter $corner]
    dict lappend arrivals [dict get $branch_of $net] [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
  }
  set means {}
  dict for {branch values} $arrivals {
    if {![llength $values]} {
      error "no ck_quarter register behind $branch"
    }
    dict set means $branch [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $means
}

proc branch_spread {means} {
  set values [lmap entry [dict values $means] {lindex $entry 0}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# A new clock buffer on a net, which takes over the given loads.
proc clock_buffer {net loads cell x y name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# BRANCH BALANCE
# A branch is padded ahead of its head: for the free registers, the first buffer below the
# ck_quarter gate under which no register gate stands, and for a register gate, its clock pin. A
# buffer with no free register below it (a pad ahead of a register gate) is passed over: taken
# for the free registers' path when it came first among the gate's loads, it stopped the clock
# stage on the lanes of 765e9d6, whose first round padded the search's gate.
proc free_head {net} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [driven_net $inst] eq "NULL"} {
      continue
    }
    lassign [clock_tree [driven_net $inst]] nets gates registers
    if {!$registers} {
      continue
    }
    set register_gates 0
    foreach gate $gates {
      incr register_gates [expr {[lindex [clock_tree [driven_net $gate]] 2] > 0}]
    }
    if {$register_gates} {
      return [free_head [driven_net $inst]]
    } elseif {$registers} {
      return $iterm
    }
  }
  error "no buffer of the free ck_quarter registers below [$net getName]"
}

proc branch_heads {} {
  set source [sta::sta_to_db_pin [lindex [get_property [get_clocks ck_quarter] sources] 0]]
  set heads [dict create ck_quarter [free_head [$source getNet]]]
  foreach {branch nets} [quarter_branches] {
    if {$branch ne "ck_quarter"} {
      dict set heads $branch [[[ord::get_db_block] findInst $branch] findITerm CLK]
    }
  }
  return $heads
}

# The widest spread between branch means over CORNERS.
proc worst_spread {corners} {
  set worst 0.0
  foreach corner $corners {
    set worst [expr {max($worst, [branch_spread [branch_means $corner]])}]
  }
  return $worst
}

# Pads the earliest branch, one buffer a round, until the branch means lie within LIMIT ps at every
# corner of CORNERS. A BUFx2 alone moves a branch by about 30 ps at SS, so each buffer takes the
# size from CELLS that leaves the smallest spread. Returns the new buffers.
proc balance_branches {corners cells limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  for {set round 0} {$round < 12} {incr round} {
    set spread [worst_spread $corners]
    if {$spread <= $limit} {
      break
    }
    set lags {}
    foreach corner $corners {
      set means [branch_means $corner]
      set latest [tcl::mathfunc::max {*}[lmap entry [dict values $means] {lindex $entry 0}]]
      dict for {branch entry} $means {
        set lag [expr {$latest - [lindex $entry 0]}]
        if {[dict exists $lags $branch]} {
          set lag [expr {$lag + [dict get $lags $branch]}]
        }
        dict set lags $branch $lag
      }
    }
    set earliest [lindex [lsort -real -decreasing -stride 2 -index 1 $lags] 0]
    set head [dict get [branch_heads] $earliest]
    lassign [[$head getInst] getLocation] x y
    set index 0
    while {[$block findInst clock_delay_branch_$index] ne "NULL"} {
      incr index
    }
    set buffer [clock_buffer [$head getNet] [list $head] [lindex $cells 0] \
      [expr {double($x) / $dbu - 1.0 - 0.5 * $index}] [expr {double($y) / $dbu + 1.0}] clock_delay_branch_$index]
    set best {}
    foreach cell $cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [worst_spread $corners]
      if {![llength $best] || $trial < [lindex $best 1]} {
        set best [list $cell $trial]
      }
    }
    if {[lindex $best 1] >= $spread} {
      set output [driven_net $buffer]
      $head disconnect
      $head connect [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    lappend buffers $buffer
    puts [format "%s padded with %s, spread %.1f ps" $earliest [lindex $best 0] [lindex $best 1]]
  }
  return $buffers
}

# CLOCK MODEL
# With both corners loaded, OpenSTA gives the divided clocks the slow corner's late latency at the
# fast corner too, and set_clock_latency has no corner of its own to correct it. Every corner is
# therefore timed and repaired in a session of its own, as sign-off does. The lane views come from
# a lane without a tree, so the lane's own insertion (TOP_LANE_CLOCK_LATENCY at the slow corner,
# scaled by the top's own tree at the fast one) is added at its clock pins. Views from a lane with
# a tree carry it themselves.
proc record_clock_model {corner path} {
  sta::worst_slack_cmd max
  set file [open $path w]
  foreach pin [get_pins u_lane_*/ck_phy] {
    puts $file [list set clock_model($corner,[get_full_name $pin]) [clock_latency $pin ck_phy $corner]]
  }
  set gate [clock_latency [lindex [get_property [get_clocks ck_quarter] sources] 0] ck_quarter $corner]
  set registers [dict values [clock_arrivals [register_clock_pins] ck_quarter $corner]]
  set tree [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - [tcl::mathop::+ {*}$gate] / 2}]
  puts $file [list set clock_model($corner,tree) $tree]
  close $file
}

proc lane_insertion {corner} {
  global clock_model
  return [expr {$::env(TOP_LANE_CLOCK_LATENCY) * $clock_model($corner,tree) / $clock_model(slow,tree)}]
}

proc apply_clock_model {corner} {
  global clock_model
  set file [open $::env(LANE_VIEWS)/trn_lane_slow.lib]
  set text [read $file]
  close $file
  if {[string match *_clock_tree_path* $text]} {
    return
  }
  foreach pin [get_pins u_lane_*/ck_phy] {
    set latency [expr {[tcl::mathop::+ {*}$clock_model($corner,[get_full_name $pin])] / 2 +
      [lane_insertion $corner]}]
    set_clock_latency -clock ck_phy $latency $pin
  }
}
