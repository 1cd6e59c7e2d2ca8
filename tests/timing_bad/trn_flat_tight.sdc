source flow/sdc/trn_flat.sdc

# The ck_phy setup uncertainty is raised to 500 ps, more than any ck_phy path has to spare.
set_clock_uncertainty -setup 500 [get_clocks ck_phy]

# scan_en is freed, so the scan flops' SE pins are no longer held at 0 and the func proof behind
# the scan inputs' multicycle must fail.
unset_case_analysis [get_ports scan_en]
