set build $::env(TOP_BUILD)
set input_db $build/3_1_place.odb
set corners {slow}
source flow/scripts/top_cts_open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set start_cells [llength [$block getInsts]]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The pin that a clock buffer or a clock gate takes its clock on.
proc clock_input {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return $names
}

# CLOCK PINS
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trn_lane" && [regexp {^u_lane_(\d)$} [$inst getName] -> lane]} {
    dict set lane_pins $lane [$inst findITerm ck_phy]
  }
}
if {[dict size $lane_pins] != 8} {
  error "expected eight lane clock pins, found [dict size $lane_pins]"
}
set lane_pins [lmap lane [lsort -integer [dict keys $lane_pins]] {dict get $lane_pins $lane}]

set phy_root [$block findInst u_clock_reset.u_divider.u_phy_root.u_buf]
set half_gate [$block findInst u_clock_reset.u_divider.u_half_gate.u_icg]
set quarter_gate [$block findInst u_clock_reset.u_divider.u_quarter_gate.u_icg]
set roots [list $phy_root $half_gate $quarter_gate]

# Every other load of ck_phy is the test clock mux, which passes ck_phy to the register port in
# shift. It stays on the ck_phy root's input.
set root_inputs [list [$phy_root findITerm A] [$half_gate findITerm CLK] [$quarter_gate findITerm CLK]]
set mux_inputs {}
foreach iterm [[$block findNet ck_phy] getITerms] {
  if {$iterm ni $lane_pins && $iterm ni $root_inputs} {
    lappend mux_inputs $iterm
  }
}
puts "Test clock mux inputs on ck_phy: [pin_names $mux_inputs]"

# TRUNK GEOMETRY
# The trunk runs 3 um above the lanes' top edge. Its centre is the channel between lanes 3
# and 4, which is also where ck_phy enters.
set lane_3 [[$block findInst u_lane_3] getBBox]
set lane_4 [[$block findInst u_lane_4] getBBox]
set center_x [expr {([microns [$lane_3 xMax]] + [microns [$lane_4 xMin]]) / 2}]
set trunk_y [expr {[microns [$lane_3 yMax]] + 3.0}]
set port_y 2.0

# PORT BUFFER AND CLIMB
set port_buffer [clock_buffer [$block findNet ck_phy] [net_loads [$block findNet ck_phy]] $trunk_cell \
  $center_x $port_y clock_trunk_port]
set climb [driven_net $port_buffer]
set trunk_nets [list $climb]
set trunk_buffers [list $port_buffer]

# BALANCED TRUNK
# Each group of lanes gets a buffer at the middle of its clock pins, which drives the buffers of
# its two halves, so every lane pin sees the same wire and the same cells.
proc trunk_group {net pins} {
  global trunk_cell trunk_y trunk_nets trunk_buffers
  set first [regsub {^u_lane_} [[[lindex $pins 0] getInst] getName] {}]
  set last [regsub {^u_lane_} [[[lindex $pins end] getInst] getName] {}]
  set x [expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins end]]) / 2}]
  set buffer [clock_buffer $net $pins $trunk_cell $x $trunk_y clock_trunk_lanes_${first}_$last]
  set group_net [driven_net $buffer]
  lappend trunk_nets $group_net
  lappend trunk_buffers $buffer
  if {[llength $pins] > 2} {
    set half [expr {[llength $pins] / 2}]
    trunk_group $group_net [lrange $pins 0 [expr {$half - 1}]]
    trunk_group $group_net [lrange $pins $half end]
  }
}
trunk_group $climb $lane_pins

# DIVIDER TAP
# The top's own roots hang on one tap of the climb at the trunk's centre and sit together at the
# middle of their registers, where their trees start.
set tap_buffer [clock_buffer $climb [concat $root_inputs $mux_inputs] $trunk_cell $center_x $trunk_y \
  clock_tap_divider]
lappend trunk_nets [driven_net $tap_buffer]
lappend trunk_buffers $tap_buffer

