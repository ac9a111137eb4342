# OBSERVE CAPTURE
# The top's netlist of release 1.0 with four copies of the observed lane. The
# shift simulation of 1.0 runs unchanged on it, then the capture simulation
# loads the chains, pulses one capture clock a pattern and unloads the macro
# pin parities. A stitch report named here must exist; set its variable empty
# to fall back to the reports beside the netlists, if any.
BUILD ?= build
OBSERVE_LANE_NETLIST ?= $(BUILD)/observe/lane/final.v
OBSERVE_TOP_NETLIST ?= $(BUILD)/top/final.v
OBSERVE_LANE_REPORT ?= $(dir $(OBSERVE_LANE_NETLIST))chains.rpt
OBSERVE_TOP_REPORT ?= $(dir $(OBSERVE_TOP_NETLIST))chains.rpt
OBSERVE_CAPTURE := $(BUILD)/observe/capture
OBSERVE_CAPTURE_BAD := $(OBSERVE_CAPTURE)/bad

.PHONY: observe-capture-sim observe-capture-sim-bad

observe-capture-sim:
	tools/shift_sim.sh --top $(OBSERVE_TOP_NETLIST) --lane $(OBSERVE_LANE_NETLIST) --out $(OBSERVE_CAPTURE)/shift
	tools/capture_sim.sh --top $(OBSERVE_TOP_NETLIST) --lane $(OBSERVE_LANE_NETLIST) \
	    --lane-report "$(OBSERVE_LANE_REPORT)" --top-report "$(OBSERVE_TOP_REPORT)" --out $(OBSERVE_CAPTURE)

# BAD LANES
# One parity flip-flop of the lane (u_w1, group 1) takes the next group's tree
# on D, or one input of its tree moves to a pin of the next group. Each copy
# must fail on that flip-flop in all four lanes and nowhere else. The table of
# the flip-flops must refuse a chain file with one of them missing, renamed or
# all gone.
OBSERVE_BAD_FLOP := u_w1.u_observe.parity_held[1]$$_DFF_P_

observe-capture-sim-bad:
	@mkdir -p $(OBSERVE_CAPTURE_BAD)
	python3 tests/cases/observe_bad_lane.py --lane $(OBSERVE_LANE_NETLIST) --fault wrong-group \
	    --wrapper u_w1 --group 1 --out $(OBSERVE_CAPTURE_BAD)/lane_wrong_group.v
	tools/capture_sim.sh --top $(OBSERVE_TOP_NETLIST) --lane $(OBSERVE_CAPTURE_BAD)/lane_wrong_group.v \
	    --lane-report "$(OBSERVE_LANE_REPORT)" --top-report "$(OBSERVE_TOP_REPORT)" \
	    --expect-fail '$(OBSERVE_BAD_FLOP)' --out $(OBSERVE_CAPTURE_BAD)/wrong_group
	python3 tests/cases/observe_table_cases.py --chains $(OBSERVE_CAPTURE_BAD)/wrong_group/chains.txt \
	    --out $(OBSERVE_CAPTURE_BAD)/table
	python3 tests/cases/observe_bad_lane.py --lane $(OBSERVE_LANE_NETLIST) --fault moved-input \
	    --wrapper u_w1 --group 1 --out $(OBSERVE_CAPTURE_BAD)/lane_moved_input.v
	tools/capture_sim.sh --top $(OBSERVE_TOP_NETLIST) --lane $(OBSERVE_CAPTURE_BAD)/lane_moved_input.v \
	    --lane-report "$(OBSERVE_LANE_REPORT)" --top-report "$(OBSERVE_TOP_REPORT)" \
	    --expect-fail '$(OBSERVE_BAD_FLOP)' --out $(OBSERVE_CAPTURE_BAD)/moved_input
