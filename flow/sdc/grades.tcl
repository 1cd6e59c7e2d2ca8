# SPEED GRADES
# One layout is signed off at both grades. Every PHY and controller budget keeps its fraction of
# its clock's period, rounded to the tighter side, and ck_half and ck_quarter follow ck_phy. Times
# are in ps.
set grade_names {32g 36g}
set grade_rows {
  phy_period                   941.176   833.333
  phy_setup_uncertainty        28.24     25
  half_setup_uncertainty       56.48     50
  quarter_setup_uncertainty    112.95    100
  hold_uncertainty             10        10
  register_period              10000.0   10000.0
  register_setup_uncertainty   300       300
  shift_period                 10000.0   10000.0
  shift_setup_uncertainty      300       300
  receive_max                  380       337
  receive_min                  60        53
  command_max                  425       377
  code_max                     1500      1329
  controller_max               940       833
  register_max                 5500      5500
}

# The files that source this one run in the global scope, so the table is built inside a lambda
# to keep its loop variables out of theirs.
set grades [apply {{names rows} {
  set table [dict create]
  foreach row [split [string trim $rows] \n] {
    set values [lassign $row key]
    foreach name $names value $values {
      dict set table $name $key $value
    }
  }
  return $table
}} $grade_names $grade_rows]

# Run on its own (tclsh flow/sdc/grades.tcl [GRADE]), the file prints the synthesis clock period,
# ck_phy's period in whole ps, for make.
set grades_standalone [expr {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]}]
if {$grades_standalone && [llength $::argv]} {
  set grade [lindex $::argv 0]
}

# The flow closes at 36 Gbps, where every setup path is tighter, so a file that names no grade
# takes that one. The sign-off mode files and the flat runs name theirs.
if {![info exists grade]} {
  set grade 36g
}
if {![dict exists $grades $grade]} {
  error "speed grade '$grade' is not one of: $grade_names"
}
set speed [dict get $grades $grade]

if {$grades_standalone} {
  puts [expr {int([dict get $speed phy_period])}]
}
