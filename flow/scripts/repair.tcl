set input_db $::env(STAGE_INPUT)
source $::env(STAGE_OPEN)
source flow/scripts/stage_report.tcl

# TIMING REPAIR
# The slow session repairs setup and hold, the fast session hold alone. Hold gets 8 ps beyond the
# SDC's uncertainty, because a block's hold has read up to 6 ps worse in flat timing than alone.
# With 10 ps the lane of 765e9d6 routed with 1,437 hold buffers and its cells filled 56.04% of its
# core, over the 56% of the requirements; with 8 ps the same clock tree took 1,344 at global route.
read_tree_constraints {estimate_parasitics -placement}
report_worst_slack -max
report_worst_slack -min
if {$corner eq "slow"} {
  repair_design
  repair_timing -setup -setup_margin 10 -repair_tns 100
}
repair_timing -hold -hold_margin 8 -setup_margin 5
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(STAGE_OUTPUT)
stage_report $::env(STAGE_REPORTS)/[file rootname [file tail $::env(STAGE_OUTPUT)]].txt $::env(STAGE_CLOCKS)
