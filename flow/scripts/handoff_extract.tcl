set name $::env(HANDOFF_NAME)
read_db $::env(HANDOFF_DB)

# NETLIST
# Cells whose pins are all supplies (fillers and taps) are left out.
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set signal_pins 0
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)

# ABSTRACT
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# PARASITICS
# The kit's rules file holds one extraction model (index 0), and RCX skips the extraction when a
# corner asks for a second one, so every corner's file is written from this one extraction. The via
# resistances come from the platform's RC settings, which the flow stored in the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $::env(HANDOFF_SPEF_DIR)/${name}_$corner.spef
}
