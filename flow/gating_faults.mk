# COUNT-PATH FAULTS
# Each entry of GATING_FAULTS pairs a patch in tests/faults with a run of the count-path bench.
# The patch is planted in a copy of rtl/ under build/, and the run must end in BENCH FAIL there.
# A run that crashes, hangs or passes is a miss, and so is a patch that does not apply or a copy
# that does not build. The unpatched RTL must pass the same runs first. The C++ is compiled
# without optimization, because each copy is built for one run.
GATING_BUILD = build/gating_faults
GATING_THREADS = 2
GATING_RUNS = one_beat last_beat reset_in_burst start_twice
GATING_FAULTS = capture_window_short:one_beat compare_count_held:last_beat count_reset_kept:reset_in_burst \
                search_done_held:start_twice

GATING_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j $(GATING_THREADS) --build-jobs $(GATING_THREADS) \
  --top-module trn_gating_tb

# gating_build FOLDER: the bench around FOLDER/rtl, built in FOLDER/obj
define gating_build
$(GATING_VERILATOR) --Mdir $(1)/obj $(SIM_CELLS) tb/models/*.v $(1)/rtl/trn_pkg.sv $(1)/rtl/common/*.sv \
  $(1)/rtl/lane/*.sv $(1)/rtl/top/*.sv tests/trn_gating_tb.sv > $(1)/build.log 2>&1 || \
  { echo "$(1): the bench does not build (see $(1)/build.log)"; exit 1; }
endef

# gating_run FOLDER RUN: the run's verdict, PASS, FAIL or the reason that it has none
define gating_run
timeout 300 $(1)/obj/Vtrn_gating_tb +verilator+seed+1 +test=$(2) +period_ns=0.94118 > $(1)/$(2).log 2>&1; \
  status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$(2).log | tail -1 | cut -c7-10); \
  if [ $$status -ne 0 ]; then echo "exit $$status"; elif [ -z "$$verdict" ]; then echo "no verdict"; \
  else echo "$$verdict"; fi
endef

.PHONY: gating-faults

gating-faults: $(SIM_CELLS)
	@rm -rf $(GATING_BUILD) && mkdir -p $(GATING_BUILD)/clean
	cp -r rtl $(GATING_BUILD)/clean/rtl
	@$(call gating_build,$(GATING_BUILD)/clean)
	@missed=0; \
	for run in $(GATING_RUNS); do \
	  verdict=$$($(call gating_run,$(GATING_BUILD)/clean,$$run)); \
	  echo "clean RTL, $$run: $$verdict"; \
	  [ "$$verdict" = "PASS" ] || missed=1; \
	done; \
	[ $$missed -eq 0 ] || { echo "The count-path bench does not pass on the unpatched RTL"; exit 1; }
	@missed=0; \
	for entry in $(GATING_FAULTS); do \
	  fault=$${entry%%:*}; run=$${entry##*:}; copy=$(GATING_BUILD)/$$fault; \
	  mkdir -p $$copy && cp -r rtl $$copy/rtl; \
	  if ! patch -p1 -d $$copy -i $(CURDIR)/tests/faults/$$fault.patch > $$copy/patch.log 2>&1; then \
	    echo "$$fault: the patch does not apply (see $$copy/patch.log)"; missed=1; continue; fi; \
	  ( $(call gating_build,$$copy) ) || { missed=1; continue; }; \
	  verdict=$$($(call gating_run,$$copy,$$run)); \
	  if [ "$$verdict" = "FAIL" ]; then echo "$$fault, $$run: BENCH FAIL, caught"; \
	  else echo "$$fault, $$run: $$verdict, missed"; missed=1; fi; \
	done; \
	[ $$missed -eq 0 ] || { echo "A count-path fault was not caught by its run"; exit 1; }
	@echo "Every count-path fault failed its run"
