# LIBRARIES
# From the clock tree on, each session loads one corner, LANE_CORNER. With both loaded, OpenSTA
# gives a divided clock the slow corner's latency up to its gate at the fast corner too, which
# showed 56 ps of hold misses that a session of one corner does not have.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set corner $::env(LANE_CORNER)
define_corners $corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib_corner [dict get {slow SS fast FF} $corner] {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $lib_corner]
    }
  }
}

# DESIGN
# The SDC is read here as before the tree, with ports on their clocks alone. A session that times
# reads it again with the tree built once its parasitics are in place (read_tree_constraints).
read_db $input_db
read_sdc flow/sdc/trn_lane.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(LANE_DONT_USE)
set_routing_layers -signal $::env(LANE_MIN_ROUTING_LAYER)-$::env(LANE_MAX_ROUTING_LAYER) \
  -clock $::env(LANE_MIN_CLOCK_LAYER)-$::env(LANE_MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

# CONSTRAINTS WITH THE TREE
# With the tree built, the SDC counts the port budgets from the register nearest each clock's mean
# arrival, and picks that register when it is read, so it is read after the parasitics, as
# sign-off reads it after extraction. The parasitics are set once more after the read, since a load
# that the SDC sets after them is timed wrongly until they are set again. PARASITICS is the command
# that sets them: an estimate or a read_spef.
proc read_tree_constraints {parasitics} {
  uplevel #0 $parasitics
  set ::clock_tree_built 1
  uplevel #0 {read_sdc flow/sdc/trn_lane.sdc}
  set_propagated_clock [all_clocks]
  uplevel #0 $parasitics
  foreach clock {ck_phy ck_half ck_quarter} {
    foreach {key pin} [array get ::clock_arrival::chosen $clock,*] {
      puts "reference of $clock: [lindex [split $key ,] 1]"
    }
  }
}
