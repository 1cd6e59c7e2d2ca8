LANE_BUILD ?= build/trn_lane
LANE_RESULTS = $(LANE_BUILD)/results/asap7/trn_lane/base
LANE_THREADS = 4

# SETTINGS BY STAGE
export LANE_BUILD

# Cells kept out
export LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Routing layers
export LANE_MIN_ROUTING_LAYER = M2
export LANE_MIN_CLOCK_LAYER = M4
export LANE_MAX_ROUTING_LAYER = M6

# Floorplan size
# 145 row pairs give a 52.704 x 78.30 um core. The routed cell area has moved by about 2% between
# runs with the hold buffers, and this keeps it inside the 54% to 56% band.
export LANE_ROW_PAIRS = 145

# Placement density
export LANE_PLACE_DENSITY = 0.62

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 is on it
# because it has no scan twin. ORFS runs with one make job: its synthesis rule names the netlist and
# the SDC as two targets of one recipe, which a parallel make runs twice at once into the same
# memory report.
LANE_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=$(LANE_BUILD) \
            FLOW_VARIANT=base NUM_CORES=$(LANE_THREADS) DONT_USE_CELLS='$(LANE_DONT_USE)'
LANE_OPENROAD = openroad -exit -no_init -threads $(LANE_THREADS)

# STAMPS
# A stage runs again when the content of its inputs or settings changes, not their dates. Its
# stamp holds their hash and is rewritten only when the hash differs.
.PHONY: lane-force
lane-force:

define lane_stamp
	@mkdir -p $(@D)
	@(cat $(filter-out lane-force,$^); echo '$(1)') | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
LANE_SYNTH_INPUTS = flow/lane/config.mk flow/sdc/grades.tcl flow/scripts/lane_synth.tcl \
                    rtl/trn_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))

$(LANE_BUILD)/stamps/synth: $(LANE_SYNTH_INPUTS) lane-force
	$(call lane_stamp,$(LANE_DONT_USE))

$(LANE_BUILD)/1_synth.odb: $(LANE_BUILD)/stamps/synth
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	mkdir -p $(LANE_BUILD)/synth
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_BUILD)/synth/trn_lane.v
	cp $(LANE_RESULTS)/1_synth.odb $@

# OWN STAGES
# $(1) stage, $(2) script, $(3) input database, $(4) settings of the stage
LANE_COMMON = flow/scripts/lane_open.tcl flow/scripts/scan_procs.tcl flow/sdc/trn_lane.sdc flow/sdc/grades.tcl
LANE_COMMON_SETTINGS = $(LANE_DONT_USE) $(LANE_MIN_ROUTING_LAYER) $(LANE_MIN_CLOCK_LAYER) $(LANE_MAX_ROUTING_LAYER)

define lane_stage
$(LANE_BUILD)/stamps/$(1): $(3) $(2) $(LANE_COMMON) lane-force
	$$(call lane_stamp,$(LANE_COMMON_SETTINGS) $(4))

$(LANE_BUILD)/$(1).odb: $(LANE_BUILD)/stamps/$(1)
	@mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/$(1).log $(2)
endef

$(eval $(call lane_stage,2_1_scan,flow/scripts/lane_scan.tcl,$(LANE_BUILD)/1_synth.odb,))
$(eval $(call lane_stage,2_2_floorplan,flow/scripts/lane_floorplan.tcl,$(LANE_BUILD)/2_1_scan.odb,$(LANE_ROW_PAIRS)))
$(eval $(call lane_stage,2_3_pins,flow/scripts/lane_pins.tcl,$(LANE_BUILD)/2_2_floorplan.odb,))
$(eval $(call lane_stage,2_4_pdn,flow/scripts/lane_pdn.tcl,$(LANE_BUILD)/2_3_pins.odb,))
$(eval $(call lane_stage,3_1_global_place,flow/scripts/lane_global_place.tcl,$(LANE_BUILD)/2_4_pdn.odb,$(LANE_PLACE_DENSITY)))
$(eval $(call lane_stage,3_2_scan_chains,flow/scripts/lane_scan_chains.tcl,$(LANE_BUILD)/3_1_global_place.odb,))
$(eval $(call lane_stage,3_3_place,flow/scripts/lane_place.tcl,$(LANE_BUILD)/3_2_scan_chains.odb,))

# CLOCK TREE
# The tree is built and balanced at the slow corner. The port registers are then judged in one
# session a corner, as the later stages load them, and the tree becomes the stage's database only
# when both pass.
LANE_CTS_SCRIPTS = flow/scripts/lane_cts.tcl flow/scripts/lane_cts_check.tcl flow/scripts/clock_procs.tcl \
                   flow/scripts/scan_reorder.tcl flow/scripts/lane_open_corners.tcl
$(LANE_BUILD)/stamps/4_1_cts: $(LANE_BUILD)/3_3_place.odb $(LANE_CTS_SCRIPTS) $(LANE_COMMON) lane-force
	$(call lane_stamp,$(LANE_COMMON_SETTINGS))

