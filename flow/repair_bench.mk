# REPAIR BENCH
# Each run of the repair bench checks one rule of the documents at the ports, and the target fails
# when any run does not end in BENCH PASS. A run that crashes, hangs or prints no verdict is a miss.
# The C++ is compiled without optimization, because the bench is built for a handful of runs.
REPAIR_BUILD = build/repair_bench
REPAIR_THREADS = 3
REPAIR_RUNS = reset_table threshold table_write map_read stagger slot_rate reg_reset_access reg_reset_pulse

REPAIR_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j $(REPAIR_THREADS) --build-jobs $(REPAIR_THREADS) \
  --top-module trn_repair_tb

.PHONY: repair-bench repair-faults

repair-bench: $(SIM_CELLS)
	@rm -rf $(REPAIR_BUILD) && mkdir -p $(REPAIR_BUILD)
	@$(REPAIR_VERILATOR) --Mdir $(REPAIR_BUILD)/obj $(SIM_CELLS) tb/models/*.v rtl/trn_pkg.sv rtl/common/*.sv \
	  rtl/lane/*.sv rtl/top/*.sv tests/trn_repair_tb.sv > $(REPAIR_BUILD)/build.log 2>&1 || \
	  { echo "The repair bench does not build (see $(REPAIR_BUILD)/build.log)"; exit 1; }
	@missed=0; \
	for run in $(REPAIR_RUNS); do \
	  timeout 300 $(REPAIR_BUILD)/obj/Vtrn_repair_tb +verilator+seed+1 +test=$$run +period_ns=0.94118 \
	    > $(REPAIR_BUILD)/$$run.log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(REPAIR_BUILD)/$$run.log | tail -1 | cut -c7-10); \
	  if [ $$status -ne 0 ]; then verdict="exit $$status"; elif [ -z "$$verdict" ]; then verdict="no verdict"; fi; \
	  echo "$$run: $$verdict"; \
	  [ "$$verdict" = "PASS" ] || { missed=1; grep -m1 -E '^ERROR' $(REPAIR_BUILD)/$$run.log; }; \
	done; \
	[ $$missed -eq 0 ] || { echo "A run of the repair bench did not pass (logs in $(REPAIR_BUILD))"; exit 1; }
	@echo "Every run of the repair bench passed"

# REPAIR FAULTS
# Each patch puts back one fault that the repair bench was written for, and its run must end in
# BENCH FAIL. The unpatched RTL must pass every run first.
REPAIR_FAULTS = repair_reset_lane_cfg:reset_table repair_reset_table_write:reset_table \
                repair_threshold_live:threshold repair_table_copy_split:table_write \
                repair_map_read_behind_search:map_read repair_stagger_per_index:stagger \
                repair_request_after_counts:slot_rate repair_operands_reset:reg_reset_access \
                repair_short_reg_pulse:reg_reset_pulse

repair-faults: $(SIM_CELLS)
	SIM_CELLS=$(SIM_CELLS) scripts/plant_faults.sh build/repair_faults trn_repair_tb tests/trn_repair_tb.sv \
	  $(REPAIR_THREADS) "$(REPAIR_RUNS)" $(REPAIR_FAULTS)
