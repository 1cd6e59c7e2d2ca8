set input_db $::env(STAGE_INPUT)
set ::top_mode $::env(TOP_MODE)
source $::env(STAGE_OPEN)
source flow/scripts/stage_report.tcl
source flow/scripts/top_checks.tcl

# GLOBAL ROUTE
# The first session routes. The later ones read the routes from the database.
if {$::env(TOP_ROUTE)} {
  set_global_routing_layer_adjustment $::env(STAGE_LAYERS) 0.25
  pin_access
  global_route -congestion_report_file $::env(STAGE_REPORTS)/congestion.rpt -verbose {*}$::env(STAGE_GROUTE_ARGS)
}
read_tree_constraints {estimate_parasitics -global_routing}
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED ESTIMATES
# The long nets (the maps' read data into the search engine, the configuration broadcast) are
# repaired here on global-route parasitics, with 30% of slew margin, since extraction read up to
# 18% over these estimates.
global_route -start_incremental
if {$corner eq "slow" && $::top_mode eq "flow"} {
  repair_design -slew_margin 30 -cap_margin 20
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
repair_timing -hold -hold_margin 10 -setup_margin 5
restore_port_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/congestion_$corner.rpt
estimate_parasitics -global_routing

# The buffers and the nets that the first round routed again change the estimates of their
# neighbours, so slew is repaired once more on the new routes.
if {$corner eq "slow"} {
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 20
  restore_port_buffers
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/congestion_${corner}_2.rpt
  estimate_parasitics -global_routing
}
check_placement -verbose
global_connect

write_db $::env(STAGE_OUTPUT)
set name [file rootname [file tail $::env(STAGE_OUTPUT)]]
stage_report $::env(STAGE_REPORTS)/$name.txt $::env(STAGE_CLOCKS)
if {$corner eq "slow"} {
  electrical_check $::env(STAGE_REPORTS)/${name}_electrical.txt
}
