# LIBRARIES AND DESIGN
# After the clock stage each session loads one corner, TOP_CORNER. The SDC is read here as before
# the tree, with ports on their clocks alone; a session that times reads it again with the tree
# built once its parasitics are in place (read_tree_constraints).
set corners [list $::env(TOP_CORNER)]
set corner $::env(TOP_CORNER)
source flow/scripts/top_cts_open.tcl

# CONSTRAINTS WITH THE TREE
# With the tree built, the SDC counts the port budgets from the register nearest each clock's mean
# arrival, and picks that register when it is read. Sign-off reads the SDC after extraction. Read
# before any parasitics, the flow picked a ck_quarter register that sat 31 ps after the mean at FF
# once wires were counted, and 1,269 PHY code outputs missed hold against it by up to 20.5 ps; on
# the same database, read after the global-route estimates, the pick sat at the mean and those
# outputs had +16.4 ps. The parasitics are set once more after the read, since a load that the SDC
# sets after them is timed wrongly until they are read again. PARASITICS is the command that sets
# them: a global-route estimate or a read_spef.
proc read_tree_constraints {parasitics} {
  uplevel #0 $parasitics
  set ::clock_tree_built 1
  uplevel #0 {read_sdc flow/sdc/trn_top.sdc}
  set_propagated_clock [all_clocks]
  uplevel #0 $parasitics
  foreach clock {ck_phy ck_half ck_quarter ck_reg} {
    foreach {key pin} [array get ::clock_arrival::chosen $clock,*] {
      puts "reference of $clock: [lindex [split $key ,] 1]"
    }
  }
}
