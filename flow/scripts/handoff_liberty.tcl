set corner $::env(HANDOFF_CORNER)
set lib_corner [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
# One corner a session, because with several corners loaded every view gets the slow
# clock-to-output.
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
read_sdc $::env(HANDOFF_VIEW_SDC)
read_spef $::env(HANDOFF_SPEF)

# The source latency is zeroed because the model would count it into every arc.
set_clock_latency -source 0 [all_clocks]

# VIEW
write_timing_model -library_name trn_top_$corner -cell_name trn_top $::env(HANDOFF_LIBERTY)
