LANE_LIB_FAST ?= $(wildcard $(LANE_DIR)/trk_lane_fast.lib)

export LANE_LEF LANE_LIB LANE_LIB_FAST

.PHONY: floorplan-top place-top picture-top top-sources

floorplan-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb
picture-top: $(TOP_DIR)/place.png

# TOP LAYOUT
# The lane's placement writes its abstract.
$(LANE_LEF): $(LANE_DIR)/place.odb ;

$(TOP_DIR)/floorplan.inputs: $(TOP_NETLIST) $(TOP_SDC) $(LANE_LEF) flow/common.tcl flow/top/floorplan.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LIBS_SLOW) $(LIBS_FAST) $(LANE_LIB) $(LANE_LIB_FAST))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.inputs
	$(call layout_stage,flow/top/floorplan.tcl,$(TOP_SDC))

$(TOP_DIR)/scan.inputs: $(TOP_DIR)/floorplan.odb flow/common.tcl flow/top/scan.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.inputs
	$(call layout_stage,flow/top/scan.tcl)

$(TOP_DIR)/pdn.inputs: $(TOP_DIR)/scan.odb flow/common.tcl flow/top/pdn.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.inputs
	$(call layout_stage,flow/top/pdn.tcl)

$(TOP_DIR)/place.inputs: $(TOP_DIR)/pdn.odb $(TOP_SDC) flow/common.tcl flow/top/place.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LIBS_SLOW) $(LIBS_FAST) $(LANE_LIB) $(LANE_LIB_FAST))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.inputs
	$(call layout_stage,flow/top/place.tcl,$(TOP_SDC))

# The top's configuration takes the taps from the committed copy.
top-sources: $(TOP_DIR)/pdn.odb
	cp $(TOP_DIR)/power_sources.toml flow/top/power_sources.toml

$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_DIR)/place.def PICTURE=$@ $(VIEWER) flow/top/picture.tcl 2>&1 | tee $(basename $@).picture.log

# FLOORPLAN AND SCAN CHECK
# The lane's check writes its chain lengths, which the top's check reads.
FLOORPLAN_CHECK = $(VIEWER) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-bad check-floorplan-bad-top

check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: $(LANE_DIR)/place.odb
	@mkdir -p $(TOP_DIR)
	FLOORPLAN_LEVEL=lane FLOORPLAN_LAYOUT=$(LANE_DIR)/place.def FLOORPLAN_LANE_CHAINS=$(TOP_DIR)/lane_chains.txt \
	$(FLOORPLAN_CHECK) 2>&1 | tee $(TOP_DIR)/check_floorplan_lane.log

check-floorplan-top: $(TOP_DIR)/place.odb
	FLOORPLAN_LEVEL=top FLOORPLAN_LAYOUT=$(TOP_DIR)/place.def FLOORPLAN_LANE_CHAINS=$(TOP_DIR)/lane_chains.txt \
	$(FLOORPLAN_CHECK) 2>&1 | tee $(TOP_DIR)/check_floorplan_top.log

# Each bad lane layout holds one fault, and the check must fail on it by the
# named items and no others.
FLOORPLAN_BAD_CASES := rotated:sram_orientation,sram_pins pin_edge:lane_pins unswapped:scan_swap

