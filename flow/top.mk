LANE_LIB_FAST ?= $(LANE_DIR)/trk_lane_fast.lib

export LANE_LEF LANE_LIB LANE_LIB_FAST

.PHONY: floorplan-top place-top picture-top top-sources check-top-sources

floorplan-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb
picture-top: $(TOP_DIR)/place.png

# TOP LAYOUT
$(TOP_DIR)/floorplan.inputs: $(TOP_NETLIST) $(TOP_SDC) $(LANE_LEF) $(LANE_LIB) $(LANE_LIB_FAST) $(TOP_PIN_PLACES) \
    flow/common.tcl flow/top/floorplan.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LIBS_SLOW) $(LIBS_FAST) $(TOP_PIN_PLACES))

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

$(TOP_DIR)/place.inputs: $(TOP_DIR)/pdn.odb $(TOP_SDC) $(LANE_LIB) $(LANE_LIB_FAST) flow/common.tcl flow/top/place.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LIBS_SLOW) $(LIBS_FAST))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.inputs
	$(call layout_stage,flow/top/place.tcl,$(TOP_SDC))

# The top's configuration takes the taps from the committed copy, which must
# match the grid as built.
top-sources: $(TOP_DIR)/pdn.odb
	cp $(TOP_DIR)/power_sources.toml flow/top/power_sources.toml

check-top-sources: $(TOP_DIR)/pdn.odb
	@cmp -s $(TOP_DIR)/power_sources.toml flow/top/power_sources.toml || \
	    { echo "flow/top/power_sources.toml differs from the taps of the grid: run make top-sources"; exit 1; }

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
CI_STEPS := ci-signoff-lane ci-signoff-top ci-observe-bench ci-grade-bench ci-mutants-lane ci-mutants-top ci-flow \
    ci-equivalence ci-place-top ci-early-lane ci-early-top ci-grade-place ci-grade-early ci-floorplan-lane ci-floorplan-top \
    check-floorplan-bad check-floorplan-bad-top ci-equivalence-bad ci-model ci-scan-bad lane-antenna-cases antenna-gds-cases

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
	$(SIGNOFF) signoff/trk_$*.toml --only lock,design,bench,coverage

# The patch applies to the frozen RTL and the bench passes on the patched copy.
ci-observe-bench: observe-sources
	$(SIGNOFF) signoff/trk_lane_observe.toml --only lock,design,bench

# The grade's design file and bench at 7.5 ns, on the patched copy, and its
# lane through global placement with the early sign-off.
ci-grade-bench: grade-sources
	$(SIGNOFF) signoff/trk_lane_133.toml --only lock,design,bench

ci-grade-place: grade-sources
	$(MAKE) --no-print-directory grade-place-lane

ci-grade-early: ci-grade-place
	$(SIGNOFF) signoff/trk_lane_133.toml --early $(GRADE)/lane/place.def

ci-mutants-lane ci-mutants-top: ci-mutants-%:
	$(SIGNOFF) signoff/trk_$*.toml --only mutants

ci-equivalence ci-equivalence-bad: export LANE_RTL := $(LANE_RTL)

ci-equivalence: $(LANE_DIR)/place.odb
	tools/ci_equivalence.sh $(LANE_DIR)/place.odb $(SYNTH_DIR)/trk_lane.stages $(CI_DIR)/equivalence

ci-equivalence-bad: $(LANE_DIR)/place.odb
	tools/ci_equivalence.sh $(LANE_DIR)/place.odb $(SYNTH_DIR)/trk_lane.stages $(CI_DIR)/equivalence_bad fault

ci-early-lane: $(LANE_DIR)/place.odb
	$(SIGNOFF) signoff/trk_lane.toml --early $(LANE_DIR)/place.def

# The top is placed with the lane's views of all three corners, which its
# early sign-off reads too. A make of its own reads the file lists once the
# views exist.
ci-place-top: views-lane
	$(MAKE) --no-print-directory place-top

ci-early-top: $(TOP_DIR)/place.odb
	$(SIGNOFF) signoff/trk_top.toml --early $(TOP_DIR)/place.def

ci-floorplan-lane: check-floorplan-lane
ci-floorplan-top: check-floorplan-top

# The model's own tests, with its three planted faults, and the chain check on
# its bad netlists.
ci-model:
	@mkdir -p $(CI_DIR)
	python3 model/test_model.py
	! python3 model/test_model.py --fault ramp-sign > $(CI_DIR)/model_fault_ramp.log 2>&1
	! python3 model/test_model.py --fault tie-last > $(CI_DIR)/model_fault_tie.log 2>&1
	! python3 model/test_model.py --fault no-mean > $(CI_DIR)/model_fault_mean.log 2>&1

ci-scan-bad:
	python3 tests/cases/scan_bad_cases.py

# TOP LAYOUT AFTER PLACEMENT
# The clock tree and routing stages repair the functional, capture and shift
# modes together. The final stage extracts with the kit's flow rules, and the
# GDS takes the kit's cell layouts and the lane's own GDS, SRAMs and all.
TOP_MODE_SDC := $(foreach mode,func capture shift,$(subst _func.sdc,_$(mode).sdc,$(TOP_SDC)))
LANE_VIEWS := $(LANE_LIB) $(LANE_LIB_FAST)

.PHONY: cts-top route-top finish-top top

cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
finish-top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.png
top: finish-top check-top-sources

$(TOP_DIR)/cts.inputs: $(TOP_DIR)/place.odb $(TOP_MODE_SDC) $(LANE_VIEWS) flow/common.tcl flow/fanout.tcl flow/top/cts.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LIBS_SLOW) $(LIBS_FAST) $(SETUP_MARGIN))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.inputs
	$(call layout_stage,flow/top/cts.tcl,$(TOP_SDC))

$(TOP_DIR)/route.inputs: $(TOP_DIR)/cts.odb $(TOP_MODE_SDC) $(LANE_VIEWS) flow/common.tcl flow/top/route.tcl flow/diodes.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LIBS_SLOW) $(LIBS_FAST) $(ROUTER_THREADS) $(RESETS_FIRST) $(SETUP_MARGIN))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.inputs
	$(call layout_stage,flow/top/route.tcl,$(TOP_SDC))

# The final stage also writes final.def, final.v and final.spef.
$(TOP_DIR)/final.inputs: $(TOP_DIR)/route.odb $(TOP_MODE_SDC) $(LANE_VIEWS) flow/common.tcl flow/top/finish.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LIBS_SLOW) $(LIBS_FAST) $(RCX_RULES))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.inputs
	$(call layout_stage,flow/top/finish.tcl,$(TOP_SDC))

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(LANE_DIR)/final.gds scripts/merge_top_gds.py
	$(PYTHON_EXE) scripts/merge_top_gds.py --def $(TOP_DIR)/final.def --top trk_top --map $(LAYER_MAP) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(LANE_LEF) --gds $(STDCELL)/gds/sg13g2_stdcell.gds \
	    --block trk_lane=$(LANE_DIR)/final.gds --out $@ 2>&1 | tee $(basename $@).gds.log

# A small picture of the routed top for the README. The lane's abstract goes
# in with the macro views.
$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_DIR)/final.def PICTURE=$@ PICTURE_WIDTH=700 SRAM_LEFS="$(SRAM_LEFS) $(LANE_LEF)" \
	    $(VIEWER) scripts/picture.tcl 2>&1 | tee $(basename $@).picture.log

# FLAT TIMING
# Sign-off times the top by the lane's views alone, so each mode is timed
# again flat: the routed netlists of both levels with the parasitics of their
# sign-off runs, a lane's file read for each of the four copies. Every mode
# runs, and the target fails if any misses or lacks a file.
FLAT_LANE_RUN ?= $(SIGNOFF_RUNS)/trk_lane
FLAT_TOP_RUN ?= $(SIGNOFF_RUNS)/trk_top
FLAT_DIR := $(TOP_DIR)/flat
FLAT_MODES := func shift capture mbist tap

.PHONY: flat-timing

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; for mode in $(FLAT_MODES); do \
	    FLAT_MODE=$$mode FLAT_LANE_RUN=$(FLAT_LANE_RUN) FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_REPORTS=$(FLAT_DIR) FLAT_SDC=$(TOP_SDC) \
	        $(LAYOUT) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$$mode.log 2>&1 || failed=1; \
	    grep -h "^FLAT" $(FLAT_DIR)/flat_$$mode.log || echo "FLAT FAILED: $$mode ended without a result"; \
	done; exit $$failed

# A 5 ns dead cycle is shorter than the scan enable tree, so the shift mode
# must fail on it.
.PHONY: flat-timing-bad-enable

flat-timing-bad-enable:
	@mkdir -p $(FLAT_DIR)/bad_enable
	@if FLAT_MODE=shift FLAT_DEAD_CYCLE_NS=5 FLAT_LANE_RUN=$(FLAT_LANE_RUN) FLAT_TOP_RUN=$(FLAT_TOP_RUN) \
	    FLAT_REPORTS=$(FLAT_DIR)/bad_enable FLAT_SDC=$(TOP_SDC) $(LAYOUT) scripts/flat_timing.tcl > $(FLAT_DIR)/bad_enable/flat_shift.log 2>&1; then \
	    echo "the 5 ns dead cycle passed"; exit 1; \
	fi
	@grep -h "^FLAT FAILED: scan_en misses" $(FLAT_DIR)/bad_enable/flat_shift.log

# HAND-OFF VIEWS
# Each corner's timing view of the top comes from a session of its own, with
# the lane's view of the same corner; the slow session also writes the
# abstract.
TOP_VIEW_LIBS := $(foreach corner,slow typ fast,$(TOP_DIR)/trk_top_$(corner).lib)

.PHONY: views-top

views-top: $(TOP_VIEW_LIBS) $(TOP_DIR)/trk_top.lef

$(TOP_DIR)/trk_top_%.lib: $(TOP_DIR)/final.odb $(LANE_DIR)/trk_lane_%.lib $(TOP_SDC) flow/common.tcl flow/top/views.tcl
	LEVEL_DIR=$(@D) LEVEL_SDC=$(TOP_SDC) VIEW_CORNER=$* VIEW_LANE_LIB=$(LANE_DIR)/trk_lane_$*.lib \
	    $(LAYOUT) flow/top/views.tcl 2>&1 | tee $(TOP_DIR)/views_$*.log

$(TOP_DIR)/trk_top.lef: $(TOP_DIR)/trk_top_slow.lib ;