$(LANE_BUILD)/4_1_cts.odb: $(LANE_BUILD)/stamps/4_1_cts
	@mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	rm -f $(LANE_BUILD)/cts/4_0_tree.odb $(LANE_BUILD)/reports/cts_clocks.txt
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/4_1_cts.log flow/scripts/lane_cts.tcl
	for corner in slow fast; do \
	  LANE_CORNER=$$corner $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/4_1_cts_check_$$corner.log \
	    flow/scripts/lane_cts_check.tcl || exit 1; \
	done
	cp $(LANE_BUILD)/cts/4_0_tree.odb $@
	@cat $(LANE_BUILD)/reports/cts_clocks.txt

# From the clock tree on, each stage opens the database at one corner. The slow stages repair setup
# and hold, the fast ones hold alone.
LANE_POST_CTS = flow/scripts/lane_open_corners.tcl flow/scripts/stage_report.tcl
$(eval $(call lane_stage,4_2_cts_slow,flow/scripts/repair.tcl,$(LANE_BUILD)/4_1_cts.odb $(LANE_POST_CTS),slow))
$(eval $(call lane_stage,4_3_cts_fast,flow/scripts/repair.tcl,$(LANE_BUILD)/4_2_cts_slow.odb $(LANE_POST_CTS),fast))
$(eval $(call lane_stage,5_1_groute_slow,flow/scripts/groute.tcl,$(LANE_BUILD)/4_3_cts_fast.odb $(LANE_POST_CTS),slow))
$(eval $(call lane_stage,5_2_groute_fast,flow/scripts/groute.tcl,$(LANE_BUILD)/5_1_groute_slow.odb $(LANE_POST_CTS),fast))
$(eval $(call lane_stage,5_3_droute,flow/scripts/droute.tcl,$(LANE_BUILD)/5_2_groute_fast.odb $(LANE_POST_CTS),slow))

# SLEW ECO
# A plan session on the extracted routes names the drivers to swap, and a second session swaps
# them on the routed database, which the extraction would alter.
$(LANE_BUILD)/stamps/5_4_eco_slew: $(LANE_BUILD)/5_3_droute.odb flow/scripts/lane_eco_slew_plan.tcl \
                                   flow/scripts/lane_eco_slew.tcl $(LANE_POST_CTS) $(LANE_COMMON) lane-force
	$(call lane_stamp,$(LANE_COMMON_SETTINGS) slow)

$(LANE_BUILD)/5_4_eco_slew.odb: $(LANE_BUILD)/stamps/5_4_eco_slew
	@mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/5_4_eco_slew_plan.log flow/scripts/lane_eco_slew_plan.tcl
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/5_4_eco_slew.log flow/scripts/lane_eco_slew.tcl

$(eval $(call lane_stage,6_1_finish,flow/scripts/finish.tcl,$(LANE_BUILD)/5_4_eco_slew.odb $(LANE_POST_CTS),slow))

# Each stage's corner, input and output reach its script through the environment.
$(LANE_BUILD)/4_2_cts_slow.odb: export LANE_CORNER = slow
$(LANE_BUILD)/4_2_cts_slow.odb: export STAGE_INPUT = $(LANE_BUILD)/4_1_cts.odb
$(LANE_BUILD)/4_3_cts_fast.odb: export LANE_CORNER = fast
$(LANE_BUILD)/4_3_cts_fast.odb: export STAGE_INPUT = $(LANE_BUILD)/4_2_cts_slow.odb
$(LANE_BUILD)/5_1_groute_slow.odb: export LANE_CORNER = slow
$(LANE_BUILD)/5_1_groute_slow.odb: export STAGE_INPUT = $(LANE_BUILD)/4_3_cts_fast.odb
$(LANE_BUILD)/5_2_groute_fast.odb: export LANE_CORNER = fast
$(LANE_BUILD)/5_2_groute_fast.odb: export STAGE_INPUT = $(LANE_BUILD)/5_1_groute_slow.odb
$(LANE_BUILD)/5_3_droute.odb: export LANE_CORNER = slow
$(LANE_BUILD)/5_3_droute.odb: export STAGE_INPUT = $(LANE_BUILD)/5_2_groute_fast.odb
$(LANE_BUILD)/5_4_eco_slew.odb: export LANE_CORNER = slow
$(LANE_BUILD)/5_4_eco_slew.odb: export STAGE_INPUT = $(LANE_BUILD)/5_3_droute.odb
$(LANE_BUILD)/5_4_eco_slew.odb: export ECO_SLEW_PLAN = $(LANE_BUILD)/reports/eco_slew_plan.txt
$(LANE_BUILD)/6_1_finish.odb: export LANE_CORNER = slow
$(LANE_BUILD)/6_1_finish.odb: export STAGE_INPUT = $(LANE_BUILD)/5_4_eco_slew.odb

