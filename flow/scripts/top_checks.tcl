# ELECTRICAL CHECK
# Slew and capacitance against Liberty's limits at the session's corner. The stage fails on any
# violation, after writing the list.
proc electrical_check {path} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  sta::redirect_file_begin $path
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set file [open $path a]
  puts $file "$::corner: $slew slew and $capacitance capacitance violations"
  close $file
  puts "Electrical check at $::corner: $slew slew and $capacitance capacitance violations"
  if {$slew || $capacitance} {
    error "$slew slew and $capacitance capacitance violations at $::corner, listed in $path"
  }
}