# CK_QUARTER CLOCK GATES
# Each SRAM's clock passes a gate of its own on ck_quarter, with the SRAM alone behind it. Any
# other gate on ck_quarter clocks a group of registers (the search engine's data path).
set quarter_net [driven_net $quarter_gate]
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set gate [net_driver [$iterm getNet]]
  if {$gate eq "NULL" || ![is_clock_gate $gate] || [[$gate findITerm CLK] getNet] ne $quarter_net ||
      [llength [net_loads [$iterm getNet]]] != 1} {
    error "[$inst getName]/clk is not alone behind a clock gate on ck_quarter"
  }
  lappend sram_clocks $iterm
  lappend sram_gates $gate
}
set register_gates {}
foreach iterm [net_loads $quarter_net] {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst] && $inst ni $sram_gates} {
    lappend register_gates $inst
  }
}
puts "Clock gates on ck_quarter: [llength $sram_gates] SRAM gates, register gates\
  [lmap gate $register_gates {$gate getName}]"

# The roots and the register gates sit at the middle of the ck_quarter registers, those behind
# the register gates included.
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach net [concat [list $quarter_net] [lmap gate $register_gates {driven_net $gate}]] {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
set root_x [expr {$sum_x / $sinks / $dbu}]
set root_y [expr {$sum_y / $sinks / $dbu}]
puts [format "Top roots at %.1f %.1f um, the middle of %d ck_quarter registers" $root_x $root_y $sinks]
set offset 0.0
foreach root [concat $roots $register_gates] {
  $root setLocation [expr {round(($root_x + $offset) * $dbu)}] [expr {round($root_y * $dbu)}]
  $root setPlacementStatus PLACED
  set offset [expr {$offset + 2.0}]
}

# TRUNK RULE
# Double width and double spacing on every clock layer, from the layers' own minimums.
set widths {}
set spacings {}
foreach layer_name {M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lappend widths $layer_name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}
foreach root [concat $roots $register_gates] {
  $root setPlacementStatus FIRM
}

# REGISTER CLOCK PORT
# ck_reg gets a buffer beside its pin, ahead of the test clock mux and the register tree.
set reg_net [$block findNet ck_reg]
set reg_pin [lindex [[$block findBTerm ck_reg] getBPins] 0]
set reg_box [$reg_pin getBBox]
set reg_buffer [clock_buffer $reg_net [net_loads $reg_net] $trunk_cell \
  [microns [expr {([$reg_box xMin] + [$reg_box xMax]) / 2}]] [expr {[microns [$reg_box yMin]] - 3.0}] \
  clock_reg_port]
lappend trunk_buffers $reg_buffer

# GATES OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers, and would take every gate as a leaf of ck_quarter. The gates leave ck_quarter for the
# tree and are hung on it afterwards: the register gates at its root, each SRAM gate on a branch of
# its own.
foreach gate [concat $sram_gates $register_gates] {
  [$gate findITerm CLK] disconnect
}

# TREES
# The trees start at the top's own roots, the register clock mux, and every clock gate behind
# them. The trunk above is left as it is.
proc clock_nets_from {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend nets {*}[clock_nets_from $gated]
      }
    }
  }
  return $nets
}

set tree_roots {}
foreach root $roots {
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tree_roots [$iterm getNet]
    }
  }
}
lappend tree_roots [$block findNet ck_reg_root]
lappend tree_roots {*}[lmap gate $register_gates {driven_net $gate}]
set clock_nets {}
foreach net $tree_roots {
  lappend clock_nets {*}[clock_nets_from $net]
}
puts "Clock tree nets: $clock_nets"

set before_tree [llength [$block getInsts]]
# The tree's buffers are placed where the tree wants them and legalized afterwards: with the
# builder's own avoidance of the lanes and maps, level-5 buffers stayed near the middle of the band
# and drove leaves 200 um away (135 ps of ck_quarter skew at SS). With the search engine's data
# path on a tree of its own, the free ck_quarter registers are 1,806, spread over the whole band,
# and the builder's own leaf clusters (10 sinks in 50 um) left them 74.5 ps of skew at SS, with
# the registers at the middle of the band on leaves that ended 130 ps after their buffers. With
# at most 16 sinks in 30 um the skew was 41.6 ps, and with 20 it was 75 ps again. Leaves left slow
# are split by the clock slew pass that follows.
clock_tree_synthesis -clk_nets $clock_nets -buf_list $trunk_cell -root_buf $trunk_cell \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -apply_ndr none \
  -no_obstruction_aware
