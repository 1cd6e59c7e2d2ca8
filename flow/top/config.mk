export DESIGN_NAME     = trn_top
export DESIGN_NICKNAME = trn_top
export PLATFORM        = asap7

export VERILOG_FILES = rtl/trn_pkg.sv \
                       $(sort $(wildcard rtl/common/*.sv)) \
                       $(sort $(wildcard rtl/lane/*.sv)) \
                       $(sort $(wildcard rtl/top/*.sv))
export SDC_FILE      = flow/sdc/trn_top.sdc

# SYNTHESIS
# The lanes are hardened partitions: their RTL is read for the port list only, and the floorplan
# links them to the lane abstract.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = trn_lane
export SYNTH_CANONICALIZE_TCL = flow/scripts/top_canonicalize.tcl
export CORNER                 = WC

# ABC's target is ck_phy's period at the grade that the flow closes at, from the grade table.
export ABC_CLOCK_PERIOD_IN_PS := $(shell tclsh flow/sdc/grades.tcl)
ifeq ($(ABC_CLOCK_PERIOD_IN_PS),)
  $(error flow/sdc/grades.tcl gave no synthesis clock period)
endif

export ASAP7_USE_VT = LVT RVT SLVT

export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# MACROS
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib
