SIM_BUILD = build/checks
SIM_THREADS = 3

# The checks read the final databases. SIM_LANE_DB and SIM_TOP_DB can point at placed ones while
# the flow is not yet complete, and the lane database must be the one that the top was built on.
SIM_LANE_DB ?= $(LANE_BUILD)/final.odb
SIM_TOP_DB ?= $(TOP_BUILD)/final.odb
SIM_LANE_CHAINS = $(LANE_BUILD)/reports/scan_chains.txt
SIM_TOP_CHAINS = $(TOP_BUILD)/reports/scan_chains.txt

# The folder that holds rtl/, tb/ and tests/cases, such as a patched copy of the sources
SIM_SOURCE ?= .

# CELL MODELS
# Generated from the kit's Liberty into the build folder, with hand-written clock gates.
SIM_CELLS = $(SIM_BUILD)/cells/asap7_cells.v

$(SIM_CELLS): scripts/sim/cell_models.tcl
	@mkdir -p $(@D)
	CELL_MODELS=$@ yosys -q -l $(@D)/cell_models.log -c scripts/sim/cell_models.tcl

SIM_ENV = SIM_THREADS=$(SIM_THREADS) SIM_CELLS=$(SIM_CELLS) SIM_LANE_DB=$(SIM_LANE_DB) \
          SIM_TOP_DB=$(SIM_TOP_DB) SIM_LANE_CHAINS=$(SIM_LANE_CHAINS) SIM_TOP_CHAINS=$(SIM_TOP_CHAINS) \
          SIM_SOURCE=$(SIM_SOURCE)

# CHECKS
# Each writes $(SIM_BUILD)/CHECK/summary.txt, whose last line is PASS or FAIL, and fails make on FAIL.
.PHONY: sim-checks sim-scan-lane sim-scan-top sim-reset-x sim-divider-phase sim-checks-bad

sim-checks: sim-scan-lane sim-scan-top sim-reset-x sim-divider-phase

sim-scan-lane: $(SIM_CELLS)
	$(SIM_ENV) SIM_OUT=$(SIM_BUILD)/scan_shift/lane tclsh scripts/sim/scan_shift.tcl lane

sim-scan-top: $(SIM_CELLS)
	$(SIM_ENV) SIM_OUT=$(SIM_BUILD)/scan_shift/top tclsh scripts/sim/scan_shift.tcl top

sim-reset-x: $(SIM_CELLS)
	$(SIM_ENV) SIM_OUT=$(SIM_BUILD)/reset_x SIM_RESET_LEVELS='rtl netlist' tclsh scripts/sim/reset_x.tcl

sim-divider-phase: $(SIM_CELLS)
	$(SIM_ENV) SIM_OUT=$(SIM_BUILD)/divider_phase tclsh scripts/sim/divider_phase.tcl

# BAD INPUTS
# Each check must fail on its bad input and name the fault: a lane database with one chain a
# flop short and one chain cut, an RTL copy whose ctl_slot_valid flop has no reset, and an RTL
# copy whose alignment pulse shortens a ck_quarter period.
SIM_BAD = $(SIM_BUILD)/bad

sim-checks-bad: $(SIM_CELLS)
	@mkdir -p $(SIM_BAD)
	BAD_SOURCE_DB=$(SIM_LANE_DB) BAD_CHAINS=$(SIM_LANE_CHAINS) BAD_DB=$(SIM_BAD)/bad_chains.odb \
	  openroad -exit -no_init -threads 1 -log $(SIM_BAD)/make_bad_chains.log tests/sim_bad/make_bad_chains.tcl
	@if $(SIM_ENV) SIM_LANE_DB=$(SIM_BAD)/bad_chains.odb SIM_OUT=$(SIM_BAD)/scan_shift \
	    tclsh scripts/sim/scan_shift.tcl lane > $(SIM_BAD)/scan_shift.log 2>&1; then \
	  echo "The scan shift check passed a netlist with broken chains"; exit 1; fi
	@for finding in "^0 .* PASS$$" "^1 .* FAIL .*follows [0-9]+ flops$$" "^2 .* FAIL .*follows no chain length$$" "^3 .* PASS$$"; do \
	  grep -Eq "$$finding" $(SIM_BAD)/scan_shift/summary.txt || \
	    { echo "The scan shift check missed: $$finding"; exit 1; }; done
	@grep -E "FAIL" $(SIM_BAD)/scan_shift/summary.txt
	@if $(SIM_ENV) SIM_OUT=$(SIM_BAD)/reset_x SIM_RESET_LEVELS=rtl SIM_FAULT=tests/faults/slot_valid_no_reset.patch \
	    tclsh scripts/sim/reset_x.tcl > $(SIM_BAD)/reset_x.log 2>&1; then \
	  echo "The reset check passed an RTL copy with an unknown ctl_slot_valid"; exit 1; fi
	@grep -Eq "^    ctl_slot_valid control unknown" $(SIM_BAD)/reset_x/summary.txt || \
	  { echo "The reset check missed the unknown ctl_slot_valid"; exit 1; }
	@grep -E "unknown [1-9]" $(SIM_BAD)/reset_x/summary.txt | sort -u
	@if $(SIM_ENV) SIM_OUT=$(SIM_BAD)/divider_phase SIM_FAULT=tests/faults/divider_pulse_opens_gate.patch \
	    tclsh scripts/sim/divider_phase.tcl > $(SIM_BAD)/divider_phase.log 2>&1; then \
	  echo "The divider-phase check passed a divider that shortens ck_quarter"; exit 1; fi
	@test $$(grep -Ec "^u_(clock_reset|lane_[0-7]) +[0-9]+ +[0-9]+ +[0-9]+ +[0-9]+ +[1-9][0-9]* " \
	    $(SIM_BAD)/divider_phase/summary.txt) -eq 9 || \
	  { echo "The divider-phase check did not find short periods at all nine dividers"; exit 1; }
	@grep -E "^(divider|u_)" $(SIM_BAD)/divider_phase/summary.txt
	@echo "Every simulation check failed on its bad input as expected"
