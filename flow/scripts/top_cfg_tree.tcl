# CONFIGURATION BROADCAST
# cfg_addr and cfg_data leave one driver each for all eight lanes, about 460 um end to end. Each
# bit gets a planned tree from the middle of the band: a root buffer there, a buffer over the
# middle of each half, and one branch buffer a lane beside the lane's pin. Bits that synthesis
# tied to a constant share their net with other tie loads and are left alone.
proc plan_broadcast_tree {lanes} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set lane_top [ord::dbu_to_microns [[[dict get $lanes 0] getBBox] yMax]]
  set branch_y [expr {$lane_top + 2.5}]
  set middle_x [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
  set bits 0
  set count 0
  foreach pin [concat [get_pins u_lane_0/cfg_addr*] [get_pins u_lane_0/cfg_data*]] {
    set net [get_nets -of_objects $pin]
    set bit [get_property $pin lib_pin_name]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 8} {
      puts "Configuration broadcast: $bit left alone, [llength $loads] loads on net [get_full_name $net]"
      continue
    }
    set name [regsub -all {[\[\]]} $bit _]

    # Branches, one a lane, beside the lane's pin
    set branch_inputs {}
    foreach channel [lsort -integer [dict keys $lanes]] {
      set lane_pin [get_pins u_lane_$channel/$bit]
      set term [[dict get $lanes $channel] findITerm $bit]
      set box [$term getBBox]
      set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $lane_pin \
        -location [list $pin_x $branch_y] -buffer_name cfg_branch_${channel}_$name -net_name cfg_branch_net_${channel}_$name]
      lappend branch_inputs [get_pins [get_full_name $buffer]/A]
      incr count
    }

    # Halves, each over the middle of its four branches
    set half_inputs {}
    foreach side {left right} group [list [lrange $branch_inputs 0 3] [lrange $branch_inputs 4 7]] {
      set xs [lmap input $group {ord::dbu_to_microns [lindex [[$block findInst [get_full_name [get_cells -of_objects $input]]] getLocation] 0]}]
      set half_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $group \
        -location [list $half_x $branch_y] -buffer_name cfg_half_${side}_$name -net_name cfg_half_net_${side}_$name]
      lappend half_inputs [get_pins [get_full_name $buffer]/A]
      incr count
    }

    # Root in the middle of the band
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $half_inputs -location [list $middle_x $branch_y] \
      -buffer_name cfg_root_$name -net_name cfg_root_net_$name
    incr count
    incr bits
  }
  puts "Configuration broadcast: $bits bits, $count planned buffers"
  return $count
}
