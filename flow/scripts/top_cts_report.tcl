set build $::env(TOP_BUILD)
set input_db $build/4_1_cts.odb
set corner $::env(REPORT_CORNER)
set corners [list $corner]
source flow/scripts/top_cts_open.tcl

# TIMING AT ONE CORNER
# Each corner is judged in a session of its own, as sign-off does, with the port delays on the tree
# and the lane's insertion added at its pins.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/sdc/trn_top.sdc
set_propagated_clock [all_clocks]
source $build/cts/model_slow.tcl
source $build/cts/model_fast.tcl
set lane_arrivals [clock_arrivals [get_pins u_lane_*/ck_phy] ck_phy $corner]
apply_clock_model $corner

# PORT REGISTERS
# Registers that a port reaches, or that reach a port, through logic alone. The static test
# controls and the resets are left out, because they reach every register. The search walks the
# netlist, because expanding paths from inputs with a reference pin crashes OpenSTA.
proc port_registers {net direction depth found} {
  upvar $found registers
  if {$depth > 12 || $net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {($direction eq "forward") != [$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      dict set registers [string map {\\ {}} [$inst getName]] 1
      continue
    }
    foreach next [$inst getITerms] {
      if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
        port_registers [$next getNet] $direction [expr {$depth + 1}] registers
      }
    }
  }
}

set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} ||
      [regexp {^(ck_phy|ck_reg|rst_phy_n|rst_reg_n|test_mode|scan_en)$} $name]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  port_registers [$bterm getNet] $direction 0 port_registers
}

# CLOCK ARRIVALS
set record [open $build/reports/cts_clocks.txt a]
puts $record [format "Corner %s (placement parasitics, lane insertion %.1f ps added at the lane pins)" \
  $corner [lane_insertion $corner]]
puts $record [format "  %-10s %6s %8s %8s %8s %8s %6s %14s" clock registers min mean max skew \
  "port" "port spread"]
set register_pins [register_clock_pins]
foreach clock {ck_phy ck_half ck_quarter ck_reg} {
  set arrivals [clock_arrivals $register_pins $clock $corner]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set clock_means $clock $mean
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  set ports 0
  set spread 0.0
  dict for {pin arrival} $arrivals {
    if {[dict exists $port_registers [regsub {/[^/]*$} $pin {}]]} {
      incr ports
      if {abs($arrival - $mean) > abs($spread)} {
        set spread [expr {$arrival - $mean}]
      }
    }
  }
  puts $record [format "  %-10s %6d %8.1f %8.1f %8.1f %8.1f %6d %+14.1f" $clock [llength $values] \
    $min $mean $max [expr {$max - $min}] $ports $spread]
}
set means [branch_means $corner]
set line "  ck_quarter branch means:"
dict for {branch entry} $means {
  append line [format " %s mean %.1f ps (%d registers, %.1f to %.1f)" $branch {*}$entry]
}
puts $record [format "%s, spread %.1f ps" $line [branch_spread $means]]

# SRAM CLOCKS
# Each SRAM's clock against the ck_quarter register mean and against the registers that launch
# into its address, write enable, write data and chip enable. The lead is their mean less the
# SRAM's clock. Hold at the SRAM's inputs is counted below 22 ps, the margin of a gate in series.
set register_cells {}
foreach pin $register_pins {
  dict set register_cells [get_full_name [get_cells -of_objects $pin]] $pin
}
set srams {}
set gates {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    lappend srams $cell
  } elseif {[string match ICG* $master]} {
    lappend gates $cell
  }
}
puts $record [format "  %-16s %8s %9s %8s %9s %7s %10s %9s" SRAM clock "from mean" launches "launch" lead \
  "hold WNS" "under 22"]
foreach cell $srams {
  set name [get_full_name $cell]
  set clock_pin [get_pins $name/clk]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {$pin ne $clock_pin} {
      lappend inputs $pin
    }
  }
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set start_name [get_full_name [$start instance]]
    if {[dict exists $register_cells $start_name]} {
      dict set launch $start_name [dict get $register_cells $start_name]
    }
  }
  set launch_arrivals [dict values [clock_arrivals [dict values $launch] ck_quarter $corner]]
  if {![llength $launch_arrivals]} {
    error "no ck_quarter register launches into $name"
  }
  set launch_mean [expr {[tcl::mathop::+ {*}$launch_arrivals] / [llength $launch_arrivals]}]
  set arrival [dict get [clock_arrivals [list $clock_pin] ck_quarter $corner] [get_full_name $clock_pin]]
  # Each search frees the paths of the one before, so the slack is read at once.
  set hold [get_property [lindex [find_timing_paths -to $inputs -path_delay min] 0] slack]
  set short [llength [find_timing_paths -to $inputs -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 22]]
  puts $record [format "  %-16s %8.1f %+9.1f %8d %9.1f %+7.1f %10.1f %5d/%-3d" $name $arrival \
    [expr {$arrival - [dict get $clock_means ck_quarter]}] [llength $launch_arrivals] $launch_mean \
    [expr {$launch_mean - $arrival}] $hold $short [llength $inputs]]
}

# CLOCK GATE ENABLES
puts $record [format "  %-34s %-22s %-10s %8s %12s %12s" "clock gate" cell clock arrival "enable setup" "enable hold"]
foreach cell $gates {
  set name [get_full_name $cell]
  set enable [get_pins $name/ENA]
  set clock_pin [get_pins $name/CLK]
  set clock_name [get_name [lindex [get_property $clock_pin clocks] 0]]
  set clock [dict get [clock_arrivals [list $clock_pin] $clock_name $corner] [get_full_name $clock_pin]]
  set row {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to $enable -path_delay $delay] 0]
    lappend row [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  }
  puts $record [format "  %-34s %-22s %-10s %8.1f %12s %12s" $name [get_property $cell ref_name] $clock_name $clock \
    {*}$row]
}
set line "  lane ck_phy pins:"
foreach pin [lsort -dictionary [dict keys $lane_arrivals]] {
  append line [format " %s %.1f" [regsub {/ck_phy} $pin {}] [dict get $lane_arrivals $pin]]
}
puts $record $line

# SLACK
puts $record [format "  %-10s %12s %12s %12s %10s" group "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach group {ck_phy ck_half ck_quarter ck_reg} {
  set row {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -path_group $group -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [lindex [find_timing_paths -path_delay $delay -path_group $group] 0]
    lappend row [get_property $worst slack] $total
  }
  puts $record [format "  %-10s %12.1f %12.1f %12.1f %10.1f" $group {*}$row]
}
puts $record ""
close $record

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  > $build/reports/cts_checks_$corner.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  >> $build/reports/cts_checks_$corner.txt
