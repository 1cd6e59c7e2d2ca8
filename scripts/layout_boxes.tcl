read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
  set scale $::dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
    [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}

puts $out [box_line die [$block getDieArea]]

# INSTANCES BY KIND
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[string match trn_* [$master getName]] ? "block" : "macro"}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    set kind cell
    if {[info exists ::env(PICTURE_MARK)] && [string match $::env(PICTURE_MARK) [$inst getName]]} {
      set kind mark
    }
  } else {
    continue
  }
  puts $out [box_line $kind [$inst getBBox]]
}

# SIGNAL PINS
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}
close $out
