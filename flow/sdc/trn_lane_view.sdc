source flow/sdc/grades.tcl

# CLOCKS
# The timing views name ck_phy alone. ck_half and ck_quarter are traced as ck_phy through their
# gates, because a timing model keeps no arcs for a clock generated inside the block, and the top
# times those pins with phase multicycles. No driving cell is set, so that none is counted into
# the arcs.
create_clock -name ck_phy -period [dict get $speed phy_period] [get_ports ck_phy]

# TEST CONTROLS
# The views serve the functional mode: clock gates follow their enables and scan flops take data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