set tree_cells [expr {[llength [$block getInsts]] - $before_tree}]
set free_roots [net_loads $quarter_net]
foreach gate $register_gates {
  [$gate findITerm CLK] connect $quarter_net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc domain_mean {clock} {
  global register_pins
  set arrivals [dict values [clock_arrivals $register_pins $clock slow]]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set register_pins [register_clock_pins]

# GATED REGISTERS
# The tree builder does not balance a gated tree against ck_quarter. The earlier of the free
# registers and each register gate's registers is padded at its root until their means lie within
# 10 ps at SS. The clock stage's balance session settles them at SS and FF after the slew repair.
set pad_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
               BUFx12f_ASAP7_75t_L}
set branch_start [branch_means slow]
set branch_buffers [balance_branches slow $pad_cells 10.0]

# ROOT DELAYS
# The top's registers must arrive with the lanes' registers: at the lane pin plus the lane's own
# insertion, which these lane views don't hold. Each root is delayed by a chain of small buffers
# at its input until its registers' mean reaches that point. The ck_quarter chain stands behind
# the gate, ahead of the register trees alone, so that the SRAM branches start that much earlier
# and every SRAM can be padded to its lead. Ahead of the gate, maps 0 and 7 came 28 ps late in
# release 2.0 and 65 ps late with the SRAM gates in their branches.
set lane_arrivals [dict values [clock_arrivals [lmap iterm $lane_pins {get_pins [pin_names $iterm]}] ck_phy slow]]
set lane_pin_mean [expr {[tcl::mathop::+ {*}$lane_arrivals] / [llength $lane_arrivals]}]
set target [expr {$lane_pin_mean + $::env(TOP_LANE_CLOCK_LATENCY)}]
puts [format "Lane clock pins at %.1f ps, target for the top's registers %.1f ps" $lane_pin_mean $target]

# The PHY budgets at the top count from the top's own ck_phy registers, whose delay chain scales
# more from SS to FF than the lanes' trees. Set 25 ps after the target, on the 4c443b5 layout they
# came out 39 ps later still once routed and extracted (the chain's last stages drive long wires):
# in flat timing at SS they stood 84 ps after the lanes' flops, which put the ck_phy skew across
# the hierarchy at 115.7 ps and the reset register 145.2 ps after the table SRAM's clock, over the
# 100 ps of the skew target. Set 40 ps before the target, on the 765e9d6 layout they came out 12 ps
# after their estimate here, at 402.5 ps at SS, and the reset register launched 111.3 ps before the
# latest top ck_quarter registers (498.1 ps), over the same 100 ps. The reset register has a
# window of about 398 ps (those registers less 100 ps) to 470 ps (the table SRAM's clock plus
# 100 ps) at SS, and the lanes' ck_phy flops stand at 405 to 435 ps. They are set 15 ps before the
# target here, which should put them at about 427 ps at SS once routed, inside both.
set phy_offset -15.0

# The lanes' map writes into the map controls are hold paths at FF. With the ck_quarter registers
# 12 ps after the target at SS (12 ps before the lanes' registers at FF), global route put 1,941
# hold buffers at FF, most of them on those writes, against 1,205 in release 2.0, whose ck_quarter
# registers stood 12 ps before the target. They are set 15 ps before it, which the reset paths
# from ck_phy into ck_quarter (setup +42.5 ps at SS at global route) can spare.
set quarter_offset -15.0

# Behind the ck_quarter gate the register trees and the SRAM branches get a root buffer each, and
# the chain stands ahead of the registers' root. A first delay buffer straight at the registers'
# heads also took load off the gate, so its step misled the chain, which overshot the target by
# 34 ps. The SRAM root is in place before the chain is sized, because its load on the gate, added
# later, put every register 12 ps after the target.
lassign [$quarter_gate getLocation] gate_x gate_y
set gate_x [expr {double($gate_x) / $dbu}]
set gate_y [expr {double($gate_y) / $dbu + 1.0}]
set register_root [clock_buffer $quarter_net [net_loads $quarter_net] $trunk_cell $gate_x $gate_y \
  clock_quarter_registers]
set sram_root [clock_buffer $quarter_net {} $trunk_cell $gate_x $gate_y clock_sram_root]

set delay_buffers {}
foreach {clock root loads} [list \
    ck_phy $phy_root [concat [list [$phy_root findITerm A]] $mux_inputs] \
    ck_half $half_gate [list [$half_gate findITerm CLK]] \
    ck_quarter $quarter_gate [list [$register_root findITerm A]]] {
  lassign [$root getLocation] root_x root_y
  set clock_target [expr {$target + [dict get [list ck_phy $phy_offset ck_half 0.0 ck_quarter $quarter_offset] $clock]}]
  set mean [domain_mean $clock]
  set step 0.0
  set count 0
  while {$clock_target - $mean > $step / 2} {
    if {$step > 0.0} {
      set batch [expr {max(1, round(($clock_target - $mean) / $step))}]
    } else {
      set batch 1
    }
    for {set index 0} {$index < $batch} {incr index} {
      set location [list [expr {double($root_x) / $dbu - 1.0 - 0.5 * $count}] \
        [expr {double($root_y) / $dbu + 1.0}]]
      lappend delay_buffers [clock_buffer [[lindex $loads 0] getNet] $loads $delay_cell {*}$location \
        clock_delay_${clock}_$count]
      incr count
    }
    estimate_parasitics -placement
    set previous $mean
    set mean [domain_mean $clock]
    set step [expr {($mean - $previous) / $batch}]
    if {$count > 30} {
      error "$clock still [format %.1f [expr {$clock_target - $mean}]] ps early after $count delay buffers"
    }
  }
  puts [format "%-10s %2d delay buffers, mean %.1f ps" $clock $count $mean]
}

# The chains are legalized before the SRAMs' target is taken from the register mean.
detailed_placement
estimate_parasitics -placement
foreach clock {ck_phy ck_half ck_quarter} {
  puts [format "%-10s mean %.1f ps after legalization" $clock [domain_mean $clock]]
}

# SRAM BRANCHES
# The SRAMs stand at the far ends of the band, where no tree net arrives early enough to feed them
# through the wire that they need. Each gets a branch of its own from the ck_quarter gate: its clock
# gate in the place of the first repeater, repeaters at most 80 um apart along the rest of the way,
# then small buffers ahead of the last stage until the SRAM arrives 40 ps ahead of the mean of the
# ck_quarter registers. The SRAM inputs need 50 ps of hold, which the early clock gives them
# without hold buffers, and their 3.76 ns paths can spare it.
proc pin_arrival {iterm clock} {
  sta::worst_slack_cmd max
  set latency [clock_latency [get_pins [pin_names [list $iterm]]] $clock slow]
  if {![llength $latency]} {
    error "$clock does not reach [pin_names [list $iterm]]"
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
}

# The RTL's ICGx2 is about 58 ps slower than the BUFx12f repeater at SS on the first stage's load
# (22 ps at FF), and maps 0, 1, 6 and 7 have no padding to give back. The gate becomes an ICGx8DC
# of the repeater's Vt, within 2 ps of the repeater at SS and FF, so the branch keeps its arrival
# and its lead at both corners.
set sram_gate_cell ICGx8DC_ASAP7_75t_L

# On the one root net of release 2.0, the nine gates' clock pins (5.7 fF each, 2.3 fF for a
# repeater) doubled the wire delay to the far gates, to 65 ps with a slew of 200 ps at SS. With the
# gate in the place of the first repeater, the wire from its branch root still gave its clock pin a
# slew of 129 ps at TT. Each gate therefore stands beside the common root as the root of its own
# branch, and drives the repeaters at most 80 um apart along the rest of the way.
set sram_target [expr {[domain_mean ck_quarter] - 40.0}]
set sram_buffers [list $sram_root]
set sram_last {}
set sram_stages {}
foreach iterm $sram_clocks gate $sram_gates {
  set name [regsub -all {\.} [[$iterm getInst] getName] _]
  lassign [$iterm getAvgXY] found sram_x sram_y
  set end_x [expr {double($sram_x) / $dbu - 3.0}]
  set end_y [expr {double($sram_y) / $dbu}]
  set stages [expr {max(1, int(ceil((abs($end_x - $gate_x) + abs($end_y - $gate_y)) / 80.0)))}]
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  [$gate findITerm CLK] connect [driven_net $sram_root]
  $gate setLocation [expr {round($gate_x * $dbu)}] \
    [expr {round(($gate_y + 0.27 * (1 + [llength $sram_stages])) * $dbu)}]
  $gate setPlacementStatus PLACED
  set last $gate
  set net [driven_net $gate]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$gate_x + ($end_x - $gate_x) * $stage / $stages}]
    set y [expr {$gate_y + ($end_y - $gate_y) * $stage / $stages}]
    set last [clock_buffer $net [list $iterm] $trunk_cell $x $y clock_${name}_$stage]
    lappend sram_buffers $last
    set net [driven_net $last]
  }
  lappend sram_last $last
  lappend sram_stages $stages
}

