set build $::env(TOP_BUILD)
set input_db $build/cts/4_0_slew.odb
set corners {fast}
source flow/scripts/top_cts_open.tcl

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# CLOCK MODEL
set_propagated_clock [all_clocks]
estimate_parasitics -placement
record_clock_model fast $build/cts/model_fast.tcl
source $build/cts/model_slow.tcl
source $build/cts/model_fast.tcl

# CONSTRAINTS ON THE TREE
# The SDC is read again so that the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc flow/sdc/trn_top.sdc
set_propagated_clock [all_clocks]
apply_clock_model fast

# HOLD REPAIR
# The margin covers the routed wires. The placed cells are locked while the new buffers are
# legalized, because thousands of them otherwise push registers tens of microns off their trees.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
write_db $build/cts/4_0_hold.odb

set record [open $build/reports/cts_clocks.txt a]
puts $record "  hold buffers added at the fast corner: [expr {[llength [$block getInsts]] - $start_cells}]"
close $record
