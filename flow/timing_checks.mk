TIMING_CHECKS_DIR = build/checks
TIMING_CHECKS_TIMEOUT = 3600

# INPUTS
# Sign-off writes each level's final netlist and extracted parasitics. Before it has run, these
# can point at the folders that flat-inputs writes from the placed or clock-tree databases.
LANE_SIGNOFF ?= build/signoff/trn_lane
TOP_SIGNOFF ?= build/signoff/trn_top
FLAT_LANE_NETLIST ?= $(LANE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_LANE_SPEF_SS ?= $(LANE_SIGNOFF)/parasitics/SS.spef
FLAT_LANE_SPEF_FF ?= $(LANE_SIGNOFF)/parasitics/FF.spef
FLAT_TOP_SPEF_SS ?= $(TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(TOP_SIGNOFF)/parasitics/FF.spef
FLAT_SDC ?= flow/sdc/trn_flat.sdc

# SPEED GRADES
# Flat timing runs at each grade into a folder of its own (make flat-timing FLAT_GRADE=32g). Clock
# arrivals, insertion and skew do not depend on the grade, so they are measured once a corner, in
# the functional sessions of the grade that the flow closes at.
FLAT_GRADES = 32g 36g
FLAT_GRADE ?= 36g
ARRIVAL_GRADE = 36g

LAYOUT_LANE_DB ?= $(LANE_BUILD)/final.odb
LAYOUT_TOP_DB ?= $(TOP_BUILD)/final.odb

# Databases for flat-inputs, and its folder
INPUTS_LANE_DB ?= $(LANE_BUILD)/4_1_cts.odb
INPUTS_TOP_DB ?= $(TOP_BUILD)/4_1_cts.odb
INPUTS_DIR ?= $(TIMING_CHECKS_DIR)/flat_inputs

# SUMMARY
# $(1) check, $(2) title, $(3) parts, $(4) log of a part ($$part stands for its name)
# A part that is missing or does not end in its verdict fails the check, and the log's first
# error is quoted.
define check_summary
	@summary=$(TIMING_CHECKS_DIR)/$(1)/summary.txt; \
	mkdir -p $(TIMING_CHECKS_DIR)/$(1); \
	echo "$(2)" > $$summary; \
	for part in $(3); do \
	  result=$(TIMING_CHECKS_DIR)/$(1)/$$part/result.txt; \
	  if [ -s $$result ] && tail -n 1 $$result | grep -qE "^$$part: (PASS|FAIL)$$"; then \
	    cat $$result >> $$summary; \
	  else \
	    echo "FAIL $$part: no complete result, see $(4)" >> $$summary; \
	    grep -m 1 -E "^(Error|\[ERROR)" $(4) >> $$summary 2> /dev/null; \
	  fi; \
	done; \
	if grep -qE "^FAIL|: FAIL$$" $$summary; then echo FAIL >> $$summary; else echo PASS >> $$summary; fi; \
	cat $$summary; \
	test "$$(tail -n 1 $$summary)" = PASS
endef

# FLAT SESSIONS
# One sta session for each grade, mode and corner. The functional ones of the arrival grade also
# measure the clock arrivals. A session that fails leaves no result, which its check then reports.
# $(1) grade, $(2) mode, $(3) corner
define flat_session
.PHONY: flat-$(1)-$(2)-$(3)
flat-$(1)-$(2)-$(3):
	@rm -rf $(TIMING_CHECKS_DIR)/flat_timing_$(1)/$(2)_$(3) \
	  $(if $(filter func_$(ARRIVAL_GRADE),$(2)_$(1)),$(TIMING_CHECKS_DIR)/clock_arrivals/$(3) $(TIMING_CHECKS_DIR)/clock_insertion/$(3))
	@mkdir -p $(TIMING_CHECKS_DIR)/flat_timing_$(1)/$(2)_$(3)
	FLAT_GRADE=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(3)) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) FLAT_OUT=$(TIMING_CHECKS_DIR)/flat_timing_$(1) \
	  $(if $(filter func_$(ARRIVAL_GRADE),$(2)_$(1)),ARRIVAL_OUT=$(TIMING_CHECKS_DIR)/clock_arrivals INSERTION_OUT=$(TIMING_CHECKS_DIR)/clock_insertion) \
	  timeout $(TIMING_CHECKS_TIMEOUT) sta -no_init -exit -threads 1 scripts/flat_timing.tcl \
	  > $(TIMING_CHECKS_DIR)/flat_timing_$(1)/$(2)_$(3)/sta.log 2>&1 || \
	  echo "Error: sta ended with status $$$$?" | tee -a $(TIMING_CHECKS_DIR)/flat_timing_$(1)/$(2)_$(3)/sta.log
endef

$(foreach grade,$(FLAT_GRADES),$(foreach mode,func shift,$(foreach corner,SS FF,\
  $(eval $(call flat_session,$(grade),$(mode),$(corner))))))

# CHECKS
# Flat timing covers every mode at both corners at each grade, the arrival checks the functional
# mode.
FLAT_RUNS ?= func_SS func_FF shift_SS shift_FF
ARRIVAL_CORNERS ?= SS FF
FLAT_DESIGN = $(FLAT_TOP_NETLIST) and $(FLAT_LANE_NETLIST)
ARRIVAL_LOG = $(TIMING_CHECKS_DIR)/flat_timing_$(ARRIVAL_GRADE)/func_$$part/sta.log

.PHONY: flat-timing clock-arrivals clock-insertion layout-figures vt-mix lane-area timing-checks

# $(1) grade
define flat_timing
.PHONY: flat-timing-$(1)
flat-timing-$(1): $(addprefix flat-$(1)-,$(subst _,-,$(FLAT_RUNS)))
	$$(call check_summary,flat_timing_$(1),Flat timing at $(1) of $$(FLAT_DESIGN),$$(FLAT_RUNS),$$(TIMING_CHECKS_DIR)/flat_timing_$(1)/$$$$part/sta.log)
endef

$(foreach grade,$(FLAT_GRADES),$(eval $(call flat_timing,$(grade))))

flat-timing: flat-timing-$(FLAT_GRADE)

clock-arrivals: $(addprefix flat-$(ARRIVAL_GRADE)-func-,$(ARRIVAL_CORNERS))
	$(call check_summary,clock_arrivals,Clock arrivals at crossing flops in flat timing of $(FLAT_DESIGN),$(ARRIVAL_CORNERS),$(ARRIVAL_LOG))

clock-insertion: $(addprefix flat-$(ARRIVAL_GRADE)-func-,$(ARRIVAL_CORNERS))
	$(call check_summary,clock_insertion,Insertion delay and skew in flat timing of $(FLAT_DESIGN),$(ARRIVAL_CORNERS),$(ARRIVAL_LOG))

layout-figures:
	@rm -rf $(TIMING_CHECKS_DIR)/vt_mix/databases $(TIMING_CHECKS_DIR)/lane_area/databases
	@mkdir -p $(TIMING_CHECKS_DIR)/vt_mix
	LAYOUT_LANE_DB=$(LAYOUT_LANE_DB) LAYOUT_TOP_DB=$(LAYOUT_TOP_DB) \
	  LAYOUT_VT_OUT=$(TIMING_CHECKS_DIR)/vt_mix/databases LAYOUT_AREA_OUT=$(TIMING_CHECKS_DIR)/lane_area/databases \
	  timeout $(TIMING_CHECKS_TIMEOUT) openroad -exit -no_init -threads 1 scripts/layout_figures.tcl \
	  > $(TIMING_CHECKS_DIR)/vt_mix/layout.log 2>&1 || \
	  echo "Error: openroad ended with status $$?" | tee -a $(TIMING_CHECKS_DIR)/vt_mix/layout.log

