set mode $::env(HANDOFF_MODE)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set corner $::env(HANDOFF_CORNER)
set lib_corner [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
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
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# RECORDING
# Every SDC command that a file in flow/sdc runs is recorded as it was evaluated, and every object
# query there is kept with its result, so that a list of objects can be written back as the query
# that made it.
set sdc_dir [file normalize flow/sdc]
set sdc_commands {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_inferred_clock_gating set_disable_timing set_drive set_driving_cell
  set_false_path set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition
  set_min_delay set_min_pulse_width set_multicycle_path set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_sense set_timing_derate set_units
  unset_case_analysis unset_clock_latency unset_input_delay unset_output_delay unset_path_exceptions
  unset_propagated_clock unset_timing_derate
}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
                    all_clocks all_registers}
set records {}
set queries [dict create]

# The frame of the project's SDC line that ran the traced command, or nothing when the command was
# run from elsewhere. The caller's frame lies just below the trace callback's own.
proc sdc_frame {callback} {
  for {set level [expr {[info frame] - 1}]} {$level > 1} {incr level -1} {
    if {[lindex [dict get [info frame $level] cmd] 0] eq $callback} {
      set frame [info frame [expr {$level - 1}]]
      if {[dict get $frame type] eq "source" && [dict exists $frame file]
          && [file dirname [file normalize [dict get $frame file]]] eq $::sdc_dir} {
        return $frame
      }
      return {}
    }
  }
  return {}
}

proc record_command {command_string operation} {
  set frame [sdc_frame record_command]
  if {[llength $frame]} {
    lappend ::records [list [dict get $frame file] [dict get $frame line] $command_string]
  }
}

proc record_query {command_string code result operation} {
  if {$code == 0 && [llength $result] && [llength [sdc_frame record_query]]} {
    dict set ::queries $result $command_string
  }
}

foreach command $sdc_commands {
  if {[llength [info commands $command]]} {
    trace add execution $command enter record_command
  }
}
foreach command $query_commands {
  trace add execution $command leave record_query
}

# CONSTRAINTS
# The clock trees are built, so the port budgets count from the registers' mean arrival. The
# parasitics are read again after the SDC, because a load set after them is timed wrongly until then.
set ::clock_tree_built 1
source $mode_sdc
foreach command $sdc_commands {
  if {[llength [info commands $command]]} {
    trace remove execution $command enter record_command
  }
}
foreach command $query_commands {
  trace remove execution $command leave record_query
}
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
sta::worst_slack_cmd max                  ;# arrivals are found before they are read

# OBJECTS
proc object_kind {word} {
  if {[llength $word] && [regexp {^_[0-9a-f]+_p_(Port|Pin|Instance|Net|Clock|LibertyCell)$} [lindex $word 0] -> kind]} {
    foreach object $word {
      if {![regexp "^_\[0-9a-f\]+_p_${kind}\$" $object]} {
        error "a list mixes [lindex $word 0] and $object"
      }
    }
    return $kind
  }
  return ""
}

proc object_name {kind object} {
  switch $kind {
    Clock - LibertyCell { return [get_name $object] }
    default { return [get_full_name $object] }
  }
}

# The Tcl text that finds the objects again: the project's own query where one gave exactly this
# list, else their names.
proc object_text {word} {
  set kind [object_kind $word]
  if {[dict exists $::queries $word]} {
    set query [dict get $::queries $word]
    if {![regexp {_[0-9a-f]+_p_[A-Za-z]+} $query]} {
      return "\[$query\]"
    }
  }
  set names [lmap object $word {object_name $kind $object}]
  set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
                       LibertyCell get_lib_cells} $kind]
  if {$kind eq "LibertyCell"} {
    set names [lmap name $names {string cat */ $name}]
  }
  return "\[$query [list $names]\]"
}

# CLOCK ARRIVALS
# The early or late arrival of the rising edge of a clock at a pin, in ps from the edge.
proc rise_arrival {pin clock side} {
  set edge_time [[sta::find_clock $clock] time rise]
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_clock] && $path_clock eq $clock} {
      lappend times [expr {([$path arrival] - $edge_time) * 1e12}]
    }
  }
  $paths finish
  if {![llength $times]} {
    error "no $side arrival of $clock at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$times]
}

# A delay on a generated clock already counts from the arrival at the clock's source pin, so that
# arrival is the base of its plain value. A clock on a port has none.
proc clock_base {clock side} {
  set clock_object [sta::find_clock $clock]
  if {![$clock_object is_generated]} {
    return [list "" 0.0]
  }
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    error "$clock has [llength $sources] source pins, and its base is not single"
  }
  set pin [lindex $sources 0]
  return [list [get_full_name $pin] [rise_arrival $pin $clock $side]]
}

