# ECO 1 ON RELEASE 1.0
# Revision 2 of the register file as a functional ECO on the released top. The released RTL, bench
# and flow stay as they are, so that make rebuilds the release 1.0 database exactly. The ECO's RTL
# and bench are patches in eco/, applied to a copy under build/eco1/src; the copy's design.json
# names the copy's files. The lane is not touched: the ECO reads the release's lane views.
ECO1_SRC = build/eco1/src
ECO1_BUILD = build/trn_top_eco1
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_COPIED = design.json rtl tb tests/cases
ECO1_COPIED_FILES = design.json $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/models/*.v tests/cases/*))

# PATCHED COPY
$(ECO1_BUILD)/stamps/src: $(ECO1_COPIED_FILES) $(ECO1_PATCHES) scripts/eco_design.py top-force
	$(call top_stamp,$(ECO1_COPIED))

$(ECO1_SRC)/design.json: $(ECO1_BUILD)/stamps/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r design.json rtl tb $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) -i $(abspath $$patch) || exit 1; done
	python3 scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $(ECO1_SRC)/design.json.new
	mv $(ECO1_SRC)/design.json.new $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The release's synthesis, settings and script unchanged, on the copy's RTL. Sign-off's
# equivalence check proves the ECO's netlist against this one.
ECO1_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(ECO1_BUILD) \
            FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'
ECO1_VERILOG = $(patsubst %,$(ECO1_SRC)/%,rtl/trn_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
                 $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv)))
ECO1_RESULTS = $(ECO1_BUILD)/results/asap7/trn_top/base

$(ECO1_BUILD)/stamps/synth: $(ECO1_BUILD)/stamps/src flow/top/config.mk flow/scripts/top_canonicalize.tcl \
                            flow/sdc/trn_top.sdc top-force
	$(call top_stamp,$(TOP_DONT_USE))

$(ECO1_BUILD)/synth/trn_top.v: $(ECO1_BUILD)/stamps/synth $(ECO1_SRC)/design.json
	$(ECO1_ORFS) clean_synth
	$(ECO1_ORFS) VERILOG_FILES='$(ECO1_VERILOG)' $(ECO1_RESULTS)/1_2_yosys.v
	mkdir -p $(@D)
	cp $(ECO1_RESULTS)/1_2_yosys.v $@

.PHONY: eco1-synth
eco1-synth: $(ECO1_BUILD)/synth/trn_top.v

# ECO STAGES
# Edit and incremental global route, detailed route and finish on the released top's final
# database, each saved, with the flow's own scripts after the edit. The top's sessions read the
# release's lane views.
ECO1_START = $(TOP_BUILD)/final.odb
ECO1_OPENROAD = TOP_BUILD=$(ECO1_BUILD) TOP_NETLIST=$(TOP_BUILD)/synth/trn_top.v LANE_VIEWS=$(TOP_LANE_VIEWS) \
                TOP_DONT_USE='$(TOP_DONT_USE)' TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
                openroad -exit -no_init -threads $(TOP_THREADS)

# $(1) stage, $(2) script, $(3) inputs, $(4) stage it starts from
define eco1_stage
$(ECO1_BUILD)/stamps/$(1): $(3) $(2) $(TOP_COMMON) top-force
	$$(call top_stamp,$(TOP_DONT_USE))

$(ECO1_BUILD)/$(1).odb: $(ECO1_BUILD)/stamps/$(1)
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports
	$(ECO1_OPENROAD) -log $(ECO1_BUILD)/logs/$(1).log $(2)

$(ECO1_BUILD)/$(1).odb: export TOP_CORNER = slow
$(ECO1_BUILD)/$(1).odb: export STAGE_INPUT = $(4)
endef

$(eval $(call eco1_stage,7_1_eco1_edit,flow/scripts/eco1_edit.tcl,$(ECO1_START) $(TOP_ECO_COMMON),$(ECO1_START)))
$(eval $(call eco1_stage,7_2_eco1_droute,flow/scripts/droute.tcl,$(ECO1_BUILD)/7_1_eco1_edit.odb $(TOP_POST_CTS) flow/scripts/top_trunk_rule.tcl,$(ECO1_BUILD)/7_1_eco1_edit.odb))
$(eval $(call eco1_stage,7_3_eco1_finish,flow/scripts/finish.tcl,$(ECO1_BUILD)/7_2_eco1_droute.odb $(TOP_POST_CTS),$(ECO1_BUILD)/7_2_eco1_droute.odb))

$(ECO1_BUILD)/7_1_eco1_edit.odb: export ECO_SNAPSHOT = $(ECO1_BUILD)/reports/eco1_snapshot.txt
$(ECO1_BUILD)/%.odb: export STAGE_OPEN = flow/scripts/top_open_corners.tcl
$(ECO1_BUILD)/%.odb: export STAGE_OUTPUT = $@
$(ECO1_BUILD)/%.odb: export STAGE_REPORTS = $(ECO1_BUILD)/reports
$(ECO1_BUILD)/%.odb: export STAGE_CLOCKS = ck_phy ck_half ck_quarter ck_reg
$(ECO1_BUILD)/%.odb: export STAGE_LAYERS = M2-M7
$(ECO1_BUILD)/%.odb: export STAGE_FINAL = $(basename $@)
$(ECO1_BUILD)/%.odb: export STAGE_GROUTE_ARGS = -congestion_iterations 10 -allow_congestion
$(ECO1_BUILD)/%.odb: export STAGE_PRE_ROUTE = flow/scripts/top_trunk_rule.tcl

# FINAL CHECK
# The release's check sessions, both modes at both corners and clock slew at TT, on the ECO's
# own extraction. The ECO is final only when every session passes.
$(ECO1_BUILD)/stamps/final_check: $(ECO1_BUILD)/7_3_eco1_finish.odb $(TOP_CHECK_SCRIPTS) top-force
	$(call top_stamp,)

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/stamps/final_check
	rm -f $(ECO1_BUILD)/reports/check_*
	$(call top_final_check,7_3_eco1_finish,$(ECO1_BUILD))
	for kind in def v spef; do cp $(ECO1_BUILD)/7_3_eco1_finish.$$kind $(ECO1_BUILD)/final.$$kind; done
	cp $(ECO1_BUILD)/7_3_eco1_finish.odb $@


# GDS
# Streamed as the release's, from the ECO's final DEF, with the release's lane GDS merged in.
ECO1_ORFS_GDS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(ECO1_BUILD) \
                FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb $(LANE_BUILD)/final.gds
	mkdir -p $(ECO1_RESULTS) $(ECO1_BUILD)/logs/asap7/trn_top/base
	cp $(ECO1_BUILD)/final.def $(ECO1_RESULTS)/6_final.def
	$(ECO1_ORFS_GDS) do-gds \
	  ADDITIONAL_LEFS='$(TOP_GDS_LEFS)' \
	  ADDITIONAL_GDS='$(abspath $(LANE_BUILD)/final.gds)'
	cp $(ECO1_RESULTS)/6_final.gds $@

.PHONY: eco1-edit eco1-final
eco1-edit: $(ECO1_BUILD)/7_1_eco1_edit.odb
eco1-final: $(ECO1_BUILD)/final.gds

# FAULTS
# The release's planted faults, moved onto the patched copy, so that the ECO's sign-off plants
# them where its bench reads the RTL.
ECO1_FAULTS = $(patsubst tests/faults/%,build/eco1/faults/%,$(wildcard tests/faults/*.patch))

build/eco1/faults/%.patch: tests/faults/%.patch
	@mkdir -p $(@D)
	sed -e 's#^--- a/#--- a/$(ECO1_SRC)/#' -e 's#^+++ b/#+++ b/$(ECO1_SRC)/#' $< > $@

.PHONY: eco1-faults
eco1-faults: $(ECO1_FAULTS)

# PICTURE
# The seven cells framed in green over the placed cells around the register file, from the ECO's
# final database.
.PHONY: eco1-picture
eco1-picture: $(ECO1_BUILD)/final.odb
	PICTURE_DB=$< PICTURE_BOXES=$(ECO1_BUILD)/eco1.boxes PICTURE_MARK='eco1_*' \
	  openroad -exit -no_init scripts/layout_boxes.tcl > /dev/null
	python3 scripts/layout_picture.py $(ECO1_BUILD)/eco1.boxes runs/trn_top_eco1_cells.png 900 250,146,295,174.15
