set input_db $::env(STAGE_INPUT)
source $::env(STAGE_OPEN)
source flow/scripts/stage_report.tcl

# GLOBAL ROUTE
# The slow session routes. The fast session reads the routes from the database.
if {$corner eq "slow"} {
  set_global_routing_layer_adjustment $::env(STAGE_LAYERS) 0.25
  pin_access
  global_route -congestion_report_file $::env(STAGE_REPORTS)/congestion.rpt -verbose {*}$::env(STAGE_GROUTE_ARGS)
}
read_tree_constraints {estimate_parasitics -global_routing}
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED ESTIMATES
# Hold margin as in the repair after the clock tree.
global_route -start_incremental
if {$corner eq "slow"} {
  repair_design
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
repair_timing -hold -hold_margin 8 -setup_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/congestion_$corner.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

write_db $::env(STAGE_OUTPUT)
stage_report $::env(STAGE_REPORTS)/[file rootname [file tail $::env(STAGE_OUTPUT)]].txt $::env(STAGE_CLOCKS)
