# ECO ROUTING SESSION
# In the flow's constraints at the slow corner, on the routed top. Inside one incremental global
# route it repairs slew and capacitance with margin, puts in the hold buffers that the plan sessions
# counted (ECO_PLANS), legalizes only the added and resized cells, and takes out the wires of every
# net whose terminals changed or that reaches a changed cell. The global router then routes those
# nets and the new ones, and the detailed route stage routes them with the rest in place. Wires are
# estimated from placement here, so slew gets 30% of margin, since extraction read up to 18% over.
set input_db $::env(STAGE_INPUT)
set ::top_mode flow
source $::env(STAGE_OPEN)
source flow/scripts/eco_procs.tcl

remove_fillers
eco_snapshot $::env(ECO_SNAPSHOT)
set masters_before [eco_masters]
read_tree_constraints {estimate_parasitics -placement}
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental

# SLEW
repair_design -slew_margin 30 -cap_margin 20

# HOLD PLAN
# Each pin takes the largest count that a plan session gave it.
set counts [dict create]
set plan [open $::env(ECO_PLANS) r]
while {[gets $plan line] >= 0} {
  lassign [split $line \t] name buffers
  if {![dict exists $counts $name] || [dict get $counts $name] < $buffers} {
    dict set counts $name $buffers
  }
}
close $plan
set count 0
dict for {name buffers} $counts {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "ECO plan names $name, which is not a pin of the design"
  }
  for {set i 0} {$i < $buffers} {incr i} {
    incr count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  }
}
puts "ECO: $count hold buffers put in at [dict size $counts] pins"

eco_legalize $masters_before
global_connect

set changed [eco_changed_nets $::env(ECO_SNAPSHOT)]
set report [open $::env(STAGE_REPORTS)/eco_nets.txt w]
puts $report "nets routed again: [llength $changed]"
foreach name $changed {
  puts $report "  $name"
}
close $report
puts "ECO: [llength $changed] nets to route again"
set block [ord::get_db_block]
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/congestion_eco.rpt

# Every changed net must now have a route guide.
set unguided {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![llength [$net getGuides]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] changed nets have no route guide after the incremental global route, first [lindex $unguided 0]"
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $::env(STAGE_OUTPUT)
eco_report $::env(STAGE_REPORTS)/[file rootname [file tail $::env(STAGE_OUTPUT)]].txt $::env(STAGE_CLOCKS)