# The branches are legalized at every pass, because the table's padding beside the roots, legalized
# only at the end, came out 16 ps late.
detailed_placement
estimate_parasitics -placement

set sram_delays {}
set steps [lrepeat [llength $sram_clocks] 0.0]
for {set pass 0} {$pass < 6} {incr pass} {
  set arrivals [lmap iterm $sram_clocks {pin_arrival $iterm ck_quarter}]
  set batches {}
  foreach iterm $sram_clocks last $sram_last step $steps arrival $arrivals {
    set shortfall [expr {$sram_target - $arrival}]
    set batch 0
    if {$shortfall > $step / 2} {
      set batch [expr {$step > 0.0 ? max(1, round($shortfall / $step)) : 1}]
    }
    lassign [$last getLocation] x y
    for {set index 0} {$index < $batch} {incr index} {
      set input [clock_input $last]
      lappend sram_delays [clock_buffer [$input getNet] [list $input] $delay_cell \
        [expr {double($x) / $dbu - 1.0 - 0.5 * $index}] [expr {double($y) / $dbu + 0.27}] \
        clock_delay_[regsub -all {\.} [[$iterm getInst] getName] _]_${pass}_$index]
    }
    lappend batches $batch
  }
  if {[tcl::mathop::+ {*}$batches] == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set steps [lmap iterm $sram_clocks arrival $arrivals batch $batches step $steps {
    expr {$batch ? ([pin_arrival $iterm ck_quarter] - $arrival) / $batch : $step}
  }]
}
foreach iterm $sram_clocks {
  puts [format "%s/clk %+.1f ps from its target" [[$iterm getInst] getName] \
    [expr {[pin_arrival $iterm ck_quarter] - $sram_target}]]
}

# SCAN ORDER
# The chains keep their flops and ports, and flops on one leaf net now follow each other.
source flow/scripts/scan_reorder.tcl
reorder_scan_chains 32 4 $build/reports/scan_chains.txt

# LEGALIZATION
# The SRAM branches and the legalizer move the branches by a few ps, so their balance is checked
# once more.
detailed_placement
estimate_parasitics -placement
set touch_up [balance_branches slow $pad_cells 10.0]
if {[llength $touch_up]} {
  lappend branch_buffers {*}$touch_up
  detailed_placement
  estimate_parasitics -placement
}

# TREE RECORD
# The slow corner's figures are kept for the repair and the report, which read them with the fast
# corner's.
file mkdir $build/cts
record_clock_model slow $build/cts/model_slow.tcl
write_db $build/cts/4_0_tree.odb

set added [expr {[llength [$block getInsts]] - $start_cells}]
set record [open $build/reports/cts_clocks.txt w]
puts $record "Clock structure (slow corner, placement parasitics)"
puts $record [format "  trunk and port buffers %d (%s), clock tree cells %d, SRAM branch cells %d, root delay buffers %d (%s)" \
  [llength $trunk_buffers] $trunk_cell $tree_cells [expr {[llength $sram_buffers] + [llength $sram_delays]}] \
  [llength $delay_buffers] $delay_cell]
puts $record [format "  lane pin mean %.1f ps, top register target %.1f ps (TOP_LANE_CLOCK_LATENCY %s ps)" \
  $lane_pin_mean $target $::env(TOP_LANE_CLOCK_LATENCY)]
set quarter_mean [domain_mean ck_quarter]
foreach iterm $sram_clocks gate $sram_gates stages $sram_stages {
  puts $record [format "  %-18s clock %+6.1f ps from the ck_quarter register mean, gate %s, %d stages" \
    [[$iterm getInst] getName] [expr {[pin_arrival $iterm ck_quarter] - $quarter_mean}] \
    [[$gate getMaster] getName] $stages]
}
foreach {label means} [list "before padding" $branch_start "after padding" [branch_means slow]] {
  set line "  ck_quarter branch means $label:"
  dict for {branch entry} $means {
    append line [format " %s mean %.1f ps (%d registers, %.1f to %.1f)" $branch {*}$entry]
  }
  puts $record [format "%s, spread %.1f ps" $line [branch_spread $means]]
}
puts $record "  branch delay buffers: [lmap buffer $branch_buffers {[$buffer getMaster] getName}]"
puts $record "  cells added by the clock stage before repair: $added"
close $record
