# SLEW ECO ON THE ROUTED LANE
# The estimates of the global route put the test_mode port buffer's 25 clock-gate SE pins just
# under the 320-ps limit at SS, and extraction of the routed lane 0.2 ps over it. Slew and
# capacitance are repaired here on the extracted routes, with margin, inside one incremental global
# route, and only the nets whose terminals or cells changed lose their wires for the detailed route
# that follows.
set input_db $::env(STAGE_INPUT)
source $::env(STAGE_OPEN)
source flow/scripts/eco_procs.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(STAGE_REPORTS)/eco_slew_routed.spef
write_spef $spef
read_tree_constraints [list read_spef $spef]
report_check_types -max_slew -max_capacitance -violators
eco_snapshot $::env(STAGE_REPORTS)/eco_slew_snapshot.txt
set masters_before [eco_masters]

# REPAIR
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
eco_legalize $masters_before
global_connect

set block [ord::get_db_block]
set changed [eco_changed_nets $::env(STAGE_REPORTS)/eco_slew_snapshot.txt]
puts "ECO: [llength $changed] nets to route again"
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/congestion_eco_slew.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
write_db $::env(STAGE_OUTPUT)