vt-mix: layout-figures
	$(call check_summary,vt_mix,Vt mix of $(LAYOUT_LANE_DB) and $(LAYOUT_TOP_DB),databases,$(TIMING_CHECKS_DIR)/vt_mix/layout.log)

lane-area: layout-figures
	$(call check_summary,lane_area,Lane utilization and channels of $(LAYOUT_LANE_DB) and $(LAYOUT_TOP_DB),databases,$(TIMING_CHECKS_DIR)/vt_mix/layout.log)

# Every check runs, and the target fails if one of them fails. Both grades' sessions share make's
# jobs.
timing-checks:
	$(MAKE) --no-print-directory -k $(addprefix flat-timing-,$(FLAT_GRADES)) clock-arrivals clock-insertion vt-mix lane-area

# INPUTS BEFORE SIGN-OFF
# Netlists and placement parasitics from the databases, in sign-off's folder layout:
#   make flat-inputs
#   make timing-checks LANE_SIGNOFF=$(INPUTS_DIR)/trn_lane TOP_SIGNOFF=$(INPUTS_DIR)/trn_top \
#     LAYOUT_LANE_DB=$(INPUTS_LANE_DB) LAYOUT_TOP_DB=$(INPUTS_TOP_DB)
.PHONY: flat-inputs

flat-inputs:
	@mkdir -p $(INPUTS_DIR)
	INPUTS_DB=$(INPUTS_LANE_DB) INPUTS_OUT=$(INPUTS_DIR)/trn_lane \
	  openroad -exit -no_init -threads 1 -log $(INPUTS_DIR)/trn_lane.log scripts/flat_inputs.tcl
	INPUTS_DB=$(INPUTS_TOP_DB) INPUTS_OUT=$(INPUTS_DIR)/trn_top \
	  openroad -exit -no_init -threads 1 -log $(INPUTS_DIR)/trn_top.log scripts/flat_inputs.tcl

# BAD INPUTS
# Each check must fail on a bad input and name the fault. One functional session at SS, at the
# arrival grade, reads a lane with a delay chain on its ck_half tree, an SDC with a tightened ck_phy
# budget and scan_en freed (so the proof behind the scan inputs' func multicycle fails), and top
# parasitics without the net of sweep_start[0], which joins a top driver to lane 0's
# pin. A configuration bit would not serve, because its port net ends at the broadcast tree's root
# buffer inside the top, and dropping it leaves its driver with no parasitics rather than part of
# them. The layout checks read a lane swapped to SLVT and filled to 60%, and a top with a widened
# channel.
# The port check reads a top netlist whose buffers on reg_ack and ctl_slot_ready[3] are AND2 gates,
# with the second input open, in a session of its own at the grade that measures no clock arrivals.
# An open input starts paths on no clock, which the arrival script rejects.
BAD_DIR = $(TIMING_CHECKS_DIR)/timing_bad
PORTS_BAD_GRADE = $(firstword $(filter-out $(ARRIVAL_GRADE),$(FLAT_GRADES)))

# $(1) check folder, $(2) expected finding
define expect_failure
	@if [ "$$(tail -n 1 $(BAD_DIR)/$(1)/summary.txt)" != FAIL ]; then \
	  echo "The $(1) check passed a bad input"; exit 1; fi
	@grep -q "^FAIL .*$(2)" $(BAD_DIR)/$(1)/summary.txt || \
	  { echo "The $(1) check missed: $(2)"; exit 1; }
	@echo "The $(1) check rejected its bad input as expected"
endef

.PHONY: timing-checks-bad

