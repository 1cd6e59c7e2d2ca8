set grade $::env(FLAT_GRADE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set run ${mode}_$corner
set out_dir $::env(FLAT_OUT)/$run
file mkdir $out_dir

# LIBRARIES
# One corner a session, because with several loaded a generated clock's latency mixes them.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x28.lib

# DESIGN
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes trn_top

set lanes [get_cells u_lane_*]
if {[llength $lanes] != 8} {
  error "the top holds [llength $lanes] lane instances, not 8"
}

# PARASITICS AND CONSTRAINTS
# Each lane's parasitics join the top's on the nets that cross its pins, so the top's file is
# read first. The SDC places its port delays on the registers' mean arrival, so the parasitics
# come before it, and all of them are read again after it, because a load set after the
# parasitics is timed wrongly until they are read again.
proc read_parasitics {lanes} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
  }
}

read_parasitics $lanes
set flat_mode $mode
read_sdc $::env(FLAT_SDC)
read_parasitics $lanes

# ANNOTATION
# Drivers without parasitics are listed. One that has a load fails the run, and so does a net
# whose parasitics miss some of its loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $annotation -> unannotated_count unannotated_names partial_count partial_lines]} {
  error "annotation report: unparsed\n$annotation"
}
set unannotated {}
foreach name $unannotated_names {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "annotation report: no pin or port $name"
  }
  if {[llength [get_fanout -from $pin -flat -levels 1]] > 1} {
    lappend unannotated $name
  }
}

# A partly annotated driver is accepted only where the missing part is a top net with no wire: a
# net that joins one top port to one lane pin, because the port lies on that pin, and for which
# the top's parasitics hold no net at all. For an input the driver is the port; for an output the
# driver is in the lane and the port is its only unannotated load. The lane buffer behind the pin
# is left to the port check below. Any other partly annotated driver fails. The report lists each
# driver at the margin and its unannotated loads indented.
set partial_loads [dict create]
set driver ""
foreach line [split $partial_lines \n] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    dict set partial_loads $driver {}
  } elseif {[regexp {^  (\S+)$} $line -> load] && $driver ne ""} {
    dict lappend partial_loads $driver $load
  } elseif {[string trim $line] ne ""} {
    error "annotation report: unparsed line '$line'"
  }
}
if {[dict size $partial_loads] != $partial_count} {
  error "annotation report: $partial_count partly annotated drivers counted, [dict size $partial_loads] listed"
}

proc top_spef_nets {path names} {
  # The names among $names that have a net in the SPEF file at $path.
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set index_names [dict create]
  set found [dict create]
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $wanted $name]} {
        dict set index_names $index $name
      }
    } elseif {[regexp {^\*D_NET (\S+) } $line -> net]} {
      if {[regexp {^\*(\d+)$} $net -> index]} {
        if {[dict exists $index_names $index]} {
          dict set found [dict get $index_names $index] 1
        }
      } elseif {[dict exists $wanted [string map {\\ {}} $net]]} {
        dict set found [string map {\\ {}} $net] 1
      }
    }
  }
  close $file
  return [dict keys $found]
}

