# ECO 1 CHECKS
# The release's own checks on the ECO's top, each into the folder under ECO1_CHECKS_DIR that
# matches its folder under build/checks. The lane, its database and its chains are the release's.
ECO1_CHECKS_DIR = build/checks_eco1
ECO1_TOP_DB = build/trn_top_eco1/final.odb

# Four jobs at a time, each a flat sta session or a layout session on one thread or a simulation
# on two, so that the checks never take more than eight threads beside other work.
ECO1_JOBS = 4

.PHONY: eco1-checks eco1-sim-checks eco1-timing-checks eco1-pin-order-check eco1-crossing-report

# SIMULATIONS
# The ECO adds no flop and keeps the release's chains, so the shift check holds the ECO's netlist
# to the release's chain report.
ECO1_SOURCE = build/eco1/src
ECO1_TOP_CHAINS = $(TOP_BUILD)/reports/scan_chains.txt
ECO1_SIM_THREADS = 2

eco1-sim-checks:
	$(MAKE) --no-print-directory -k SIM_BUILD=$(ECO1_CHECKS_DIR) SIM_SOURCE=$(ECO1_SOURCE) \
	  SIM_TOP_DB=$(ECO1_TOP_DB) SIM_TOP_CHAINS=$(ECO1_TOP_CHAINS) SIM_THREADS=$(ECO1_SIM_THREADS) sim-checks

# TIMING AND LAYOUT FIGURES
ECO1_SIGNOFF = build/signoff/trn_top_eco1

eco1-timing-checks:
	$(MAKE) --no-print-directory -k TIMING_CHECKS_DIR=$(ECO1_CHECKS_DIR) TOP_SIGNOFF=$(ECO1_SIGNOFF) \
	  LAYOUT_TOP_DB=$(ECO1_TOP_DB) timing-checks

# PIN ORDER
# Against the release's committed pin-order file, since the ECO moves no pin.
ECO1_TOP_DEF = build/trn_top_eco1/final.def

eco1-pin-order-check:
	$(MAKE) --no-print-directory PIN_ORDER_DEF=$(ECO1_TOP_DEF) PIN_ORDER_DIR=$(ECO1_CHECKS_DIR)/pin_order \
	  pin-order-check

# CROSSING ARRIVALS
ECO1_CROSSING_REPORT = runs/eco1_crossing_arrivals.rst

eco1-crossing-report:
	$(MAKE) --no-print-directory TIMING_CHECKS_DIR=$(ECO1_CHECKS_DIR) CROSSING_REPORT=$(ECO1_CROSSING_REPORT) \
	  crossing-report

# ALL
# Every part runs, and the target fails when any did. The crossing report reads the clock-arrival
# check's output and so comes last.
eco1-checks:
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j$(ECO1_JOBS) --output-sync=target \
	  eco1-sim-checks eco1-timing-checks eco1-pin-order-check || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k eco1-crossing-report || status=1; \
	exit $$status