# The stage scripts shared with the top read these.
$(LANE_BUILD)/%.odb: export STAGE_OPEN = flow/scripts/lane_open_corners.tcl
$(LANE_BUILD)/%.odb: export STAGE_OUTPUT = $@
$(LANE_BUILD)/%.odb: export STAGE_REPORTS = $(LANE_BUILD)/reports
$(LANE_BUILD)/%.odb: export STAGE_CLOCKS = ck_phy ck_half ck_quarter
$(LANE_BUILD)/%.odb: export STAGE_LAYERS = $(LANE_MIN_ROUTING_LAYER)-$(LANE_MAX_ROUTING_LAYER)
$(LANE_BUILD)/%.odb: export STAGE_FINAL = $(LANE_BUILD)/final
$(LANE_BUILD)/%.odb: export STAGE_GROUTE_ARGS =
$(LANE_BUILD)/%.odb: export STAGE_PRE_ROUTE =

# FINAL FILES
# The GDS is streamed by the stock flow from the final DEF, which it must find in its own results
# folder, because the layer file's LEF paths count from the DEF's folder.
$(LANE_BUILD)/final.odb: $(LANE_BUILD)/6_1_finish.odb
	cp $< $@

# The finish stage writes the final DEF, netlist and SPEF beside its database.
$(LANE_BUILD)/final.def $(LANE_BUILD)/final.v $(LANE_BUILD)/final.spef: $(LANE_BUILD)/6_1_finish.odb
	@test -f $@

$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.odb
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_BUILD)/final.def $(LANE_RESULTS)/6_final.def
	$(LANE_ORFS) do-gds
	cp $(LANE_RESULTS)/6_final.gds $@

# PATH CLASSES
# Setup paths of the placed lane by class (ports, crossings, register to register per clock), with
# the worst path of each in full beside the table.
$(LANE_BUILD)/stamps/place_classes: $(LANE_BUILD)/3_3_place.odb scripts/place_classes.tcl scripts/path_classes.tcl \
                                    $(LANE_COMMON) lane-force
	$(call lane_stamp,)

$(LANE_BUILD)/reports/place_classes.txt: $(LANE_BUILD)/stamps/place_classes
	CLASS_DB=$(LANE_BUILD)/3_3_place.odb CLASS_OPEN=flow/scripts/lane_open.tcl CLASS_REPORT=$@ CLASS_SLACK_MAX=1000 \
	  $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/place_classes.log scripts/place_classes.tcl

# CHECKS
# The floorplan check holds a database to the specification's layers and the lane's targets.
lane_check_floorplan = CHECK_DB=$(1) CHECK_LIMITS=signoff/trn_lane.limits.toml CHECK_UTILIZATION=0.56 \
                       CHECK_BOTTOM_PORTS='phy_*' CHECK_HALO=2 CHECK_MAX_ROUTING_LAYER=$(LANE_MAX_ROUTING_LAYER) \
                       $(LANE_OPENROAD) scripts/check_floorplan.tcl

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-classes lane-cts lane-groute lane-hold-classes lane-final lane-early \
        lane-floorplan-bad

lane-synth: $(LANE_BUILD)/1_synth.odb
	@grep -m1 -E "^ +[0-9]+ .* cells$$" $(LANE_BUILD)/reports/asap7/trn_lane/base/synth_stat.txt

lane-floorplan: $(LANE_BUILD)/2_4_pdn.odb

lane-gpl: $(LANE_BUILD)/3_2_scan_chains.odb
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/flow_checks.log flow/scripts/lane_flow_checks.tcl
	$(call lane_check_floorplan,$<)

lane-place: $(LANE_BUILD)/3_3_place.odb
	$(call lane_check_floorplan,$<)

lane-classes: $(LANE_BUILD)/reports/place_classes.txt
	@cat $<

lane-cts: $(LANE_BUILD)/4_3_cts_fast.odb

lane-groute: $(LANE_BUILD)/5_2_groute_fast.odb

# Hold buffers on the global-route database, by what they serve.
lane-hold-classes: $(LANE_BUILD)/5_2_groute_fast.odb
	HOLD_DB=$< HOLD_REPORT=$(LANE_BUILD)/reports/hold_classes.txt \
	  $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/hold_classes.log scripts/hold_classes.tcl

lane-final: $(LANE_BUILD)/final.gds

lane-early: $(LANE_BUILD)/3_2_scan_chains.odb
	signoff run signoff/trn_lane.toml --early $<

# The check must reject the small bad floorplan that the generator writes.
lane-floorplan-bad:
	@mkdir -p $(LANE_BUILD)/floorplan_bad
	BAD_DIR=$(LANE_BUILD)/floorplan_bad $(LANE_OPENROAD) tests/floorplan_bad/make_bad.tcl
	@if $(call lane_check_floorplan,$(LANE_BUILD)/floorplan_bad/bad.odb) > $(LANE_BUILD)/floorplan_bad/check.log 2>&1; then \
	  echo "The floorplan check passed a bad floorplan"; exit 1; fi
	@for finding in "utilization" "orientation" "no halo" "not on the bottom edge" "above M6" "chain 0"; do \
	  grep -q "^FAIL .*$$finding" $(LANE_BUILD)/floorplan_bad/check.log || \
	    { echo "The floorplan check missed: $$finding"; exit 1; }; done
	@grep "^FAIL" $(LANE_BUILD)/floorplan_bad/check.log
	@echo "The floorplan check rejected the bad floorplan as expected"
