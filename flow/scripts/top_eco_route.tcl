# ECO ROUTING SESSION
# In the flow's constraints at the slow corner, on the routed top. Inside one incremental global
# route it repairs slew and capacitance with margin, splits the clock leaves that the clock plan
# session named, puts in the hold buffers that the plan sessions counted (ECO_PLANS), swaps the
# cells of failing setup paths to SLVT, legalizes only the added and resized cells, and takes out the wires of every
# net whose terminals changed or that reaches a changed cell. The global router then routes those
# nets and the new ones, and the detailed route stage routes them with the rest in place. Wires are
# estimated from placement here, so slew gets 30% of margin, since extraction read up to 18% over.
set input_db $::env(STAGE_INPUT)
set ::top_mode flow
source $::env(STAGE_OPEN)
source flow/scripts/eco_procs.tcl
source flow/scripts/top_checks.tcl

remove_fillers
eco_snapshot $::env(ECO_SNAPSHOT)
set masters_before [eco_masters]
read_tree_constraints {estimate_parasitics -placement}
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental

# SLEW
repair_design -slew_margin 30 -cap_margin 20

# PLANS
# Each pin takes the largest count of hold buffers that a plan session gave it. A line that starts
# with 'clock' names a clock net and the pins that a copy of its driver takes.
set counts [dict create]
set clock_plans {}
set setup_swaps [dict create]
set plan [open $::env(ECO_PLANS) r]
while {[gets $plan line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "clock"} {
    lappend clock_plans [lrange $fields 1 2]
    continue
  }
  if {[lindex $fields 0] eq "setup"} {
    dict set setup_swaps [lindex $fields 1] [lindex $fields 2]
    continue
  }
  lassign $fields name buffers
  if {![dict exists $counts $name] || [dict get $counts $name] < $buffers} {
    dict set counts $name $buffers
  }
}
close $plan

# CLOCK SLEW
# A copy of the leaf's driver, on the same input, takes the planned pins and is put at their middle
# for the legalizer. The driver and its other pins stay as they are.
set block [ord::get_db_block]
foreach entry $clock_plans {
  lassign $entry net_name pin_names
  set sta_net [get_nets $net_name]
  set driver_pin [get_pins -of_objects $sta_net -filter "direction == output"]
  set driver_cell [get_cells -of_objects $driver_pin]
  set driver [sta::sta_to_db_inst $driver_cell]
  set copy_name [$driver getName]_eco
  set input_pin [get_pins -of_objects $driver_cell -filter "direction == input"]
  make_instance $copy_name [get_lib_cells */[[$driver getMaster] getName]]
  set copy_net [make_net ${net_name}_eco]
  connect_pin [get_nets -of_objects $input_pin] $copy_name/A
  connect_pin $copy_net $copy_name/Y
  set xs {}
  set ys {}
  foreach name $pin_names {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    disconnect_pin $sta_net $pin
    connect_pin $copy_net $pin
  }
  set copy [$block findInst $copy_name]
  $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $copy setPlacementStatus PLACED
  puts "ECO: clock net $net_name, [llength $pin_names] pins moved to $copy_name"
}
puts "ECO: [llength $clock_plans] clock nets split"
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

# SETUP
# The cells of setup paths that a plan session named take the SLVT master of the same footprint.
set db [ord::get_db]
dict for {name master_name} $setup_swaps {
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO plan swaps $name to $master_name, which the design or library does not have"
  }
  $inst swapMaster $master
}
puts "ECO: [dict size $setup_swaps] cells swapped to SLVT for setup"

restore_port_buffers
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
