TOP_BUILD ?= build/trn_top
TOP_RESULTS = $(TOP_BUILD)/results/asap7/trn_top/base
TOP_THREADS = 8

# The top is built against views written from the routed lane and its extracted parasitics. CI's
# early run writes them from the placed lane instead, with no parasitics file.
TOP_LANE_DB ?= build/trn_lane/final.odb
TOP_LANE_SPEF ?= build/trn_lane/final.spef
TOP_LANE_VIEWS = $(TOP_BUILD)/lane_views

# SETTINGS BY STAGE
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_PLACE_DENSITY = 0.60

# The platform overwrites DONT_USE_CELLS, so it is given on the command line, where DFFHQx4 joins
# the list: it has no scan twin. ORFS runs with one make job, as the lane's does.
TOP_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_BUILD) \
           FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_OPENROAD = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_BUILD)/synth/trn_top.v LANE_VIEWS=$(TOP_LANE_VIEWS) \
               TOP_DONT_USE='$(TOP_DONT_USE)' TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
               openroad -exit -no_init -threads $(TOP_THREADS)

# STAMPS
# A stage runs again when the content of its inputs or settings changes, not their dates. Its
# stamp holds their hash and is rewritten only when the hash differs.
.PHONY: top-force
top-force:

define top_stamp
	@mkdir -p $(@D)
	@(cat $(filter-out top-force,$^); echo '$(1)') | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
