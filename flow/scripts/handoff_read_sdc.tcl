set lib_corner [dict get {slow SS typical TT fast FF} $::env(HANDOFF_CORNER)]

# LIBRARIES
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $lib_corner]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_liberty $::env(HANDOFF_LANE_LIB)

# DESIGN
read_verilog $::env(HANDOFF_NETLIST)
link_design -no_black_boxes trn_top

# CONSTRAINTS
# The markers bound the lines that the check reads. Every warning or error between them is a
# finding, and a missing end marker fails the file. The clocks that the file made are listed after
# it, so that a file which defines none fails too. ck_phy's period follows, because in func it
# tells the grades apart.
puts "HANDOFF SDC BEGIN $::env(HANDOFF_SDC)"
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  puts "Error: $message"
}
puts "HANDOFF SDC END"
puts "HANDOFF SDC CLOCKS [lsort [lmap clock [all_clocks] {get_name $clock}]]"
set phy_clock [get_clocks -quiet ck_phy]
if {[llength $phy_clock]} {
  puts "HANDOFF SDC PERIOD [get_property $phy_clock period]"
}
