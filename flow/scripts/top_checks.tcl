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

# PORT BUFFERS
# Every input port of the top's own logic meets one buffer or inverter and nothing else, as the
# placement stage left it. Repair can hang its own buffers on a port's net: on the 4c443b5 layout
# the hold repair at global route left scan_en driving two hold buffers and a fanout buffer, with
# no port buffer of its own. Such a net gets one buffer again, beside its pin, ahead of all its
# loads. The PHY ports, which lie on the lane pins, and the two byte-address bits, which meet no
# cell, are left out. Returns the ports that got a buffer.
proc restore_port_buffers {} {
  set block [ord::get_db_block]
  set restored {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
        || [regexp {^phy_(rx_data|code|cmd)\[} $name]} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    if {[llength $iterms] == 1} {
      set master [[[lindex $iterms 0] getInst] getMaster]
      set cell [get_lib_cells -quiet [$master getName]]
      if {[llength $cell] == 1 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
    }
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [get_nets $name] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_buffer_[regsub -all {[^A-Za-z0-9]} $name _]
    lappend restored $name
  }
  puts "Port buffers restored: [expr {[llength $restored] ? $restored : "none"}]"
  return $restored
}
