source flow/scripts/clock_procs.tcl
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc input_net {inst} {
  return [[$inst findITerm A] getNet]
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# The clock that reaches a flop's clock pin: one of the divider's gates, or ck_phy.
proc flop_clock {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set top [lindex [clock_drivers $iterm] end]
    switch -glob [$top getName] {
      *u_half_gate* { return ck_half }
      *u_quarter_gate* { return ck_quarter }
    }
    if {![string match ICG* [[$top getMaster] getName]]} {
      return ck_phy
    }
    set iterm [$top findITerm CLK]
  }
}

# The ports that reach a net through buffers alone.
proc source_ports {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [lmap bterm [$net getBTerms] {$bterm getName}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return {}
    }
    set net [input_net $driver]
  }
}

# The register and port pins that a net reaches through logic, as "instance pin". Cells with a
# clock pin end the search.
proc sink_pins {net} {
  set sinks {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend sinks [list $inst [[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    foreach bterm [$current getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
  }
  return $sinks
}

# CLASSES
set classes {receive 0 divided 0 scan 0 other 0}
set masters {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![is_buffer $inst]} {
    continue
  }
  dict incr masters [[$inst getMaster] getName]
  set sinks [sink_pins [output_net $inst]]
  set class other
  if {[llength [lsearch -all -inline [source_ports [input_net $inst]] phy_rx_data*]]} {
    set class receive
  } elseif {[llength $sinks] && [llength [lsearch -all -index 1 -exact $sinks SI]] == [llength $sinks]} {
    set class scan
  } else {
    set divided 1
    foreach sink $sinks {
      lassign $sink sink_inst pin
      if {$sink_inst eq "port" || [$sink_inst findITerm CLK] eq "NULL" ||
          [flop_clock $sink_inst] ni {ck_half ck_quarter}} {
        set divided 0
      }
    }
    if {$divided && [llength $sinks]} {
      set class divided
    }
  }
  dict incr classes $class
}

set report [open $::env(HOLD_REPORT) w]
puts $report "Hold buffers in [file tail $::env(HOLD_DB)]: [tcl::mathop::+ {*}[dict values $classes]]"
puts $report "  receive inputs (from phy_rx_data)       [dict get $classes receive]"
puts $report "  into ck_half and ck_quarter flops       [dict get $classes divided]"
puts $report "  scan inputs only                        [dict get $classes scan]"
puts $report "  other                                   [dict get $classes other]"
puts $report "  cells: $masters"
close $report
puts [exec cat $::env(HOLD_REPORT)]
