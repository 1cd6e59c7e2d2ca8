source [file join [file dirname [info script]] check_common.tcl]

set level [lindex $argv 0]
set out_dir $::env(SIM_OUT)
set threads $::env(SIM_THREADS)
file delete -force $out_dir
file mkdir $out_dir

# CHAIN REPORTS
# Each chain is a header, "chain N: scan_in[B] -> scan_out[B], F flops", followed by its F flops
# one a line. Any other line stops the check.
proc read_chains {report} {
  require_file $report
  set chains [dict create]
  set bit -1
  set listed [dict create]
  foreach line [split [read_text $report] \n] {
    if {[regexp {^chain [0-9]+: scan_in\[([0-9]+)\] -> scan_out\[([0-9]+)\], ([0-9]+) flops$} $line -> bit out_bit flops]} {
      if {$bit != $out_bit} {
        error "$report: chain from scan_in\[$bit\] ends on scan_out\[$out_bit\]"
      }
      if {[dict exists $chains $bit]} {
        error "$report: scan bit $bit listed twice"
      }
      dict set chains $bit $flops
      dict set listed $bit 0
    } elseif {[regexp {^  \S+$} $line] && $bit >= 0} {
      dict incr listed $bit
    } elseif {$line ne ""} {
      error "$report: unparsed line '$line'"
    }
  }
  dict for {bit flops} $chains {
    if {[dict get $listed $bit] != $flops} {
      error "$report: chain on bit $bit has $flops flops in its header and [dict get $listed $bit] listed"
    }
  }
  return $chains
}

proc require_bits {chains bits report} {
  if {[lsort -integer [dict keys $chains]] ne $bits} {
    error "$report gives scan bits [lsort -integer [dict keys $chains]], expected $bits"
  }
}

run_check $out_dir {
  set lane_report $::env(SIM_LANE_CHAINS)
  set lane_chains [read_chains $lane_report]
  require_bits $lane_chains {0 1 2 3} $lane_report

  # EXPECTED LENGTHS
  # Top bits 4c to 4c + 3 run through lane c, and bits 32 to 35 are the top's own chains.
  set expected [dict create]
  set owner [dict create]
  if {$level eq "lane"} {
    dict for {bit flops} $lane_chains {
      dict set expected $bit $flops
      dict set owner $bit "lane chain $bit"
    }
  } elseif {$level eq "top"} {
    set top_report $::env(SIM_TOP_CHAINS)
    set top_chains [read_chains $top_report]
    require_bits $top_chains {32 33 34 35} $top_report
    for {set lane 0} {$lane < 8} {incr lane} {
      dict for {bit flops} $lane_chains {
        dict set expected [expr {4 * $lane + $bit}] $flops
        dict set owner [expr {4 * $lane + $bit}] "u_lane_$lane chain $bit"
      }
    }
    dict for {bit flops} $top_chains {
      dict set expected $bit $flops
      dict set owner $bit "top chain [expr {$bit - 32}]"
    }
  } else {
    error "unknown level '$level', expected lane or top"
  }
  set lengths [open $out_dir/lengths.txt w]
  foreach bit [lsort -integer [dict keys $expected]] {
    puts $lengths "$bit [dict get $expected $bit]"
  }
  close $lengths

  # NETLISTS
  set bench [source_path tb/scan_shift_tb.sv]
  require_file $bench
  set sources [list [file normalize $bench]]
  write_netlist $::env(SIM_LANE_DB) $out_dir/trn_lane.v $out_dir/netlist_lane.log
  lappend sources [file normalize $out_dir/trn_lane.v]
  note "lane netlist from $::env(SIM_LANE_DB)"
  if {$level eq "top"} {
    write_netlist $::env(SIM_TOP_DB) $out_dir/trn_top.v $out_dir/netlist_top.log
    lappend sources [file normalize $out_dir/trn_top.v] {*}[bench_models]
    note "top netlist from $::env(SIM_TOP_DB)"
  }
  require_file $::env(SIM_CELLS)
  lappend sources [file normalize $::env(SIM_CELLS)]

  # BUILD AND SHIFT
  # Verilator, two-state, with every flop started from a random value.
  set top_level [expr {$level eq "top" ? 1 : 0}]
  set build_seconds [run_tool $out_dir/build.log 3600 verilator --binary --timing -O1 \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    -j $threads --build-jobs $threads --Mdir $out_dir/obj --top-module scan_shift_tb \
    -GTOP_LEVEL=$top_level {*}$sources]
  set run_seconds [run_tool $out_dir/shift.log 1800 $out_dir/obj/Vscan_shift_tb \
    +lengths=$out_dir/lengths.txt +verilator+rand+reset+2 +verilator+seed+7]
  note "Verilator build $build_seconds s, shift $run_seconds s"

  # RESULTS
  set results [dict create]
  foreach line [split [read_text $out_dir/shift.log] \n] {
    if {[regexp {^CHAIN ([0-9]+) length ([0-9]+) compared ([0-9]+) (.*)$} $line -> bit flops compared rest]} {
      dict set results $bit [list $compared $rest]
    }
  }
  set passed 1
  note [format "%-4s %-22s %6s %9s  %s" bit chain flops compared result]
  foreach bit [lsort -integer [dict keys $expected]] {
    if {![dict exists $results $bit]} {
      note [format "%-4d %-22s %6d %9s  %s" $bit [dict get $owner $bit] [dict get $expected $bit] - "no result"]
      set passed 0
      continue
    }
    lassign [dict get $results $bit] compared rest
    if {$rest ne "PASS"} {
      set passed 0
    }
    note [format "%-4d %-22s %6d %9d  %s" $bit [dict get $owner $bit] [dict get $expected $bit] $compared $rest]
  }
  set verdict_lines [lsearch -all -inline -regexp [split [read_text $out_dir/shift.log] \n] {^SCAN SHIFT (PASS|FAIL)$}]
  if {$verdict_lines ne [list "SCAN SHIFT PASS"]} {
    set passed 0
  }
  set passed
}