check-floorplan-bad:
	@mkdir -p $(TOP_DIR)
	@for case in $(FLOORPLAN_BAD_CASES); do \
	    name=$${case%%:*}; item=$${case#*:}; \
	    layout=tests/cases/floorplan_bad_$$name.def; log=$(TOP_DIR)/check_floorplan_bad_$$name.log; \
	    if FLOORPLAN_LEVEL=lane FLOORPLAN_LAYOUT=$$layout $(FLOORPLAN_CHECK) > $$log 2>&1; then \
	        echo "FAIL: the floorplan check passed $$layout"; exit 1; \
	    fi; \
	    failed=$$(grep -o "^FLOORPLAN [a-z_]*: FAIL" $$log | cut -d' ' -f2 | tr -d ':' | sort -u | paste -sd,); \
	    if [ "$$failed" != "$$item" ]; then \
	        echo "FAIL: on $$layout the check failed [$$failed], expected [$$item]"; exit 1; \
	    fi; \
	    grep "^FLOORPLAN [a-z_]*: FAIL" $$log | sed "s|^|expected on $$layout: |"; \
	done

# The top's bad layout is its own placed DEF with u_lane1 turned from MY to
# R0 in place, which moves its pins to the far end of its south edge.
check-floorplan-bad-top: $(TOP_DIR)/place.odb
	sed 's/^\( *- u_lane1 trk_lane .*\) FN /\1 N /' $(TOP_DIR)/place.def > $(TOP_DIR)/place_bad_lane.def
	@if FLOORPLAN_LEVEL=top FLOORPLAN_LAYOUT=$(TOP_DIR)/place_bad_lane.def FLOORPLAN_LANE_CHAINS=$(TOP_DIR)/lane_chains.txt \
	    $(FLOORPLAN_CHECK) > $(TOP_DIR)/check_floorplan_bad_top.log 2>&1; then \
	    echo "FAIL: the floorplan check passed a top with u_lane1 in R0"; exit 1; \
	fi; \
	failed=$$(grep -o "^FLOORPLAN [a-z_]*: FAIL" $(TOP_DIR)/check_floorplan_bad_top.log | cut -d' ' -f2 | tr -d ':' | sort -u | paste -sd,); \
	if [ "$$failed" != "lane_corner,lane_pins" ]; then \
	    echo "FAIL: on the turned lane the check failed [$$failed], expected [lane_corner,lane_pins]"; exit 1; \
	fi; \
	grep "^FLOORPLAN [a-z_]*: FAIL" $(TOP_DIR)/check_floorplan_bad_top.log | sed "s|^|expected on the turned lane: |"

# CONTINUOUS INTEGRATION
# Each step is a target of its own with its log under the CI folder. A step
# that fails does not stop the others. Mutants run only on a level whose bench
# passed in the same run, and count as skipped otherwise.
CI_DIR := $(BUILD)/ci
CI_CPUS ?= 0-3
SIGNOFF := taskset -c $(CI_CPUS) signoff run
CI_STEPS := ci-signoff-lane ci-signoff-top ci-mutants-lane ci-mutants-top ci-flow ci-equivalence \
    place-top ci-early-lane ci-early-top ci-floorplan-lane ci-floorplan-top \
    check-floorplan-bad check-floorplan-bad-top ci-equivalence-bad

.PHONY: ci $(filter ci-%,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; skipped=0; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    step_start=$$(date +%s); log=$(CI_DIR)/$$step.log; \
	    case $$step in ci-mutants-*) \
	        if ! grep -qx pass $(CI_DIR)/ci-signoff-$${step#ci-mutants-}.result 2>/dev/null; then \
	            echo "CI $$step: skipped, the bench of this level did not pass"; skipped=$$((skipped + 1)); continue; \
	        fi;; \
	    esac; \
	    if $(MAKE) --no-print-directory $$step > $$log 2>&1; then \
	        result=pass; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); tail -n 15 $$log | sed 's/^/    /'; \
	    fi; \
	    echo $$result > $(CI_DIR)/$$step.result; \
	    echo "CI $$step: $$result in $$(( $$(date +%s) - step_start )) s"; \
	done; \
	echo "CI total $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed, $$skipped skipped"; \
	[ $$failed -eq 0 ]

ci-signoff-lane ci-signoff-top: ci-signoff-%:
	$(SIGNOFF) signoff/trk_$*.toml --only lock,design,bench

ci-mutants-lane ci-mutants-top: ci-mutants-%:
	$(SIGNOFF) signoff/trk_$*.toml --only mutants

ci-equivalence ci-equivalence-bad: export LANE_RTL := $(LANE_RTL)

ci-equivalence: $(LANE_DIR)/place.odb
	tools/ci_eqcheck.sh $(LANE_DIR)/place.odb $(SYNTH_DIR)/trk_lane.stages $(CI_DIR)/equivalence

ci-equivalence-bad: $(LANE_DIR)/place.odb
	tools/ci_eqcheck.sh $(LANE_DIR)/place.odb $(SYNTH_DIR)/trk_lane.stages $(CI_DIR)/equivalence_bad fault

ci-early-lane: $(LANE_DIR)/place.odb
	$(SIGNOFF) signoff/trk_lane.toml --early $(LANE_DIR)/place.def

ci-early-top: $(TOP_DIR)/place.odb
	$(SIGNOFF) signoff/trk_top.toml --early $(TOP_DIR)/place.def

ci-floorplan-lane: check-floorplan-lane
ci-floorplan-top: check-floorplan-top
