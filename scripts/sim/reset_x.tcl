source [file join [file dirname [info script]] check_common.tcl]

set out_dir $::env(SIM_OUT)
set levels $::env(SIM_RESET_LEVELS)
set fault [expr {[info exists ::env(SIM_FAULT)] ? $::env(SIM_FAULT) : ""}]
file delete -force $out_dir
file mkdir $out_dir

# One simulation of reset_x_tb. Returns 1 when every output is known and the ID read completes.
proc run_reset {vvp log release_phase} {
  set seconds [run_tool $log 1800 vvp -n $vvp +release_phase=$release_phase]
  set lines [split [read_text $log] \n]
  set outputs [lsearch -all -inline -regexp $lines {^OUTPUT }]
  set verdict [lsearch -all -inline -regexp $lines {^RESET X (PASS|FAIL)}]
  note "  release $release_phase ck_phy cycles after a ck_quarter edge, $seconds s: [join $verdict {; }]"
  foreach line [lsearch -all -inline -regexp $lines {^ID read}] {
    note "    $line"
  }
  if {[llength $outputs] != 8} {
    error "$log has [llength $outputs] output lines, expected 8"
  }
  foreach line $outputs {
    if {![string match *PASS $line]} {
      note "    [string range $line 7 end]"
    }
  }
  return [expr {$verdict eq [list "RESET X PASS"]}]
}

run_check $out_dir {
  set passed 1
  require_file $::env(SIM_CELLS)
  set models [list [file normalize $::env(SIM_CELLS)] {*}[bench_models]]
  set bench [source_path tb/reset_x_tb.sv]
  require_file $bench

  note "control outputs: ctl_slot_valid, phy_cmd, reg_ack, phase_half, phase_quarter"
  note "data outputs with a reset value: phy_code, reg_rdata"
  note "test outputs, reported and not judged in functional mode: scan_out"

  # RTL
  # Every release phase of rst_phy_n against ck_quarter.
  if {"rtl" in $levels} {
    set rtl_dir [rtl_copy $out_dir $fault 1]
    run_tool $out_dir/rtl_build.log 600 iverilog -g2012 -o $out_dir/rtl.vvp -s reset_x_tb \
      {*}[rtl_files $rtl_dir] $bench {*}$models
    note "RTL[expr {$fault eq "" ? "" : " with $fault"}]"
    for {set phase 0} {$phase < 4} {incr phase} {
      if {![run_reset $out_dir/rtl.vvp $out_dir/rtl_release_$phase.log $phase]} {
        set passed 0
      }
    }
  }

  # NETLIST
  # The top netlist with the lane netlist, where scan_out comes from the chains' last flops and
  # the synthesized logic can turn an unknown state into an unknown output that the RTL hides.
  if {"netlist" in $levels} {
    write_netlist $::env(SIM_LANE_DB) $out_dir/trn_lane.v $out_dir/netlist_lane.log
    write_netlist $::env(SIM_TOP_DB) $out_dir/trn_top.v $out_dir/netlist_top.log
    run_tool $out_dir/netlist_build.log 1800 iverilog -g2012 -o $out_dir/netlist.vvp -s reset_x_tb \
      $out_dir/trn_top.v $out_dir/trn_lane.v $bench {*}$models
    note "netlists from $::env(SIM_TOP_DB) and $::env(SIM_LANE_DB)"
    if {![run_reset $out_dir/netlist.vvp $out_dir/netlist_release_0.log 0]} {
      set passed 0
    }
  }
  set passed
}
