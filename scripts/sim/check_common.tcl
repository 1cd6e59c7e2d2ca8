# SUMMARY
# Each check writes its lines to summary.txt and ends it with PASS or FAIL. A driver that stops
# on an error (a missing database or report, an unparsed line, a crash or a time-out) ends its
# check with FAIL, so a check that cannot run never passes.
set summary_lines {}
set sim_dir [file dirname [file normalize [info script]]]
set project_root [pwd]

proc note {line} {
  global summary_lines
  lappend summary_lines $line
  puts $line
}

proc finish {out_dir passed} {
  global summary_lines
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  file mkdir $out_dir
  set channel [open $out_dir/summary.txt w]
  foreach line $summary_lines {
    puts $channel $line
  }
  puts $channel $verdict
  close $channel
  puts $verdict
  exit [expr {$passed ? 0 : 1}]
}

proc run_check {out_dir body} {
  if {[catch {uplevel 1 $body} result]} {
    note "cannot run: $result"
    finish $out_dir 0
  }
  finish $out_dir $result
}

# TOOLS
# A tool runs under a time limit with its output in a log. A non-zero exit stops the check. The
# log is named from the project root, also for a tool that runs in the source root.
proc run_tool {log seconds args} {
  set start [clock seconds]
  set status [catch {exec timeout $seconds {*}$args > [file join $::project_root $log] 2>@1} message]
  set elapsed [expr {[clock seconds] - $start}]
  if {$status} {
    if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
      error "[file tail [lindex $args 0]] ran past $seconds s (log $log)"
    }
    error "[file tail [lindex $args 0]] failed after $elapsed s (log $log)"
  }
  return $elapsed
}

proc require_file {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# SOURCES
# The RTL, the benches and the bench's cases come from SIM_SOURCE, the project root by default.
set source_root [expr {[info exists ::env(SIM_SOURCE)] ? $::env(SIM_SOURCE) : "."}]
if {$source_root ne "."} {
  note "RTL and benches from $source_root"
}

proc source_path {name} {
  if {$::source_root eq "."} {
    return $name
  }
  return [file join $::source_root $name]
}

proc bench_models {} {
  lsort [glob [source_path tb/models/*.v]]
}

# NETLISTS
# Physical-only cells are left out by the writer, and the netlist is rewritten on every run so
# that it always follows its database.
proc write_netlist {db netlist log} {
  require_file $db
  set ::env(NETLIST_DB) $db
  set ::env(NETLIST_OUT) $netlist
  run_tool $log 600 openroad -exit -no_init -threads 1 $::sim_dir/write_netlist.tcl
  require_file $netlist
}

# RTL COPIES
# A check reads a copy of the source root's rtl/ in its own folder, with the fault patch applied
# when it is given one. Icarus does not parse concurrent assertions, so strip_assertions takes
# them out of the copy; the testbench runs in Verilator keep them.
proc rtl_copy {out_dir fault {strip_assertions 0}} {
  set root $out_dir/source
  file delete -force $root
  file mkdir $root
  require_file [source_path rtl]
  file copy [source_path rtl] $root/rtl
  if {$fault ne ""} {
    require_file $fault
    run_tool $out_dir/patch.log 60 patch -p1 -d $root -i [file normalize $fault]
  }
  if {$strip_assertions} {
    set stripped 0
    foreach path [glob $root/rtl/*.sv $root/rtl/*/*.sv] {
      set text [read_text $path]
      set count [regsub -all -line {^[ \t]*\w+[ \t]*:[ \t]*assert[ \t]+property[ \t]*\((?:[^;]|\n)*?\);[ \t]*\n} $text {} text]
      if {[regexp {assert\s+property} $text]} {
        error "$path: an assertion is left that the copy could not strip"
      }
      if {$count} {
        set channel [open $path w]
        puts -nonewline $channel $text
        close $channel
        incr stripped $count
      }
    }
    note "concurrent assertions left out of the Icarus copy: $stripped"
  }
  return $root/rtl
}

proc rtl_files {rtl_dir} {
  set files [list $rtl_dir/trn_pkg.sv]
  foreach folder {common lane top} {
    lappend files {*}[lsort [glob $rtl_dir/$folder/*.sv]]
  }
  return $files
}
