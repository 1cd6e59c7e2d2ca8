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