TOP_SYNTH_INPUTS = flow/top/config.mk flow/scripts/top_canonicalize.tcl flow/sdc/trn_top.sdc flow/sdc/grades.tcl \
                   rtl/trn_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
                   $(sort $(wildcard rtl/top/*.sv))

$(TOP_BUILD)/stamps/synth: $(TOP_SYNTH_INPUTS) top-force
	$(call top_stamp,$(TOP_DONT_USE))

# Only the netlist is made here: ORFS's own database step would need the lane abstract, and the
# floorplan reads the netlist itself.
$(TOP_BUILD)/synth/trn_top.v: $(TOP_BUILD)/stamps/synth
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# LANE VIEWS
# Each corner is written in a session of its own.
$(TOP_BUILD)/stamps/lane_views: $(TOP_LANE_DB) $(TOP_LANE_SPEF) flow/scripts/lane_views.tcl flow/scripts/clock_procs.tcl \
                                 flow/sdc/trn_lane_view.sdc flow/sdc/grades.tcl top-force
	$(call top_stamp,)

$(TOP_LANE_VIEWS)/trn_lane_slow.lib: $(TOP_BUILD)/stamps/lane_views
	@mkdir -p $(TOP_BUILD)/logs
	rm -f $(TOP_LANE_VIEWS)/trn_lane_insertion_*.txt
	for corner in slow typical fast; do \
	  LANE_DB=$(TOP_LANE_DB) $(if $(TOP_LANE_SPEF),LANE_SPEF=$(TOP_LANE_SPEF)) LANE_VIEWS=$(TOP_LANE_VIEWS) VIEW_CORNER=$$corner \
	    openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/lane_views_$$corner.log \
	    flow/scripts/lane_views.tcl || exit 1; \
	done

# OWN STAGES
# $(1) stage, $(2) script, $(3) inputs, $(4) settings of the stage
TOP_COMMON = flow/scripts/top_open.tcl flow/scripts/scan_procs.tcl flow/sdc/trn_top.sdc flow/sdc/grades.tcl \
             $(TOP_LANE_VIEWS)/trn_lane_slow.lib

define top_stage
$(TOP_BUILD)/stamps/$(1): $(3) $(2) $(TOP_COMMON) top-force
	$$(call top_stamp,$(TOP_DONT_USE) $(4))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(1).log $(2)
endef

$(eval $(call top_stage,2_1_floorplan,flow/scripts/top_floorplan.tcl,$(TOP_BUILD)/synth/trn_top.v,))
$(eval $(call top_stage,2_2_pins,flow/scripts/top_pins.tcl,$(TOP_BUILD)/2_1_floorplan.odb,))
$(eval $(call top_stage,2_3_pdn,flow/scripts/top_pdn.tcl,$(TOP_BUILD)/2_2_pins.odb,))
$(eval $(call top_stage,3_1_place,flow/scripts/top_place.tcl,$(TOP_BUILD)/2_3_pdn.odb flow/scripts/top_cfg_tree.tcl,$(TOP_PLACE_DENSITY)))

# CLOCK TREE
# The lanes' own insertion, pin to register, at the slow corner, which the top's roots are delayed
# to match. Views from the routed lane carry it in a file of their own. Views from a lane without a
# tree do not, and the top then adds 225 ps at the lane pins.
TOP_LANE_CLOCK_LATENCY ?= $(or $(shell cat $(TOP_LANE_VIEWS)/trn_lane_insertion_slow.txt 2>/dev/null),225)
TOP_CTS_OPENROAD = TOP_LANE_CLOCK_LATENCY=$(TOP_LANE_CLOCK_LATENCY) $(TOP_OPENROAD)
TOP_CTS_SCRIPTS = flow/scripts/top_cts.tcl flow/scripts/top_cts_open.tcl flow/scripts/top_cts_hold.tcl flow/scripts/top_clock_slew.tcl \
                  flow/scripts/top_cts_balance.tcl flow/scripts/top_cts_setup.tcl flow/scripts/top_cts_report.tcl \
                  flow/scripts/scan_reorder.tcl

# Each corner has sessions of its own: the tree is built and balanced at the slow corner, hold is
# repaired at the fast corner, setup at the slow corner, and each corner is then judged alone. The
# gated branches of ck_quarter are balanced once more after the slew repair, against both corners.
$(TOP_BUILD)/stamps/4_1_cts: $(TOP_BUILD)/3_1_place.odb $(TOP_CTS_SCRIPTS) $(TOP_COMMON) top-force
	$(call top_stamp,$(TOP_DONT_USE) $(TOP_LANE_CLOCK_LATENCY))

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/stamps/4_1_cts
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	rm -f $(TOP_BUILD)/reports/cts_clocks.txt
	$(TOP_CTS_OPENROAD) -log $(TOP_BUILD)/logs/4_1_cts_tree.log flow/scripts/top_cts.tcl
	cp $(TOP_BUILD)/cts/4_0_tree.odb $(TOP_BUILD)/cts/4_0_slew_0.odb
	for pass in 1 2 3 4 5; do \
	  CLOCK_SLEW_ACTION=repair CLOCK_SLEW_PASS=$$pass CLOCK_SLEW_INPUT=$(TOP_BUILD)/cts/4_0_slew_$$((pass - 1)).odb \
	    CLOCK_SLEW_OUTPUT=$(TOP_BUILD)/cts/4_0_slew_$$pass.odb \
	    $(TOP_CTS_OPENROAD) -log $(TOP_BUILD)/logs/4_1_cts_slew_$$pass.log flow/scripts/top_clock_slew.tcl || exit 1; \
	done
	$(TOP_CTS_OPENROAD) -log $(TOP_BUILD)/logs/4_1_cts_balance.log flow/scripts/top_cts_balance.tcl
	$(TOP_CTS_OPENROAD) -log $(TOP_BUILD)/logs/4_1_cts_hold.log flow/scripts/top_cts_hold.tcl
	$(TOP_CTS_OPENROAD) -log $(TOP_BUILD)/logs/4_1_cts_setup.log flow/scripts/top_cts_setup.tcl
	for corner in slow fast; do \
	  REPORT_CORNER=$$corner $(TOP_CTS_OPENROAD) \
	    -log $(TOP_BUILD)/logs/4_1_cts_report_$$corner.log flow/scripts/top_cts_report.tcl || exit 1; \
	done
	CLOCK_SLEW_ACTION=check CLOCK_SLEW_INPUT=$@ CLOCK_SLEW_REPORT=$(TOP_BUILD)/reports/clock_slew_cts.txt \
	  $(TOP_CTS_OPENROAD) -log $(TOP_BUILD)/logs/4_1_cts_slew_check.log flow/scripts/top_clock_slew.tcl
	cat $(TOP_BUILD)/reports/clock_slew_cts.txt >> $(TOP_BUILD)/reports/cts_clocks.txt

# ROUTING
# Each session loads one corner and one mode's constraints: the flow's own, with test_mode free, and
# the flow's shift, in which ck_phy also clocks the register port. The first session routes and
# repairs slew, setup and hold at the slow corner; the others repair hold, each while the setup of
# its own constraints is kept.
TOP_POST_CTS = flow/scripts/top_open_corners.tcl flow/scripts/top_cts_open.tcl flow/scripts/stage_report.tcl
TOP_GROUTE = flow/scripts/top_checks.tcl $(TOP_POST_CTS)
$(eval $(call top_stage,5_1_groute_slow,flow/scripts/top_groute.tcl,$(TOP_BUILD)/4_1_cts.odb $(TOP_GROUTE),slow flow))
$(eval $(call top_stage,5_2_groute_fast,flow/scripts/top_groute.tcl,$(TOP_BUILD)/5_1_groute_slow.odb $(TOP_GROUTE),fast flow))
$(eval $(call top_stage,5_3_groute_shift_fast,flow/scripts/top_groute.tcl,$(TOP_BUILD)/5_2_groute_fast.odb $(TOP_GROUTE),fast flow_shift))
$(eval $(call top_stage,5_4_groute_shift_slow,flow/scripts/top_groute.tcl,$(TOP_BUILD)/5_3_groute_shift_fast.odb $(TOP_GROUTE),slow flow_shift))
$(eval $(call top_stage,5_5_droute,flow/scripts/droute.tcl,$(TOP_BUILD)/5_4_groute_shift_slow.odb $(TOP_POST_CTS) flow/scripts/top_trunk_rule.tcl,slow))
$(eval $(call top_stage,6_1_finish,flow/scripts/finish.tcl,$(TOP_BUILD)/5_5_droute.odb $(TOP_POST_CTS),slow))

$(TOP_BUILD)/5_1_groute_slow.odb: export TOP_CORNER = slow
$(TOP_BUILD)/5_1_groute_slow.odb: export TOP_MODE = flow
$(TOP_BUILD)/5_1_groute_slow.odb: export TOP_ROUTE = 1
$(TOP_BUILD)/5_1_groute_slow.odb: export STAGE_INPUT = $(TOP_BUILD)/4_1_cts.odb
$(TOP_BUILD)/5_2_groute_fast.odb: export TOP_CORNER = fast
$(TOP_BUILD)/5_2_groute_fast.odb: export TOP_MODE = flow
$(TOP_BUILD)/5_2_groute_fast.odb: export TOP_ROUTE = 0
$(TOP_BUILD)/5_2_groute_fast.odb: export STAGE_INPUT = $(TOP_BUILD)/5_1_groute_slow.odb
$(TOP_BUILD)/5_3_groute_shift_fast.odb: export TOP_CORNER = fast
$(TOP_BUILD)/5_3_groute_shift_fast.odb: export TOP_MODE = flow_shift
$(TOP_BUILD)/5_3_groute_shift_fast.odb: export TOP_ROUTE = 0
$(TOP_BUILD)/5_3_groute_shift_fast.odb: export STAGE_INPUT = $(TOP_BUILD)/5_2_groute_fast.odb
$(TOP_BUILD)/5_4_groute_shift_slow.odb: export TOP_CORNER = slow
$(TOP_BUILD)/5_4_groute_shift_slow.odb: export TOP_MODE = flow_shift
$(TOP_BUILD)/5_4_groute_shift_slow.odb: export TOP_ROUTE = 0
$(TOP_BUILD)/5_4_groute_shift_slow.odb: export STAGE_INPUT = $(TOP_BUILD)/5_3_groute_shift_fast.odb
$(TOP_BUILD)/5_5_droute.odb: export TOP_CORNER = slow
$(TOP_BUILD)/5_5_droute.odb: export STAGE_INPUT = $(TOP_BUILD)/5_4_groute_shift_slow.odb
$(TOP_BUILD)/6_1_finish.odb: export TOP_CORNER = slow
$(TOP_BUILD)/6_1_finish.odb: export STAGE_INPUT = $(TOP_BUILD)/5_5_droute.odb

# ECO ON THE ROUTED TOP
# The last hold misses are mended on the routed database with the flow's own extraction. A plan
# session for each mode and corner counts the buffers ahead of each endpoint under the margin, and
# one at TT names the clock pins over the clock stage's 50-ps target; the routing session repairs
# slew, splits those clock leaves and puts in, for each pin, the largest count inside one
# incremental global route, so that only the nets that change are routed again. Detailed route and finish
# follow, and the check sessions judge every mode and corner on the new extraction.
TOP_ECO_COMMON = flow/scripts/eco_procs.tcl flow/scripts/top_checks.tcl $(TOP_POST_CTS)
TOP_ECO_SESSIONS = flow_fast flow_slow flow_shift_fast flow_shift_slow
TOP_ECO_MARGIN = 5
# Hold from a lane pin is held to TOP_LANE_HOLD_MARGIN in the final check, and the ECO pads such
# paths to that and TOP_ECO_MARGIN on top, since flat timing read them up to 8.8 ps worse than the
# lanes' views (final check, flow/scripts/top_final_check.tcl).
TOP_LANE_HOLD_MARGIN = 10

# One round: $(1) the plan's stamp, $(2) the stage it mends, $(3) the plan folder, and $(4) to $(6)
# the round's global route, detailed route and finish.
define top_eco_round
$(TOP_BUILD)/stamps/$(1): $(TOP_BUILD)/$(2).odb flow/scripts/top_eco_hold.tcl flow/scripts/top_clock_slew.tcl \
                          $(TOP_ECO_COMMON) $(TOP_COMMON) top-force
	$$(call top_stamp,$(TOP_DONT_USE) $(TOP_ECO_SESSIONS) $(TOP_ECO_MARGIN) $(TOP_LANE_HOLD_MARGIN))

$(TOP_BUILD)/$(3)/plans.txt: $(TOP_BUILD)/stamps/$(1)
	@mkdir -p $(TOP_BUILD)/$(3) $(TOP_BUILD)/logs
	rm -f $$@ $(TOP_BUILD)/$(3)/plan_*
	for session in $(TOP_ECO_SESSIONS); do \
	  mode=$$$${session%_*}; corner=$$$${session##*_}; \
	  ECO_MODE=$$$$mode TOP_CORNER=$$$$corner ECO_MARGIN=$(TOP_ECO_MARGIN) ECO_LANE_MARGIN=$(TOP_LANE_HOLD_MARGIN) STAGE_INPUT=$(TOP_BUILD)/$(2).odb \
	    STAGE_OPEN=flow/scripts/top_open_corners.tcl \
	    ECO_SPEF=$(TOP_BUILD)/$(2).spef ECO_PLAN=$(TOP_BUILD)/$(3)/plan_$$$$session \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(1)_$$$$session.log flow/scripts/top_eco_hold.tcl || exit 1; \
	done
	CLOCK_SLEW_ACTION=plan CLOCK_SLEW_INPUT=$(TOP_BUILD)/$(2).odb SLEW_SPEF=$(TOP_BUILD)/$(2).spef \
	  CLOCK_SLEW_PLAN=$(TOP_BUILD)/$(3)/plan_clock_slew \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(1)_clock_slew.log flow/scripts/top_clock_slew.tcl
	cat $(foreach session,$(TOP_ECO_SESSIONS) clock_slew,$(TOP_BUILD)/$(3)/plan_$(session)) > $$@

$(call top_stage,$(4),flow/scripts/top_eco_route.tcl,$(TOP_BUILD)/$(2).odb $(TOP_BUILD)/$(3)/plans.txt $(TOP_ECO_COMMON),slow)
$(call top_stage,$(5),flow/scripts/droute.tcl,$(TOP_BUILD)/$(4).odb $(TOP_POST_CTS) flow/scripts/top_trunk_rule.tcl,slow)
$(call top_stage,$(6),flow/scripts/finish.tcl,$(TOP_BUILD)/$(5).odb $(TOP_POST_CTS),slow)

$(TOP_BUILD)/$(4).odb: export TOP_CORNER = slow
$(TOP_BUILD)/$(4).odb: export STAGE_INPUT = $(TOP_BUILD)/$(2).odb
$(TOP_BUILD)/$(4).odb: export ECO_PLANS = $(TOP_BUILD)/$(3)/plans.txt
$(TOP_BUILD)/$(4).odb: export ECO_SNAPSHOT = $(TOP_BUILD)/$(3)/snapshot.txt
$(TOP_BUILD)/$(5).odb: export TOP_CORNER = slow
$(TOP_BUILD)/$(5).odb: export STAGE_INPUT = $(TOP_BUILD)/$(4).odb
$(TOP_BUILD)/$(6).odb: export TOP_CORNER = slow
$(TOP_BUILD)/$(6).odb: export STAGE_INPUT = $(TOP_BUILD)/$(5).odb
endef

$(eval $(call top_eco_round,6_2_eco_plan,6_1_finish,eco,6_3_eco_groute,6_4_eco_droute,6_5_eco_finish))

# SECOND ECO ROUND
# A copy of a split leaf's driver moves the clock arrival of the pins it takes, which the hold plan
# of the first round, made before the split, does not see. On the sixth build the copy that took
# the cold-reset register from its ck_phy leaf brought two scan paths from that register to -2.3 ps
# of hold at FF in the first round's final check. When the first round's result fails the final
# check, a second round plans on that result, with the same sessions and margin, and mends it the
# same way; its clock plan names a net only if a pin is still over the target.
$(eval $(call top_eco_round,6_6_eco2_plan,6_5_eco_finish,eco2,6_7_eco2_groute,6_8_eco2_droute,6_9_eco2_finish))

# SLOT BETWEEN MAPS 3 AND 4
# Map control 4, the contour search, the table, the register port and the retrain scheduler share
# the slot. Its cell density after placement and its track use after the first global route are
# reported apart.
$(TOP_BUILD)/stamps/slot_place: $(TOP_BUILD)/3_1_place.odb scripts/slot_congestion.tcl top-force
	$(call top_stamp,)

$(TOP_BUILD)/stamps/slot_groute: $(TOP_BUILD)/5_1_groute_slow.odb scripts/slot_congestion.tcl top-force
	$(call top_stamp,)

$(TOP_BUILD)/reports/slot_place.txt: $(TOP_BUILD)/stamps/slot_place
	SLOT_DB=$(TOP_BUILD)/3_1_place.odb SLOT_REPORT=$@ openroad -exit -no_init -threads 1 -log $(TOP_BUILD)/logs/slot_place.log scripts/slot_congestion.tcl

$(TOP_BUILD)/reports/slot_groute.txt: $(TOP_BUILD)/stamps/slot_groute
	SLOT_DB=$(TOP_BUILD)/5_1_groute_slow.odb SLOT_REPORT=$@ openroad -exit -no_init -threads 1 -log $(TOP_BUILD)/logs/slot_groute.log scripts/slot_congestion.tcl

# PATH CLASSES
# Setup paths of the placed top by class, as for the lane, with the lanes timed by their views.
$(TOP_BUILD)/stamps/place_classes: $(TOP_BUILD)/3_1_place.odb scripts/place_classes.tcl scripts/path_classes.tcl \
                                   $(TOP_COMMON) top-force
	$(call top_stamp,)

$(TOP_BUILD)/reports/place_classes.txt: $(TOP_BUILD)/stamps/place_classes
	CLASS_DB=$(TOP_BUILD)/3_1_place.odb CLASS_OPEN=flow/scripts/top_open.tcl CLASS_REPORT=$@ CLASS_SLACK_MAX=100 \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/place_classes.log scripts/place_classes.tcl

# FINAL CHECK
# Setup and hold in both modes at both corners, slew and capacitance at the slow corner, and clock
# pin slew at TT, all on the stage's own extraction. Every session runs, and the check fails when
# any of them did. $(1) is the stage and $(2) its build folder.
TOP_CHECK_SESSIONS = flow_slow flow_fast flow_shift_slow flow_shift_fast
TOP_CHECK_SCRIPTS = flow/scripts/top_final_check.tcl flow/scripts/top_checks.tcl flow/scripts/top_clock_slew.tcl

define top_final_check
( status=0; \
  for session in $(TOP_CHECK_SESSIONS); do \
    mode=$${session%_*}; corner=$${session##*_}; \
    CHECK_MODE=$$mode TOP_CORNER=$$corner CHECK_LANE_MARGIN=$(TOP_LANE_HOLD_MARGIN) STAGE_INPUT=$(2)/$(1).odb CHECK_SPEF=$(2)/$(1).spef \
      CHECK_REPORT=$(2)/reports/check_$(1)_$$session.txt STAGE_OPEN=flow/scripts/top_open_corners.tcl \
      STAGE_CLOCKS='ck_phy ck_half ck_quarter ck_reg' \
      $(TOP_OPENROAD) -log $(2)/logs/check_$(1)_$$session.log flow/scripts/top_final_check.tcl || status=1; \
  done; \
  CLOCK_SLEW_ACTION=check CLOCK_SLEW_INPUT=$(2)/$(1).odb SLEW_SPEF=$(2)/$(1).spef \
    CLOCK_SLEW_REPORT=$(2)/reports/check_$(1)_clock_slew.txt \
    $(TOP_OPENROAD) -log $(2)/logs/check_$(1)_clock_slew.log flow/scripts/top_clock_slew.tcl || status=1; \
  cat $(2)/reports/check_$(1)_*.txt > $(2)/reports/check_$(1).txt; \
  exit $$status )
endef

$(TOP_BUILD)/%.odb: export STAGE_OPEN = flow/scripts/top_open_corners.tcl
$(TOP_BUILD)/%.odb: export STAGE_OUTPUT = $@
$(TOP_BUILD)/%.odb: export STAGE_REPORTS = $(TOP_BUILD)/reports
$(TOP_BUILD)/%.odb: export STAGE_CLOCKS = ck_phy ck_half ck_quarter ck_reg
$(TOP_BUILD)/%.odb: export STAGE_LAYERS = M2-M7
$(TOP_BUILD)/%.odb: export STAGE_FINAL = $(basename $@)

# The middle of the band, where the search engine reads all eight maps, kept about 90 overflows
# after three rounds of rip-up, and each later round took minutes. Global route stops after ten
# and leaves the rest to the detailed router.
$(TOP_BUILD)/%.odb: export STAGE_GROUTE_ARGS = -congestion_iterations 10 -allow_congestion
$(TOP_BUILD)/%.odb: export STAGE_PRE_ROUTE = flow/scripts/top_trunk_rule.tcl

# The GDS is streamed by the stock flow from the final DEF in its own results folder, with the
# lane's GDS merged in. The SRAMs have no GDS. ADDITIONAL_LEFS given on make's command line
# replaces the platform's own additions, so the LEFs of the second and third Vt are named here
# again: without them the streamer cannot size those cells, and every flipped one lands a row
# height off its place.
TOP_GDS_LEFS = $(foreach vt,R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef \
               $(abspath $(TOP_LANE_VIEWS)/trn_lane.lef)
# The routed top is final when it passes the final check. Otherwise the ECO mends it; when the
# first round's result fails, the second round mends that, and its result must pass.
$(TOP_BUILD)/stamps/final_check: $(TOP_BUILD)/6_1_finish.odb $(TOP_CHECK_SCRIPTS) top-force
	$(call top_stamp,$(TOP_LANE_HOLD_MARGIN))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/stamps/final_check $(TOP_BUILD)/reports/slot_place.txt $(TOP_BUILD)/reports/slot_groute.txt
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	rm -f $(TOP_BUILD)/reports/check_*
	if $(call top_final_check,6_1_finish,$(TOP_BUILD)); then \
	  stage=6_1_finish; \
	else \
	  $(MAKE) $(TOP_BUILD)/6_5_eco_finish.odb || exit 1; \
	  if $(call top_final_check,6_5_eco_finish,$(TOP_BUILD)); then \
	    stage=6_5_eco_finish; \
	  else \
	    $(MAKE) $(TOP_BUILD)/6_9_eco2_finish.odb && $(call top_final_check,6_9_eco2_finish,$(TOP_BUILD)) || exit 1; \
	    stage=6_9_eco2_finish; \
	  fi; \
	fi; \
	for kind in def v spef; do cp $(TOP_BUILD)/$$stage.$$kind $(TOP_BUILD)/final.$$kind; done; \
	echo $$stage > $(TOP_BUILD)/reports/final_stage.txt; \
	cp $(TOP_BUILD)/$$stage.odb $@

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(LANE_BUILD)/final.gds
	mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/logs/asap7/trn_top/base
	cp $(TOP_BUILD)/final.def $(TOP_RESULTS)/6_final.def
	$(TOP_ORFS) do-gds \
	  ADDITIONAL_LEFS='$(TOP_GDS_LEFS)' \
	  ADDITIONAL_GDS='$(abspath $(LANE_BUILD)/final.gds)'
	cp $(TOP_RESULTS)/6_final.gds $@

# TARGETS
.PHONY: top-synth top-views top-floorplan top-place top-classes top-early top-cts top-groute top-final

top-synth: $(TOP_BUILD)/synth/trn_top.v
	@grep -m1 -E "^ +[0-9]+ .* cells$$" $(TOP_BUILD)/reports/asap7/trn_top/base/synth_stat.txt

top-views: $(TOP_LANE_VIEWS)/trn_lane_slow.lib

top-floorplan: $(TOP_BUILD)/2_3_pdn.odb

top-place: $(TOP_BUILD)/3_1_place.odb
	@cat $(TOP_BUILD)/reports/place_timing.txt
	$(call top_check_floorplan,$<)

# The floorplan check at the top: macros in N or FS, PHY ports in the PHY's order, scan chains
# through the lanes, and every lane top-edge pin clear of the halo that the rows leave around each
# map. The bad case moves map 0 over its lane's pins.
top_check_floorplan = CHECK_DB=$(1) CHECK_LIMITS=signoff/trn_top.limits.toml CHECK_UTILIZATION=0.60 \
                      CHECK_BOTTOM_PORTS='phy_* ck_phy phy_sync phase_quarter' CHECK_HALO=0 CHECK_ROW_HALO=2 \
                      CHECK_MAX_ROUTING_LAYER=M7 openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

.PHONY: top-floorplan-bad
top-floorplan-bad: $(TOP_BUILD)/3_1_place.odb
	@mkdir -p $(TOP_BUILD)/floorplan_bad
	BAD_INPUT=$< BAD_OUTPUT=$(TOP_BUILD)/floorplan_bad/bad.odb openroad -exit -no_init -threads 1 tests/floorplan_bad/move_map.tcl
	@if $(call top_check_floorplan,$(TOP_BUILD)/floorplan_bad/bad.odb) > $(TOP_BUILD)/floorplan_bad/check.log 2>&1; then \
	  echo "The floorplan check passed map 0 over its lane's pins"; exit 1; fi
	@grep -q "^FAIL pin u_lane_0/.*: under the halo of u_map_0.u_sram" $(TOP_BUILD)/floorplan_bad/check.log || \
	  { echo "The floorplan check missed the lane pins under map 0"; exit 1; }
	@grep -c "^FAIL pin u_lane_0/" $(TOP_BUILD)/floorplan_bad/check.log
	@echo "The floorplan check rejected map 0 over its lane's pins as expected"

top-classes: $(TOP_BUILD)/reports/place_classes.txt
	@cat $<

top-cts: $(TOP_BUILD)/4_1_cts.odb
	@cat $(TOP_BUILD)/reports/cts_clocks.txt

top-groute: $(TOP_BUILD)/5_2_groute_fast.odb

top-final: $(TOP_BUILD)/final.gds

top-early: $(TOP_BUILD)/3_1_place.odb
	signoff run signoff/trn_top.toml --early $<
