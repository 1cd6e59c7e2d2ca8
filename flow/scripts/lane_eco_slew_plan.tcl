# SLEW ECO PLAN
# The estimates of the global route put the test_mode port buffer's 25 clock-gate SE pins just
# under the 320-ps limit at SS, and extraction of the routed lane 0.2 ps over it. On the extracted
# routes, the driver of every pin over 90% of its limit takes the SLVT master of its cell. The
# flavours share their layout, so no wire changes and the ECO needs no routing. This session
# finds the drivers and checks the result. Extraction rewrites the wires' encoding, which gave
# thousands of M2 to M4 rule misses in the written layout, so its database is never written and
# another session makes the swaps.
set input_db $::env(STAGE_INPUT)
source $::env(STAGE_OPEN)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(STAGE_REPORTS)/eco_slew_routed.spef
write_spef $spef
read_tree_constraints [list read_spef $spef]
report_check_types -max_slew -violators

# DRIVERS TO SWAP
# The pins over the limit are read from the slew report.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

set_max_transition 288 [current_design]
set drivers {}
foreach pin [slew_violators] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst ni $drivers} {
      lappend drivers $inst
    }
  }
}

set db [ord::get_db]
set plan [open $::env(ECO_SLEW_PLAN) w]
foreach inst $drivers {
  set name [[$inst getMaster] getName]
  set slvt [$db findMaster [regsub {_(L|R|SL)$} $name _SL]]
  if {$slvt eq "NULL"} {
    error "no SLVT master for [$inst getName] ($name)"
  }
  $inst swapMaster $slvt
  puts "ECO: [$inst getName] $name -> [$slvt getName]"
  puts $plan [list [$inst getName] [$slvt getName]]
}
close $plan
puts "ECO: [llength $drivers] drivers swapped to SLVT"

# The limit is the library's 320 ps again, and nothing may stay over it.
set_max_transition 320 [current_design]
report_check_types -max_slew -max_capacitance -violators
set over [llength [slew_violators]]
if {$over} {
  error "$over pins still over their slew limit after the SLVT swap"
}