# The top port whose net is the unannotated part, or "" where the driver fits neither form.
proc port_on_lane_pin {driver loads} {
  set port [get_ports -quiet $driver]
  if {[llength $port] == 1} {
    set direction input
  } elseif {[llength $loads] == 1} {
    set port [get_ports -quiet [lindex $loads 0]]
    set direction output
  } else {
    return ""
  }
  if {[llength $port] != 1 || [get_property $port direction] ne $direction} {
    return ""
  }
  set net [get_nets -quiet [get_full_name $port]]
  set top_pins [get_pins -quiet -of_objects $net]
  if {[llength $net] != 1 || [llength $top_pins] != 1 || ![string match u_lane_*/* [get_full_name $top_pins]]} {
    return ""
  }
  set lane [lindex [split [get_full_name $top_pins] /] 0]
  set lane_pins [expr {$direction eq "input" ? $loads : [list $driver]}]
  if {[llength $lane_pins] != 1} {
    return ""
  }
  set lane_pin [get_pins -quiet [lindex $lane_pins 0]]
  if {[llength $lane_pin] != 1 || ![string match $lane/* [get_full_name $lane_pin]]} {
    return ""
  }
  return [get_full_name $net]
}

set partial_unexplained {}
set top_nets [dict create]
dict for {driver loads} $partial_loads {
  set net [port_on_lane_pin $driver $loads]
  if {$net eq ""} {
    lappend partial_unexplained $driver
  } else {
    dict set top_nets $net $driver
  }
}
set port_on_pin [dict size $top_nets]
foreach net [top_spef_nets $::env(FLAT_TOP_SPEF) [dict keys $top_nets]] {
  lappend partial_unexplained [dict get $top_nets $net]
  incr port_on_pin -1
}

# PORT BUFFERS
source scripts/port_buffers.tcl

# SLACK
proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set setup_wns [picoseconds [sta::worst_slack_cmd max]]
set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
set setup_violations [sta::endpoint_violation_count max]
set hold_wns [picoseconds [sta::worst_slack_cmd min]]
set hold_tns [picoseconds [sta::total_negative_slack_cmd min]]
set hold_violations [sta::endpoint_violation_count min]

# Pulse width is read from the report, one line a violating pin.
sta::redirect_string_begin
report_check_types -min_pulse_width -violators
set pulse_report [sta::redirect_string_end]
set pulse_violations [regexp -all -line {\(VIOLATED\)$} $pulse_report]

# check_setup also lists the register port's flops as having two clocks, though their clock pins
# carry ck_reg alone, so that part is left to the arrival script, which reads every clock pin.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_findings [string trim [sta::redirect_string_end]]

# SCAN INPUTS IN FUNC
# The constraints give the scan inputs a setup bound of two clock periods in func, because func
# holds scan_en at 0 and no scan flop then captures SI. This is the proof of that claim on the flat
# netlist: every endpoint in the fanout of scan_in* must be the SI pin of a flop whose SE is at a
# constant 0, and each of the 36 chains must have one. Shift times these paths in full.
set scan_findings {}
set scan_endpoints 0
if {$mode eq "func"} {
  set scan_ports [get_ports scan_in*]
  if {[llength $scan_ports] != 36} {
    lappend scan_findings "[llength $scan_ports] scan_in ports, not 36"
  }
  foreach port $scan_ports {
    set ends [get_fanout -from $port -endpoints_only -flat]
    if {![llength $ends]} {
      lappend scan_findings "[get_full_name $port] reaches no endpoint"
    }
    foreach end $ends {
      incr scan_endpoints
      set name [get_full_name $end]
      if {[get_property $end is_port]} {
        lappend scan_findings "[get_full_name $port] reaches port $name"
        continue
      }
      if {[get_property $end lib_pin_name] ne "SI"} {
        lappend scan_findings "[get_full_name $port] reaches $name, not an SI pin"
        continue
      }
      set enable {}
      foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
          set enable $pin
        }
      }
      if {![llength $enable] || [sta::pin_sim_logic_value $enable] ne "0"} {
        lappend scan_findings "[get_full_name $port] reaches $name, whose SE is not held at 0"
      }
    }
  }
}

# REPORTS
set report $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
set file [open $report a]
puts $file "\nPulse width violations: $pulse_violations\n$pulse_report"
puts $file "\ncheck_setup\n$setup_findings"
puts $file "\nDrivers without parasitics\n$annotation"
puts $file "\nTop ports without a port buffer: [llength $port_findings]"
foreach finding $port_findings {
  puts $file "  $finding"
}
if {$mode eq "func"} {
  puts $file "\nScan inputs in func: $scan_endpoints endpoints, [llength $scan_findings] findings"
  foreach finding $scan_findings {
    puts $file "  $finding"
  }
}
close $file

# RESULT
# The part is written whole at the end, so that a session that stops leaves none.
proc worst_paths {side} {
  set lines {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set launch [get_name [get_property $path startpoint_clock]]
    set capture [get_name [get_property $path endpoint_clock]]
    lappend lines [format "    %-10s %9.1f ps  %s (%s) -> %s" $capture [get_property $path slack] $start $launch $end]
  }
  return $lines
}

set failures {}
if {$setup_wns < 0} {
  lappend failures "setup slack $setup_wns ps, TNS $setup_tns ps, $setup_violations endpoints"
}
if {$hold_wns < 0} {
  lappend failures "hold slack $hold_wns ps, TNS $hold_tns ps, $hold_violations endpoints"
}
if {$pulse_violations} {
  lappend failures "$pulse_violations pulse width violations"
}
if {$setup_findings ne ""} {
  lappend failures "check_setup: [lindex [split $setup_findings \n] 0]"
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}
if {[llength $partial_unexplained]} {
  lappend failures "[llength $partial_unexplained] drivers with parasitics that miss some of their loads, first [lindex $partial_unexplained 0]"
}
if {[llength $port_findings]} {
  lappend failures "[llength $port_findings] top ports without a port buffer: [join [lrange $port_findings 0 2] {; }]"
}

if {[llength $scan_findings]} {
  lappend failures "scan inputs not held off in func: [llength $scan_findings] findings, first [lindex $scan_findings 0]"
}

set lines [list "$mode at $corner, grade $grade"]
lappend lines [format "  setup  WNS %9s ps  TNS %12s ps  %6d violating endpoints" $setup_wns $setup_tns $setup_violations]
lappend lines [format "  hold   WNS %9s ps  TNS %12s ps  %6d violating endpoints" $hold_wns $hold_tns $hold_violations]
lappend lines "  pulse width violations: $pulse_violations"
lappend lines "  top ports on a lane pin, with no top wire and so no top parasitics: $port_on_pin"
lappend lines "  top ports: $phy_port_count PHY ports, $top_buffered_count others behind a top buffer,\
  [llength $port_findings] without a port buffer"
if {$mode eq "func"} {
  lappend lines "  scan input endpoints: $scan_endpoints, of which not an SI pin with SE held at 0: [llength $scan_findings]"
}
lappend lines "  worst setup path per clock (capture clock, slack, start, launch clock, end):"
lappend lines {*}[worst_paths max]
lappend lines "  worst hold path per clock:"
lappend lines {*}[worst_paths min]
foreach failure $failures {
  lappend lines "FAIL $run: $failure"
}
lappend lines "$run: [expr {[llength $failures] ? "FAIL" : "PASS"}]"

set file [open $out_dir/result.tmp w]
puts $file [join $lines \n]
close $file
file rename -force $out_dir/result.tmp $out_dir/result.txt

# CLOCK ARRIVALS
# The functional runs also measure the clock arrivals, on the design as timed above.
if {$mode eq "func" && [info exists ::env(ARRIVAL_OUT)]} {
  source scripts/clock_arrivals.tcl
}
