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
