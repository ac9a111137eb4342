# OBSERVE FORCE SIMULATION
# The bad case must fail with a miss that names the cut net.
OBSERVE_LANE_NETLIST ?= $(BUILD)/observe/lane/final.v
OBSERVE_FORCE_DIR ?= $(BUILD)/observe/force
OBSERVE_CUT_PIN ?= u_p A_ADDR[2]

.PHONY: observe-force-sim observe-force-sim-bad

observe-force-sim:
	tools/observe_force_sim.sh --lane $(OBSERVE_LANE_NETLIST) --out $(OBSERVE_FORCE_DIR)

observe-force-sim-bad:
	@mkdir -p $(OBSERVE_FORCE_DIR)/bad
	python3 tests/cases/observe_cut_input.py $(OBSERVE_LANE_NETLIST) $(OBSERVE_FORCE_DIR)/bad/cut_lane.v \
	    --pin "$(OBSERVE_CUT_PIN)" --record $(OBSERVE_FORCE_DIR)/bad/cut_net.txt
	tools/observe_force_sim.sh --lane $(OBSERVE_FORCE_DIR)/bad/cut_lane.v --out $(OBSERVE_FORCE_DIR)/bad \
	    --expect-miss "$$(cat $(OBSERVE_FORCE_DIR)/bad/cut_net.txt)"

# OBSERVE TAP CHECK
# The route stage's check from the pins, on a finished lane. The bad case
# hangs the tree input behind one pin's tap on the net ahead of the pin's
# driver, and the check must fail on that pin.
OBSERVE_TAP_DB ?= $(LANE_DIR)/final.odb
OBSERVE_TAP_BAD_DIR ?= $(LANE_DIR)/observe_taps_bad
OBSERVE_TAP_BAD_PIN ?= u_w1 A_DIN[1]

.PHONY: observe-taps-check observe-taps-check-bad

observe-taps-check:
	OBSERVE_DB=$(OBSERVE_TAP_DB) $(LAYOUT) scripts/check_observe_taps.tcl 2>&1 | tee $(LANE_DIR)/observe_taps.log

observe-taps-check-bad:
	@mkdir -p $(OBSERVE_TAP_BAD_DIR)
	OBSERVE_DB=$(OBSERVE_TAP_DB) OBSERVE_BAD_DB=$(OBSERVE_TAP_BAD_DIR)/bypass.odb OBSERVE_BAD_PIN="$(OBSERVE_TAP_BAD_PIN)" \
	    $(LAYOUT) tests/cases/observe_tap_bypass.tcl > $(OBSERVE_TAP_BAD_DIR)/case.log 2>&1
	@grep "^CASE:" $(OBSERVE_TAP_BAD_DIR)/case.log
	@if OBSERVE_DB=$(OBSERVE_TAP_BAD_DIR)/bypass.odb $(LAYOUT) scripts/check_observe_taps.tcl > $(OBSERVE_TAP_BAD_DIR)/check.log 2>&1; then \
	    echo "FAIL: the tap check passed a bypassed tap"; exit 1; \
	fi
	@grep -F "OBSERVE TAP FAULT (unobserved): $(OBSERVE_TAP_BAD_PIN):" $(OBSERVE_TAP_BAD_DIR)/check.log
	@grep "^CHECK FAILED" $(OBSERVE_TAP_BAD_DIR)/check.log