# JSON
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_list {items} {
  return "\[[join $items ,]\]"
}

proc json_object {pairs} {
  set members {}
  foreach {key value} $pairs {
    lappend members "[json_string $key]:$value"
  }
  return "{[join $members ,]}"
}

# RECORDS
# Each command becomes its words as Tcl text. A port delay with a reference pin also keeps its parts
# and the early and late arrivals at the reference pin and at the clock's source.
proc delay_record {name words} {
  set options [dict create]
  set flags {}
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock -reference_pin}} {
      incr index
      dict set options $word [lindex $words $index]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  if {[llength $values] != 2} {
    error "$name: expected a delay and a port list, found [llength $values] values"
  }
  lassign $values delay objects
  set clock [dict get $options -clock]
  set pin [dict get $options -reference_pin]
  set sides {}
  if {"-max" in $flags || "-min" ni $flags} {
    lappend sides max
  }
  if {"-min" in $flags || "-max" ni $flags} {
    lappend sides min
  }
  set arrivals {}
  foreach side {min max} {
    lassign [clock_base $clock $side] base_pin base
    lappend arrivals $side [json_object [list reference [format %.3f [rise_arrival $pin $clock $side]] \
      base [format %.3f $base]]]
  }
  set ports [lmap object $objects {object_name [object_kind $objects] $object}]
  return [json_object [list kind [json_string $name] clock [json_string $clock] \
    reference_pin [json_string [get_full_name $pin]] base_pin [json_string $base_pin] \
    sides [json_list [lmap side $sides {json_string $side}]] \
    flags [json_list [lmap flag [lsearch -all -inline -not -regexp $flags {^-(max|min)$}] {json_string $flag}]] \
    delay [json_string $delay] objects [json_string [object_text $objects]] \
    ports [json_list [lmap port $ports {json_string $port}]] arrivals [json_object $arrivals]]]
}

set entries {}
foreach record $::records {
  lassign $record file line command_string
  set name [lindex $command_string 0]
  set words {}
  set ports {}
  foreach word [lrange $command_string 1 end] {
    set kind [object_kind $word]
    if {$kind ne ""} {
      lappend words [object_text $word]
      if {$kind eq "Port"} {
        lappend ports {*}[lmap object $word {get_full_name $object}]
      }
    } else {
      lappend words [list $word]
    }
  }
  # A clock latency would also move the start of the plain port delays, which the generator does
  # not count, so it stops here instead.
  if {$name eq "set_clock_latency"} {
    error "$file:$line: set_clock_latency is not carried into plain port delays"
  }
  set pairs [list file [json_string [file tail $file]] line $line command [json_string $name] \
    words [json_list [lmap word $words {json_string $word}]] \
    ports [json_list [lmap port $ports {json_string $port}]]]
  if {$name in {set_input_delay set_output_delay} && "-reference_pin" in [lrange $command_string 1 end]} {
    lappend pairs delay [delay_record $name [lrange $command_string 1 end]]
  }
  lappend entries [json_object $pairs]
}

# COMPLETENESS
# Each kind of command in the session's own view of the constraints must have come from a recorded
# line, so that none was set some other way and left out.
set written $::env(HANDOFF_RECORDS).sdc
write_sdc -no_timestamp $written
set file [open $written]
set recorded [lsort -unique [lmap record $::records {lindex [lindex $record 2] 0}]]
lappend recorded set_propagated_clock set_units
foreach line [split [read $file] \n] {
  if {[regexp {^([a-z_]+)\s} $line -> command] && $command in $sdc_commands && $command ni $recorded} {
    error "the session holds $command constraints that no recorded line set"
  }
}
close $file

# OUTPUT
set sdc_files [concat [file tail $mode_sdc] [lsort -unique [lmap record $::records {file tail [lindex $record 0]}]]]
set file [open $::env(HANDOFF_RECORDS) w]
puts $file [json_object [list mode [json_string $mode] grade [json_string $::grade] corner [json_string $corner] \
  database [json_string $::env(HANDOFF_DB)] parasitics [json_string $::env(HANDOFF_SPEF)] \
  lane_liberty [json_string $::env(HANDOFF_LANE_LIB)] sdc [json_list [lmap name $sdc_files {json_string $name}]] \
  records [json_list $entries]]]
close $file
