# SLEW ECO
# The swaps of the plan session, on the routed database as the detailed route wrote it.
set input_db $::env(STAGE_INPUT)
source $::env(STAGE_OPEN)

set block [ord::get_db_block]
set db [ord::get_db]
set plan [open $::env(ECO_SLEW_PLAN) r]
set count 0
while {[gets $plan line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "the slew plan swaps $name to $master_name, which the design or library does not have"
  }
  $inst swapMaster $master
  incr count
}
close $plan
puts "ECO: $count drivers swapped to SLVT"
write_db $::env(STAGE_OUTPUT)
