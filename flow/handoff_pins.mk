# PIN ORDER
# The committed pin-order file is written from the top's final DEF. The check writes it again from
# the current DEF, fails on any difference, and holds the layout to the PHY's order and the edges.
PIN_ORDER_DEF ?= $(TOP_BUILD)/final.def
PIN_ORDER_FILE = doc/trn_top_pins.csv
PIN_ORDER_DIR ?= build/checks/pin_order

.PHONY: pin-order pin-order-check pin-order-check-bad crossing-report

pin-order:
	python3 scripts/pin_order.py write $(PIN_ORDER_DEF) $(PIN_ORDER_FILE)

pin-order-check:
	@rm -rf $(PIN_ORDER_DIR)/current
	python3 scripts/pin_order.py check $(PIN_ORDER_DEF) $(PIN_ORDER_FILE) $(PIN_ORDER_DIR)/current

# BAD INPUT
# A cut-down copy of the DEF with two receive pins of channel 5 swapped, reg_ack on the bottom
# edge, one code pin on the wrong layer and ctl_slot_ready[6] over column 1. The check must fail
# and name each fault.
PIN_ORDER_BAD = $(PIN_ORDER_DIR)/bad

pin-order-check-bad:
	@rm -rf $(PIN_ORDER_BAD)
	@mkdir -p $(PIN_ORDER_BAD)
	python3 tests/pin_order_bad/bad_def.py $(PIN_ORDER_DEF) $(PIN_ORDER_BAD)/trn_top.def
	@if python3 scripts/pin_order.py check $(PIN_ORDER_BAD)/trn_top.def $(PIN_ORDER_FILE) $(PIN_ORDER_BAD) \
	    > $(PIN_ORDER_BAD)/check.log 2>&1; then \
	  echo "The pin-order check passed a bad DEF"; exit 1; fi
	@test "$$(tail -n 1 $(PIN_ORDER_BAD)/summary.txt)" = FAIL || \
	  { echo "The pin-order check wrote no verdict on the bad DEF, see $(PIN_ORDER_BAD)/check.log"; exit 1; }
	@for finding in "$(PIN_ORDER_FILE) differs from the database" \
	    "PHY order: phy_rx_data\[1650\] at .* lies left of " \
	    "PHY order: .* lies left of phy_rx_data\[1610\] " \
	    "PHY layers: phy_code\[1000\] " \
	    "ctl_slot_ready\[6\]: at .* not over column 6 " \
	    "reg_ack: on the bottom edge, not on the top edge"; do \
	  grep -Eq "^FAIL $$finding" $(PIN_ORDER_BAD)/summary.txt || \
	    { echo "The pin-order check missed: $$finding"; exit 1; }; done
	@grep -E "^FAIL .*(1650|1610|phy_code\[1000\]|ctl_slot_ready\[6\]|reg_ack|differs)" $(PIN_ORDER_BAD)/summary.txt
	@echo "The pin-order check rejected its bad DEF as expected"

# CROSSING ARRIVALS
# The report reads the clock-arrival check's output of the functional flat sessions at SS and FF,
# which make clock-arrivals writes. It runs no timing of its own.
CROSSING_REPORT ?= runs/crossing_arrivals.rst

crossing-report:
	python3 scripts/crossing_report.py $(TIMING_CHECKS_DIR)/clock_arrivals $(CROSSING_REPORT)
