set input_db $::env(STAGE_INPUT)
source $::env(STAGE_OPEN)
source flow/scripts/stage_report.tcl

# FILL
# Filler only: decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# FINAL FILES
set final $::env(STAGE_FINAL)
write_db $::env(STAGE_OUTPUT)
write_def $final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $final.v

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final.spef
# The top reads its constraints with the tree once parasitics are in place.
if {[llength [info procs read_tree_constraints]]} {
  read_tree_constraints [list read_spef $final.spef]
} else {
  read_spef $final.spef
}
stage_report $::env(STAGE_REPORTS)/[file rootname [file tail $::env(STAGE_OUTPUT)]].txt $::env(STAGE_CLOCKS)
