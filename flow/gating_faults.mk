# COUNT-PATH FAULTS
# Each entry of GATING_FAULTS pairs a patch in tests/faults with a run of the count-path bench.
# The patch is planted in a copy of rtl/ under build/, and the run must end in BENCH FAIL there.
GATING_THREADS = 2
GATING_RUNS = one_beat last_beat reset_in_burst start_twice
GATING_FAULTS = capture_window_short:one_beat compare_count_held:last_beat count_reset_kept:reset_in_burst \
                search_done_held:start_twice

.PHONY: gating-faults

gating-faults: $(SIM_CELLS)
	SIM_CELLS=$(SIM_CELLS) scripts/plant_faults.sh build/gating_faults trn_gating_tb tests/trn_gating_tb.sv \
	  $(GATING_THREADS) "$(GATING_RUNS)" $(GATING_FAULTS)
