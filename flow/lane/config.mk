export DESIGN_NAME     = trn_lane
export DESIGN_NICKNAME = trn_lane
export PLATFORM        = asap7

export VERILOG_FILES = rtl/trn_pkg.sv \
                       $(sort $(wildcard rtl/common/*.sv)) \
                       $(sort $(wildcard rtl/lane/*.sv))
export SDC_FILE      = flow/sdc/trn_lane.sdc

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = flow/scripts/lane_synth.tcl
export CORNER                 = WC

# The SDC sets its periods by mode, so ABC's target is given here: ck_phy's period at the grade
# that the flow closes at, from the grade table.
export ABC_CLOCK_PERIOD_IN_PS := $(shell tclsh flow/sdc/grades.tcl)
ifeq ($(ABC_CLOCK_PERIOD_IN_PS),)
  $(error flow/sdc/grades.tcl gave no synthesis clock period)
endif

# LVT leads, so flops and clock buffers are LVT. SLVT goes where it buys speed and must stay
# under 35% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Adders are left to ABC, which maps for delay, rather than to the stock map of FAx1 and HAxp5
# cells. The generic ABC pass inside synth is skipped, so only the Liberty pass maps logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