timing-checks-bad:
	@rm -rf $(BAD_DIR)
	@mkdir -p $(BAD_DIR)
	INPUTS_DB=$(LAYOUT_LANE_DB) INPUTS_EDIT=tests/timing_bad/lane_clock_delay.tcl INPUTS_OUT=$(BAD_DIR)/trn_lane \
	  openroad -exit -no_init -threads 1 -log $(BAD_DIR)/trn_lane.log scripts/flat_inputs.tcl
	awk -v net='sweep_start[0]' -f tests/timing_bad/drop_net.awk $(FLAT_TOP_SPEF_SS) > $(BAD_DIR)/top_SS.spef
	-$(MAKE) --no-print-directory -k TIMING_CHECKS_DIR=$(BAD_DIR) FLAT_GRADE=$(ARRIVAL_GRADE) FLAT_RUNS=func_SS ARRIVAL_CORNERS=SS \
	  FLAT_SDC=tests/timing_bad/trn_flat_tight.sdc FLAT_LANE_NETLIST=$(BAD_DIR)/trn_lane/layout/final.v \
	  FLAT_LANE_SPEF_SS=$(BAD_DIR)/trn_lane/parasitics/SS.spef FLAT_TOP_SPEF_SS=$(BAD_DIR)/top_SS.spef \
	  flat-timing clock-arrivals clock-insertion
	BAD_DIR=$(BAD_DIR)/databases LAYOUT_LANE_DB=$(LAYOUT_LANE_DB) LAYOUT_TOP_DB=$(LAYOUT_TOP_DB) \
	  openroad -exit -no_init -threads 1 -log $(BAD_DIR)/databases.log tests/timing_bad/layout_bad.tcl
	-$(MAKE) --no-print-directory -k TIMING_CHECKS_DIR=$(BAD_DIR) LAYOUT_LANE_DB=$(BAD_DIR)/databases/trn_lane.odb \
	  LAYOUT_TOP_DB=$(BAD_DIR)/databases/trn_top.odb vt-mix lane-area
	$(call expect_failure,flat_timing_$(ARRIVAL_GRADE),func_SS: setup slack)
	$(call expect_failure,flat_timing_$(ARRIVAL_GRADE),func_SS: 1 drivers with parasitics that miss some of their loads)
	$(call expect_failure,flat_timing_$(ARRIVAL_GRADE),func_SS: scan inputs not held off in func)
	$(call expect_failure,clock_arrivals,lane ck_phy -> ck_half: )
	$(call expect_failure,clock_insertion,ck_half skew across the hierarchy)
	$(call expect_failure,vt_mix,trn_lane: SLVT)
	$(call expect_failure,lane_area,lane utilization)
	$(call expect_failure,lane_area,u_lane_3 to u_lane_4: channel)
	-$(MAKE) --no-print-directory -k TIMING_CHECKS_DIR=$(BAD_DIR)/sparse LAYOUT_LANE_DB=$(BAD_DIR)/databases/trn_lane_sparse.odb \
	  LAYOUT_TOP_DB=$(LAYOUT_TOP_DB) lane-area
	$(call expect_failure,sparse/lane_area,lane utilization .* below 54%)
	awk -v ports='reg_ack,ctl_slot_ready[3]' -v cell=AND2x2_ASAP7_75t_R -f tests/timing_bad/swap_port_buffer.awk \
	  $(FLAT_TOP_NETLIST) > $(BAD_DIR)/top_final.v
	-$(MAKE) --no-print-directory -k TIMING_CHECKS_DIR=$(BAD_DIR)/ports FLAT_GRADE=$(PORTS_BAD_GRADE) FLAT_RUNS=func_SS \
	  FLAT_TOP_NETLIST=$(BAD_DIR)/top_final.v flat-timing
	$(call expect_failure,ports/flat_timing_$(PORTS_BAD_GRADE),func_SS: 2 top ports without a port buffer: .*ctl_slot_ready\[3\] meets [^ ]* .AND2x2)
	$(call expect_failure,ports/flat_timing_$(PORTS_BAD_GRADE),func_SS: 2 top ports without a port buffer: .*reg_ack meets [^ ]* .AND2x2)
