# Every port of the top must meet a buffer or inverter and nothing else on its side of the pin:
#   - A PHY port (phy_rx_data, phy_code, phy_cmd) lies on its lane's pin, so its top net joins the
#     port to exactly one lane pin and no top cell. Behind that pin, the lane's net must hold one
#     buffer or inverter and nothing else: its input for an input port, its output for an output.
#   - Every other port needs a buffer or inverter of the top's own, held to the same rule on the
#     top net. This includes ck_phy and ck_reg, phy_sync, both resets, test_mode, scan_en and the
#     scan ports, because each of them switches in some mode.
#   - reg_addr[0] and reg_addr[1] may meet no cell at all, because the register port ignores the
#     byte address bits.
# The check reads the netlists alone, so it serves any pair that the flat session links.
set port_findings {}
set phy_port_count 0
set top_buffered_count 0
set unused_inputs {reg_addr[0] reg_addr[1]}

# The one pin on a net, if it is a buffer or inverter pin of the port's direction
proc port_buffer {net direction} {
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] != 1 || [get_property $pins is_hierarchical] || [get_property $pins direction] ne $direction} {
    return ""
  }
  set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pins]]
  if {[llength $cell] != 1 || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    return ""
  }
  return $pins
}

proc net_pins {net} {
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins]} {
    return "no pin"
  }
  set names [lmap pin [lrange $pins 0 2] {
    format "%s (%s)" [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]
  }]
  if {[llength $pins] > 3} {
    lappend names "[expr {[llength $pins] - 3}] more"
  }
  return [join $names ", "]
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set net [get_nets -quiet $name]
  if {$direction ni {input output} || [llength $net] != 1} {
    lappend port_findings "$name: $direction port with [llength $net] nets"
    continue
  }

  # PHY ports
  if {[regexp {^phy_(rx_data|code|cmd)\[} $name]} {
    incr phy_port_count
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] != 1 || ![regexp {^(u_lane_\d+)/(.+)$} [get_full_name $pins] -> lane lane_port]
        || ![get_property $pins is_hierarchical]} {
      lappend port_findings "$name meets [net_pins $net], not one lane pin"
      continue
    }
    set lane_net [get_nets -quiet $lane/$lane_port]
    if {[llength $lane_net] != 1 || [port_buffer $lane_net $direction] eq ""} {
      lappend port_findings "$name meets [get_full_name $pins], behind which [net_pins $lane_net]"
    }
    continue
  }

  # Other ports
  if {$name in $unused_inputs && ![llength [get_pins -quiet -of_objects $net]]} {
    continue
  }
  if {[port_buffer $net $direction] eq ""} {
    lappend port_findings "$name meets [net_pins $net]"
    continue
  }
  incr top_buffered_count
}
if {$phy_port_count != 4032} {
  lappend port_findings "$phy_port_count PHY ports, not 4032"
}
