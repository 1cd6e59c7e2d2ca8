set build $::env(LANE_BUILD)
set input_db $build/3_3_place.odb
source flow/scripts/lane_open.tcl
source flow/scripts/clock_procs.tcl
source flow/scripts/scan_reorder.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ROOTS
# The root buffer and both divider gates sit side by side at the core's center, so that their three
# trees start from one point and reach the corners of the lane in equal distance.
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set offset [expr {-2 * $dbu}]
set roots {u_divider.u_half_gate.u_icg GCLK u_divider.u_phy_root.u_buf Y u_divider.u_quarter_gate.u_icg GCLK}
foreach {name pin} $roots {
  set inst [$block findInst $name]
  $inst setLocation [expr {$center_x + $offset}] $center_y
  $inst setPlacementStatus PLACED
  incr offset [expr {2 * $dbu}]
}
detailed_placement

# CLOCK TREES
# Each root net and each net behind a gate that synthesis inserted gets a tree of its own. Built
# from the port instead, the stock tree put both divider gates behind 400 ps of ck_phy buffers.
set clock_nets {}
foreach {name pin} $roots {
  lappend clock_nets [[[$block findInst $name] findITerm $pin] getNet]
}
foreach inst [$block getInsts] {
  if {[string match ICGx1* [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
set clock_nets [lmap net $clock_nets {$net getName}]

# The platform's clock wire estimate is 51 ohm/um; the trunks are drawn on M5 at 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $clock_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED BRANCHES
# The builder balances each gated tree on its own. On the placed lane the flops behind the ck_phy
# gates came out 51 to 98 ps after the free ck_phy flops, and the ck_quarter branches 18 ps before
# to 20 ps after the free ck_quarter flops, which cost hold buffers on the copies between them. The
# receive inputs' hold counts from the mean of the ck_phy flops, so the receive capture branch is
# held no later than that mean.
set receive_registers [get_fanout -from [get_ports phy_rx_data*] -endpoints_only -only_cells -flat]
set capture [[lindex [clock_drivers [[sta::sta_to_db_inst [lindex $receive_registers 0]] findITerm CLK]] end] getName]
set branch_pads [dict create \
  ck_phy [balance_branches ck_phy u_divider.u_phy_root.u_buf $capture] \
  ck_quarter [balance_branches ck_quarter u_divider.u_quarter_gate.u_icg]]

# ROOT DELAYS
# The three trees differ in size, so the faster roots get buffers behind them until every clock's
# mean arrival at its flops lies within 10 ps of the slowest clock's. Each round is legalized before
# it is measured: the stacked delay buffers, spread by legalization afterwards, had put ck_half 8.6
# ps later than measured, and 7 ps after ck_phy. A gap smaller than the root's last step gets an
# SLVT buffer, which adds about 15 ps against 19 for LVT.
set root_names {ck_phy u_divider.u_phy_root.u_buf Y ck_half u_divider.u_half_gate.u_icg GCLK
                ck_quarter u_divider.u_quarter_gate.u_icg GCLK}
set delay_count 0
set steps {}
set inserted {}
for {set round 0} {$round < 12} {incr round} {
  set previous [expr {$round ? $means : {}}]
  set means {}
  foreach {clock root pin} $root_names {
    dict set means $clock [dict get [flop_arrivals $clock] mean]
  }
  foreach clock $inserted {
    dict set steps $clock [expr {[dict get $means $clock] - [dict get $previous $clock]}]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "Root round %d: %s" $round [join [dict values [dict map {clock value} $means {
    format "%s %.1f ps" $clock $value}]] ", "]]
  set inserted {}
  foreach {clock root pin} $root_names {
    set gap [expr {$target - [dict get $means $clock]}]
    if {$gap > 10} {
      set master BUFx2_ASAP7_75t_L
      if {[dict exists $steps $clock] && $gap < [dict get $steps $clock]} {
        set master BUFx2_ASAP7_75t_SL
      }
      insert_root_delay $root $pin $master [incr delay_count]
      lappend inserted $clock
    }
  }
  if {![llength $inserted]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
global_connect
estimate_parasitics -placement

# SCAN ORDER
reorder_scan_chains 0 [llength [get_ports scan_in*]] $build/reports/scan_chains.txt

# The port registers are judged at both corners in sessions of their own before the database
# becomes the stage's output.
file mkdir $build/cts
write_db $build/cts/4_0_tree.odb

# CLOCK REPORT
set report [open $build/reports/cts_clocks.txt w]
puts $report "Root delay buffers: $delay_count"
dict for {clock pads} $branch_pads {
  set buffers [concat {*}[dict values $pads]]
  set rvt [llength [lsearch -all [lmap buffer $buffers {[$buffer getMaster] getName}] *_R]]
  puts $report "$clock branch delay buffers: [llength $buffers] ($rvt RVT), [join [dict values [dict map {branch list} $pads {
    format "%s %d" $branch [llength $list]}]] ", "]"
}
foreach clock {ck_phy ck_half ck_quarter} {
  set arrivals [flop_arrivals $clock]
  puts $report [format "%-10s  flops %4d  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %5.1f ps" \
    $clock [dict get $arrivals count] [dict get $arrivals min] [dict get $arrivals mean] \
    [dict get $arrivals max] [expr {[dict get $arrivals max] - [dict get $arrivals min]}]]
}
close $report
puts [exec cat $build/reports/cts_clocks.txt]
report_clock_skew
report_wns
report_tns
