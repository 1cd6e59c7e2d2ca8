source [file join [file dirname [info script]] check_common.tcl]

set out_dir $::env(SIM_OUT)
set threads $::env(SIM_THREADS)
set fault [expr {[info exists ::env(SIM_FAULT)] ? $::env(SIM_FAULT) : ""}]
file delete -force $out_dir
file mkdir $out_dir

run_check $out_dir {
  # RTL
  # With a fault, the RTL is a patched copy in the check's own folder.
  set rtl_dir [rtl_copy $out_dir $fault]
  set sources [rtl_files $rtl_dir]
  require_file $::env(SIM_CELLS)
  lappend sources [file normalize $::env(SIM_CELLS)] {*}[bench_models]
  lappend sources [source_path tb/trn_top_tb.sv] $::sim_dir/divider_monitor.sv

  # BUILD AND RUN
  # The testbench's own divider-phase run, with a monitor bound into each of the nine dividers.
  # The C++ is compiled without optimization, because the build takes minutes and the run seconds.
  set build_seconds [run_tool $out_dir/build.log 3600 verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j $threads --build-jobs $threads \
    --Mdir $out_dir/obj --top-module trn_top_tb {*}$sources]
  note "Verilator build $build_seconds s"
  note "testbench run +test=divider_phase on the RTL[expr {$fault eq "" ? "" : " with $fault"}]"
  set passed 1

  # A failed assertion stops the run. Its log is still read, so that the monitor's findings up to
  # that point are reported. The bench opens its cases as tests/cases/NAME in the folder that it
  # runs in, so it runs in the source root.
  set binary [file join $::project_root $out_dir/obj/Vtrn_top_tb]
  cd $::source_root
  set stopped [catch {run_tool $out_dir/run.log 600 $binary +verilator+seed+1 \
      +test=divider_phase +period_ns=0.94118} run_seconds]
  cd $::project_root
  if {$stopped} {
    note "run stopped: $run_seconds"
    note "  [lindex [split [string trim [read_text $out_dir/run.log]] \n] end-2]"
    set passed 0
  } else {
    note "run $run_seconds s"
  }

  # RESULTS
  set lines [split [read_text $out_dir/run.log] \n]
  set bench [lsearch -all -inline -regexp $lines {^BENCH (PASS|FAIL)}]
  if {$bench ne [list "BENCH PASS"]} {
    set passed 0
  }
  note "testbench: [expr {[llength $bench] ? [join $bench {; }] : {no verdict}}]"
  foreach line [lsearch -all -inline -regexp $lines {^DIVIDER .*: }] {
    note $line
  }

  set dividers [dict create]
  foreach line $lines {
    if {[regexp {^DIVIDER trn_top_tb\.dut\.(\S+)\.u_divider\.u_phase_monitor loads ([0-9]+) half_edges ([0-9]+) quarter_edges ([0-9]+) stretched ([0-9]+) short_periods ([0-9]+) phase_errors ([0-9]+)$} \
        $line -> level loads half quarter stretched short phase]} {
      dict set dividers $level [list $loads $half $quarter $stretched $short $phase]
    }
  }
  note [format "%-14s %6s %11s %14s %10s %6s %13s" divider loads "ck_half" "ck_quarter" stretched short "out of phase"]
  foreach level {u_clock_reset u_lane_0 u_lane_1 u_lane_2 u_lane_3 u_lane_4 u_lane_5 u_lane_6 u_lane_7} {
    if {![dict exists $dividers $level]} {
      note "$level: no monitor result"
      set passed 0
      continue
    }
    lassign [dict get $dividers $level] loads half quarter stretched short phase
    note [format "%-14s %6d %11d %14d %10d %6d %13d" $level $loads $half $quarter $stretched $short $phase]
    if {$short || $phase || $quarter == 0 || $loads < 4} {
      set passed 0
    }
  }
  if {[dict size $dividers] != 9} {
    note "[dict size $dividers] dividers reported, expected 9"
    set passed 0
  }
  set passed
}
