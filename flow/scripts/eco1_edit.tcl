# ECO 1 EDIT SESSION
# Register-file revision 2 on the released top's routed database, at the slow corner. The patch is
# planned in the run record of ECO 1: seven cells in two groups, every other cell locked.
#   - LANE_CFG to TRAINED: the IDLE decode of a lane write (lane_write_n, low for is_lane and
#     access_write) is ORed with the TRAINED address match, which sends the access to DONE
#     instead of CFG. Both of its loads, the CFG and the DONE next-state logic, take the new net.
#   - ID: the read that loads ID into access_rdata (idle, valid, read, address 0) forces bit 0 low
#     and bit 1 high at the data input of those two registers' enable logic.
# Objects are found from the registers' names and the structure behind them, and the session
# stops when the structure is not the one planned.
set input_db $::env(STAGE_INPUT)
set ::top_mode flow
source $::env(STAGE_OPEN)
source flow/scripts/eco_procs.tcl

set block [ord::get_db_block]

# QUERIES
# Bus bits are stored with escaped brackets.
proc register {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "ECO 1: no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO 1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_driver {net {masters *}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match $masters $master]} {
        error "ECO 1: [$net getName] is driven by $master, planned $masters"
      }
      return $inst
    }
  }
  error "ECO 1: [$net getName] has no driver"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc address_n {bit} {
  return [pin_net [register "u_reg_port.access_addr\[$bit\]\$_SDFFE_PN0P_"] QN]
}

# EDITS
proc add_cell {name master inputs} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$cell findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach {pin input} $inputs {
    [$cell findITerm $pin] connect $input
    set driver [net_driver $input]
    lappend xs [lindex [$driver getLocation] 0]
    lappend ys [lindex [$driver getLocation] 1]
  }
  $cell setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $cell setPlacementStatus PLACED
  puts "ECO 1: $name $master, inputs [join [lmap {pin input} $inputs {string cat $pin = [$input getName]}] {, }]"
  return $net
}

proc move_load {iterm net} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts "ECO 1: $name from [[$iterm getNet] getName] to [$net getName]"
  $iterm disconnect
  $iterm connect $net
}

remove_fillers
eco_snapshot $::env(ECO_SNAPSHOT)
set masters_before [eco_masters]
read_tree_constraints {estimate_parasitics -placement}
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental

# LANE_CFG WRITE TO TRAINED
# cfg address = access_addr[7:2]; TRAINED is 0x10 to 0x17, so access_addr[7:5] = 010.
set cfg_next [net_driver [pin_net [register {u_reg_file.state[4]$_DFF_P_}] D] NOR2x1_ASAP7_75t_R]
set cfg_logic [net_driver [pin_net $cfg_next B] OA222x2_ASAP7_75t_R]
set lane_write_n [pin_net $cfg_logic B2]
net_driver $lane_write_n INVx*
if {[llength [net_loads $lane_write_n]] != 2} {
  error "ECO 1: [$lane_write_n getName] has [llength [net_loads $lane_write_n]] loads, planned 2"
}
set address_6 {}
foreach iterm [net_loads [address_n 6]] {
  if {[string match INVx* [[[$iterm getInst] getMaster] getName]]} {
    set address_6 [pin_net [$iterm getInst] Y]
  }
}
if {$address_6 eq ""} {
  error "ECO 1: no inverter of access_addr\[6\]"
}
set trained [add_cell eco1_trained AND3x1_ASAP7_75t_R [list A [address_n 7] B $address_6 C [address_n 5]]]
set loads [net_loads $lane_write_n]
set lane_write_kept_n [add_cell eco1_lane_write_n OR2x2_ASAP7_75t_R [list A $lane_write_n B $trained]]
foreach iterm $loads {
  move_load $iterm $lane_write_kept_n
}

# ID READ
# The AND5 behind the low-register read holds access_valid, the IDLE state, !access_write and
# access_addr[15:8] = 0. Its inputs are checked by name.
set write_n [pin_net [register {u_reg_port.access_write$_SDFFE_PN0P_}] QN]
set low_read {}
foreach iterm [net_loads $write_n] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "AND5x1_ASAP7_75t_R"} {
    continue
  }
  set inputs [lmap pin {A B C D E} {[pin_net $inst $pin] getName}]
  if {[[address_n 14] getName] in $inputs} {
    set low_read [pin_net $inst Y]
    set idle_valid [net_driver [pin_net $inst C] NOR2x1_ASAP7_75t_R]
    set idle_valid_inputs [lsort [lmap pin {A B} {[pin_net $idle_valid $pin] getName}]]
    set planned [lsort [list [[pin_net [register {u_reg_port.access_valid$_SDFFE_PN0P_}] QN] getName] \
                             [[pin_net [register {u_reg_file.state[0]$_DFF_P_}] QN] getName]]]
    if {$idle_valid_inputs ne $planned} {
      error "ECO 1: the low-register read's IDLE term reads $idle_valid_inputs, planned $planned"
    }
  }
}
if {$low_read eq ""} {
  error "ECO 1: no low-register read decode"
}
set address_low [add_cell eco1_id_address AND4x1_ASAP7_75t_R \
  [list A [address_n 2] B [address_n 3] C [address_n 4] D [address_n 5]]]
set id_read [add_cell eco1_id_read AND4x1_ASAP7_75t_R \
  [list A [address_n 6] B [address_n 7] C $low_read D $address_low]]
set id_read_n [add_cell eco1_id_read_n INVx1_ASAP7_75t_R [list A $id_read]]

# Bit 0 of ID goes from 1 to 0 and bit 1 from 0 to 1.
foreach {bit master other} {0 AND2x2_ASAP7_75t_R id_read_n 1 OR2x2_ASAP7_75t_R id_read} {
  set enable [net_driver [pin_net [register "u_reg_file.access_rdata\[$bit\]\$_SDFFE_PN0P_"] D] OA211x2_*]
  set data [$enable findITerm B]
  set data_net [add_cell eco1_rdata_$bit $master [list A [$data getNet] B [set $other]]]
  move_load $data $data_net
}

# PLACE AND ROUTE
eco_legalize $masters_before
global_connect

set changed [eco_changed_nets $::env(ECO_SNAPSHOT)]
set report [open $::env(STAGE_REPORTS)/eco1_nets.txt w]
puts $report "nets routed again: [llength $changed]"
foreach name $changed {
  puts $report "  $name"
}
close $report
puts "ECO 1: [llength $changed] nets to route again"
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/congestion_eco1.rpt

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
