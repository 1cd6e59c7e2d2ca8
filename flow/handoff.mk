HANDOFF_DIR ?= build/handoff
HANDOFF_JOBS = 4
HANDOFF_TIMEOUT = 1800

# INPUTS
# The final databases, and the committed files that the views are made from. The target refuses
# uncommitted changes to these files unless HANDOFF_UNCOMMITTED=1, and the folder's README then
# lists them.
HANDOFF_LANE_DB ?= $(LANE_BUILD)/final.odb
HANDOFF_TOP_DB ?= $(TOP_BUILD)/final.odb
HANDOFF_TOP_GDS ?= $(TOP_BUILD)/final.gds
HANDOFF_SOURCES = flow/handoff.mk flow/handoff $(wildcard flow/scripts/handoff_*.tcl scripts/handoff_*.py) \
                  flow/scripts/lane_views.tcl flow/scripts/clock_procs.tcl flow/sdc/trn_lane_view.sdc \
                  flow/sdc/grades.tcl flow/sdc/trn_top.sdc flow/sdc/trn_top_func.sdc flow/sdc/trn_top_shift.sdc \
                  flow/sdc/trn_top_36g_func.sdc flow/sdc/trn_top_36g_shift.sdc signoff/trn_top.common.toml \
                  signoff/trn_top.toml signoff/trn_top.limits.toml signoff/trn_top_36g.toml signoff/trn_top_36g.limits.toml

# REVISION
# The README states the ID that the RTL package gives, which must match the revision named here.
HANDOFF_REVISION ?= 2
HANDOFF_PACKAGE ?= rtl/trn_pkg.sv

HANDOFF_TOP = $(HANDOFF_DIR)/trn_top
HANDOFF_LANE = $(HANDOFF_DIR)/trn_lane
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_GRADES = 32g 36g

# The 32 Gbps constraints keep the names of release 1.x, and those of the other grades carry the
# grade: trn_top_func_slow.sdc, trn_top_36g_func_slow.sdc.
handoff_name = trn_top$(if $(filter-out 32g,$(1)),_$(1))

# Every session runs on one thread, and make runs HANDOFF_JOBS of them at a time. Each keeps its
# log and its time in the work folder, and a failed one shows the end of its log.
# $(1) session, $(2) script
HANDOFF_OPENROAD = /usr/bin/time -f '%e s, %M kB' -o $(HANDOFF_WORK)/$(1).time \
                   timeout $(HANDOFF_TIMEOUT) openroad -exit -no_init -threads 1 $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || \
                   { tail -n 20 $(HANDOFF_WORK)/$(1).log; exit 1; }

# EXTRACTION
# Netlist and parasitics of each level, and the top's abstract. The lane's parasitics serve its
# timing views and stay in the work folder.
$(HANDOFF_WORK)/trn_lane.extracted:
	HANDOFF_NAME=trn_lane HANDOFF_DB=$(HANDOFF_LANE_DB) HANDOFF_NETLIST=$(HANDOFF_LANE)/trn_lane.v \
	  HANDOFF_SPEF_DIR=$(HANDOFF_WORK) \
	  $(call HANDOFF_OPENROAD,trn_lane_extract,flow/scripts/handoff_extract.tcl)
	touch $@

$(HANDOFF_WORK)/trn_top.extracted:
	HANDOFF_NAME=trn_top HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_NETLIST=$(HANDOFF_TOP)/trn_top.v \
	  HANDOFF_LEF=$(HANDOFF_TOP)/trn_top.lef HANDOFF_SPEF_DIR=$(HANDOFF_TOP) \
	  $(call HANDOFF_OPENROAD,trn_top_extract,flow/scripts/handoff_extract.tcl)
	touch $@

# VIEWS BY CORNER
# The lane's views come from the flow's own script, one corner a session, which writes the LEF in
# the slow session. The top's timing model reads the constraints that the generator derives from
# the func records of its corner. A timing model holds no clock period, so the first grade's
# records serve every grade.
define handoff_corner
$(HANDOFF_LANE)/trn_lane_$(1).lib: $(HANDOFF_WORK)/trn_lane.extracted
	LANE_DB=$(HANDOFF_LANE_DB) LANE_SPEF=$(HANDOFF_WORK)/trn_lane_$(1).spef LANE_VIEWS=$(HANDOFF_LANE) \
	  VIEW_CORNER=$(1) \
	  $(call HANDOFF_OPENROAD,trn_lane_views_$(1),flow/scripts/lane_views.tcl)

$(HANDOFF_WORK)/trn_top_view_$(1).sdc: $(HANDOFF_WORK)/$(firstword $(HANDOFF_GRADES))_func_$(1).json
	python3 scripts/handoff_sdc.py --view $$< $$@

$(HANDOFF_TOP)/trn_top_$(1).lib: $(HANDOFF_WORK)/trn_top_view_$(1).sdc $(HANDOFF_LANE)/trn_lane_$(1).lib \
                                 $(HANDOFF_WORK)/trn_top.extracted
	HANDOFF_CORNER=$(1) HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$(HANDOFF_TOP)/trn_top_$(1).spef \
	  HANDOFF_LANE_LIB=$(HANDOFF_LANE)/trn_lane_$(1).lib HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/trn_top_view_$(1).sdc \
	  HANDOFF_LIBERTY=$$@ \
	  $(call HANDOFF_OPENROAD,trn_top_liberty_$(1),flow/scripts/handoff_liberty.tcl)
endef

# CONSTRAINTS
# The project's mode constraints of each grade are evaluated on the final top at each corner, and
# the generator writes them with plain values and the port budgets of that grade's sign-off
# configuration. $(1) grade, $(2) mode, $(3) corner
define handoff_constraints
$(HANDOFF_WORK)/$(1)_$(2)_$(3).json: $(HANDOFF_WORK)/trn_top.extracted $(HANDOFF_LANE)/trn_lane_$(3).lib
	HANDOFF_MODE=$(2) HANDOFF_MODE_SDC=flow/sdc/$(call handoff_name,$(1))_$(2).sdc HANDOFF_CORNER=$(3) \
	  HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$(HANDOFF_TOP)/trn_top_$(3).spef \
	  HANDOFF_LANE_LIB=$(HANDOFF_LANE)/trn_lane_$(3).lib HANDOFF_RECORDS=$$@ \
	  $(call HANDOFF_OPENROAD,$(1)_$(2)_$(3),flow/scripts/handoff_constraints.tcl)

$(HANDOFF_TOP)/$(call handoff_name,$(1))_$(2)_$(3).sdc: $(HANDOFF_WORK)/$(1)_$(2)_$(3).json
	python3 scripts/handoff_sdc.py --config signoff/$(call handoff_name,$(1)).toml $$< $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(grade),$(mode),$(corner))))))

# FOLDER
HANDOFF_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/trn_top_$(corner).lib \
                  $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
                    $(HANDOFF_TOP)/$(call handoff_name,$(grade))_$(mode)_$(corner).sdc)))

$(HANDOFF_TOP)/trn_top.gds:
	cp $(HANDOFF_TOP_GDS) $@

$(HANDOFF_DIR)/README.rst: flow/handoff/README.rst.in $(HANDOFF_VIEWS) $(HANDOFF_TOP)/trn_top.gds
	python3 scripts/handoff_readme.py --template $< --folder $(HANDOFF_DIR) --lane-db $(HANDOFF_LANE_DB) \
	  --top-db $(HANDOFF_TOP_DB) --top-gds $(HANDOFF_TOP_GDS) --revision $(HANDOFF_REVISION) \
	  --package $(HANDOFF_PACKAGE) --command "make handoff" --output $@

.PHONY: handoff handoff-views handoff-check handoff-check-bad

handoff-views: $(HANDOFF_DIR)/README.rst

# The folder is written afresh each time, so that no view in it is older than the databases. Its
# inputs are looked for first, so that a missing database leaves the folder as it was.
handoff:
	@changed="$$(git --no-optional-locks status --porcelain -- $(HANDOFF_SOURCES))"; \
	if [ -n "$$changed" ] && [ "$(HANDOFF_UNCOMMITTED)" != 1 ]; then \
	  echo "The hand-off is made from committed files only, and these differ:"; echo "$$changed"; exit 1; fi
	@for input in $(HANDOFF_LANE_DB) $(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS) $(HANDOFF_PACKAGE); do \
	  [ -s $$input ] || { echo "No $$input to make the hand-off from"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_TOP) $(HANDOFF_LANE)
	git rev-parse --short HEAD > $(HANDOFF_WORK)/commit.txt
	git --no-optional-locks status --porcelain -- $(HANDOFF_SOURCES) > $(HANDOFF_WORK)/uncommitted.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(HANDOFF_JOBS) handoff-views

# CHECKS
# The read-back check compares the pin lists of the views with the netlists and reads each SDC
# against the netlist, failing on any warning. Each SDC must also name its own grade's mode file
# and give ck_phy the period of the grade table. The check must reject a broken copy of the
# folder: one Liberty pin dropped, one SDC line naming a port that does not exist, one SPEF
# missing, and a 32 Gbps SDC under a 36 Gbps name.
HANDOFF_BAD ?= $(HANDOFF_DIR)_bad

handoff-check:
	python3 scripts/handoff_check.py $(HANDOFF_DIR) --jobs $(HANDOFF_JOBS) --timeout $(HANDOFF_TIMEOUT)

handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	python3 scripts/handoff_bad_copy.py $(HANDOFF_DIR) $(HANDOFF_BAD)
	@if python3 scripts/handoff_check.py $(HANDOFF_BAD) --jobs $(HANDOFF_JOBS) --timeout $(HANDOFF_TIMEOUT) \
	    > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "The hand-off check passed a broken copy"; exit 1; fi
	@for finding in "pins: trn_top_slow.lib lacks netlist ports: 1 (phy_sync)" \
	    "constraints: trn_top_func_slow.sdc: .*no_such_port" \
	    "files: missing or empty trn_top/trn_top_typical.spef" \
	    "constraints: trn_top_36g_func_fast.sdc: its header does not name flow/sdc/trn_top_36g_func.sdc" \
	    "constraints: trn_top_36g_func_fast.sdc: ck_phy period 941.176 ps"; do \
	  grep -q "^FAIL .*$$finding" $(HANDOFF_BAD)/check/summary.txt || \
	    { echo "The hand-off check missed: $$finding"; exit 1; }; done
	@grep "^FAIL" $(HANDOFF_BAD)/check/summary.txt
	@echo "The hand-off check rejected the broken copy as expected"
