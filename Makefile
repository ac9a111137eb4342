SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
LANE_DIR := $(BUILD)/lane
TOP_DIR := $(BUILD)/top

include tools/tools.mk

# SOURCES
# Each level's RTL files are those of its design description.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL ?= $(call design_files,designs/trk_lane.json)
TOP_RTL ?= $(call design_files,designs/trk_top.json)
LANE_SDC ?= constraints/trk_lane_func.sdc
TOP_SDC ?= constraints/trk_top_func.sdc
LANE_NETLIST := $(LANE_DIR)/synth.v
TOP_NETLIST := $(TOP_DIR)/synth.v

# Views of the hardened lane. The top's synthesis and layout stages read them,
# and name them among their inputs from the first build on.
LANE_LEF := $(LANE_DIR)/trk_lane.lef
LANE_LIB ?= $(LANE_DIR)/trk_lane_slow.lib

export LANE_NETLIST TOP_NETLIST

# TOP PINS
# Every top keeps the signal pins where release 1.0 placed them
# (flow/top/pin_places.txt, written from 1.0's routed top by make
# top-pin-places), so that each build of it is a drop-in for the chip. The
# pin placer alone moves them with any change of the top's netlist.
TOP_PIN_PLACES ?= flow/top/pin_places.txt

# The channel resets are routed before every other net from receivers fixed
# in line with their pins (flow/top/route.tcl, Channel resets), in every top:
# a receiver that legalization moved aside drew trst_n off its cleared track
# in the rebuilt 1.0 top, beside scan_in[6], over the router's noise warning.
RESETS_FIRST ?= 1

# GRADE SETTINGS
# Empty for releases 1.0 and 1.1, which they leave as they were built. The
# 133 MHz grade (flow/grade.mk) gives each: the lane outline, the SRAM lead
# window, a setup margin for repair, a balanced lane reset tree, vias out of
# the lane pins and observe taps at the macro pins.
LANE_OUTLINE ?=
SRAM_LEAD ?=
SETUP_MARGIN ?=
LANE_RESET_TREE ?=
LANE_PIN_VIAS ?=
LANE_PIN_TAPS ?=
export LANE_OUTLINE SRAM_LEAD TOP_PIN_PLACES RESETS_FIRST SETUP_MARGIN LANE_RESET_TREE LANE_PIN_VIAS LANE_PIN_TAPS

.PHONY: all synth synth-lane synth-top floorplan-lane place-lane picture-lane ci-flow bench clean-lane clean-synth FORCE
FORCE:

all: place-lane

# INPUT STAMPS
# A stage runs again only when the hash of its inputs changes: the files it
# reads, the commands and the settings given as the first argument.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; echo '$(filter-out FORCE,$^)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A layout stage reads the database of the stage before and writes its own.
define layout_stage
	@mkdir -p $(@D)
	LEVEL_DIR=$(@D) LEVEL_SDC=$(2) $(LAYOUT) $(1) 2>&1 | tee $(basename $@).log
endef

# SYNTHESIS
synth: synth-lane synth-top
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

# The netlist goes to the level's folder, the reports to the synthesis folder.
export SYNTH_REPORTS = $(SYNTH_DIR)

$(SYNTH_DIR)/trk_lane.inputs: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTHESIS_VERSION) $(LIBS_SLOW))

$(LANE_NETLIST): $(SYNTH_DIR)/trk_lane.inputs
	@mkdir -p $(@D)
	$(SYNTHESIS) 2>&1 | tee $(SYNTH_DIR)/$(SYNTH_TOP).log

$(LANE_NETLIST): export SYNTH_TOP = trk_lane
$(LANE_NETLIST): export SYNTH_RTL = $(LANE_RTL)
$(LANE_NETLIST): export SYNTH_SDC = $(LANE_SDC)
$(LANE_NETLIST): export SYNTH_BLACKBOXES =
$(LANE_NETLIST): export SYNTH_MACRO_LIBS =
$(LANE_NETLIST): export SYNTH_MACRO_LEFS =

# The top sees each lane as a black box, timed by the lane's view.
$(SYNTH_DIR)/trk_top.inputs: $(TOP_RTL) $(TOP_SDC) $(LANE_LIB) $(LANE_LEF) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTHESIS_VERSION) $(LIBS_SLOW))

$(TOP_NETLIST): $(SYNTH_DIR)/trk_top.inputs
	@mkdir -p $(@D)
	$(SYNTHESIS) 2>&1 | tee $(SYNTH_DIR)/$(SYNTH_TOP).log

$(TOP_NETLIST): export SYNTH_TOP = trk_top
$(TOP_NETLIST): export SYNTH_RTL = $(TOP_RTL)
$(TOP_NETLIST): export SYNTH_SDC = $(TOP_SDC)
$(TOP_NETLIST): export SYNTH_BLACKBOXES = trk_lane
$(TOP_NETLIST): export SYNTH_MACRO_LIBS = $(LANE_LIB)
$(TOP_NETLIST): export SYNTH_MACRO_LEFS = $(LANE_LEF)

# LANE LAYOUT
floorplan-lane: $(LANE_DIR)/pdn.odb
place-lane: $(LANE_DIR)/place.odb
picture-lane: $(LANE_DIR)/place.png

$(LANE_DIR)/floorplan.inputs: $(LANE_NETLIST) $(LANE_SDC) flow/common.tcl flow/lane/floorplan.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LIBS_SLOW) $(LIBS_FAST) $(LANE_OUTLINE))

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/floorplan.inputs
	$(call layout_stage,flow/lane/floorplan.tcl,$(LANE_SDC))

$(LANE_DIR)/scan.inputs: $(LANE_DIR)/floorplan.odb flow/common.tcl flow/lane/scan.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(LANE_DIR)/scan.odb: $(LANE_DIR)/scan.inputs
	$(call layout_stage,flow/lane/scan.tcl)

$(LANE_DIR)/pdn.inputs: $(LANE_DIR)/scan.odb flow/common.tcl flow/lane/pdn.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(LANE_DIR)/pdn.odb: $(LANE_DIR)/pdn.inputs
	$(call layout_stage,flow/lane/pdn.tcl)

$(LANE_DIR)/place.inputs: $(LANE_DIR)/pdn.odb $(LANE_SDC) flow/common.tcl flow/lane/place.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LIBS_SLOW) $(LIBS_FAST))

$(LANE_DIR)/place.odb: $(LANE_DIR)/place.inputs
	$(call layout_stage,flow/lane/place.tcl,$(LANE_SDC))

$(LANE_DIR)/place.png: $(LANE_DIR)/place.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LANE_DIR)/place.def PICTURE=$@ $(VIEWER) scripts/picture.tcl 2>&1 | tee $(basename $@).picture.log

# The stage scripts stop on an unconstrained endpoint, an SDC line that
# matches nothing, an illegal macro or an unconnected supply.
ci-flow: $(LANE_DIR)/place.odb
	@grep -h "^CHECK" $(foreach stage,floorplan scan pdn place,$(LANE_DIR)/$(stage).log)

# TOP LAYOUT
-include flow/top.mk

# TESTBENCH
bench:
	tools/bench.sh

clean-lane:
	rm -rf $(LANE_DIR)

clean-synth:
	rm -rf $(SYNTH_DIR)

# LANE LAYOUT AFTER PLACEMENT
# The router alone runs on eight threads. The final stage extracts with the
# kit's flow rules, and the GDS takes the kit's cell and SRAM layouts.
ROUTER_THREADS := 8
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
CELL_GDS := $(STDCELL)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM)/gds/$(macro).gds)
LANE_VIEW_LIBS := $(foreach corner,slow typ fast,$(LANE_DIR)/trk_lane_$(corner).lib)

# Cut layers and their resistance in ohms, as the technology LEF gives them
CUT_OHMS := $(shell awk '/^LAYER /{layer=$$2} /TYPE[ \t]+CUT/{cut=layer} /^[ \t]+RESISTANCE [0-9.]+ ;/ && cut==layer {print layer, $$2; cut=""}' $(TECH_LEF))

export ROUTER_THREADS RCX_RULES CUT_OHMS

.PHONY: cts-lane route-lane finish-lane views-lane lane

cts-lane: $(LANE_DIR)/cts.odb
route-lane: $(LANE_DIR)/route.odb
finish-lane: $(LANE_DIR)/final.gds $(LANE_DIR)/final.png
views-lane: $(LANE_VIEW_LIBS) $(LANE_LEF)
lane: finish-lane views-lane $(SYNTH_DIR)/trk_lane.v

$(LANE_DIR)/cts.inputs: $(LANE_DIR)/place.odb $(LANE_SDC) flow/common.tcl flow/fanout.tcl flow/lane/cts.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LIBS_SLOW) $(LIBS_FAST) $(CUT_OHMS) $(SRAM_LEAD) $(SETUP_MARGIN) $(LANE_RESET_TREE))

$(LANE_DIR)/cts.odb: $(LANE_DIR)/cts.inputs
	$(call layout_stage,flow/lane/cts.tcl,$(LANE_SDC))

$(LANE_DIR)/route.inputs: $(LANE_DIR)/cts.odb $(LANE_SDC) flow/common.tcl flow/lane/route.tcl flow/lane/observe_taps.tcl flow/diodes.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LIBS_SLOW) $(LIBS_FAST) $(ROUTER_THREADS) $(CUT_OHMS) $(SRAM_LEAD) $(SETUP_MARGIN) $(LANE_PIN_VIAS) $(LANE_PIN_TAPS))

$(LANE_DIR)/route.odb: $(LANE_DIR)/route.inputs
	$(call layout_stage,flow/lane/route.tcl,$(LANE_SDC))

# The final stage also writes final.def, final.v, final.spef and the abstract trk_lane.lef.
$(LANE_DIR)/final.inputs: $(LANE_DIR)/route.odb $(LANE_SDC) flow/common.tcl flow/lane/finish.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LIBS_SLOW) $(LIBS_FAST) $(RCX_RULES) $(CUT_OHMS) $(SRAM_LEAD))

$(LANE_DIR)/final.odb: $(LANE_DIR)/final.inputs
	$(call layout_stage,flow/lane/finish.tcl,$(LANE_SDC))

$(LANE_DIR)/final.gds: $(LANE_DIR)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(LANE_DIR)/final.def --top trk_lane --map $(LAYER_MAP) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) --out $@ 2>&1 | tee $(basename $@).gds.log

$(LANE_DIR)/final.png: $(LANE_DIR)/final.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LANE_DIR)/final.def PICTURE=$@ $(VIEWER) scripts/picture.tcl 2>&1 | tee $(basename $@).picture.log

# Each corner's timing view comes from a session of its own.
$(LANE_DIR)/trk_lane_%.lib: $(LANE_DIR)/final.odb $(LANE_SDC) flow/common.tcl flow/lane/views.tcl
	LEVEL_DIR=$(@D) LEVEL_SDC=$(LANE_SDC) VIEW_CORNER=$* $(LAYOUT) flow/lane/views.tcl 2>&1 | tee $(LANE_DIR)/views_$*.log

# ABSTRACT WITH ANTENNA AREAS
# The slow session also writes the bare abstract and the pin table. The
# abstract that the top reads gets each signal pin's gate and diffusion areas
# from the table and the kit's LEFs, and is checked as it is written. The
# placement and final stages write an abstract of the same name without them,
# which this rule replaces, so the top no longer starts from the lane's
# placement.
LANE_ANTENNA := python3 scripts/lane_pin_antenna.py
LANE_KIT_LEFS := $(CELL_LEF) $(SRAM_LEFS)

$(LANE_DIR)/trk_lane_abstract.lef $(LANE_DIR)/trk_lane_pins.txt: $(LANE_DIR)/trk_lane_slow.lib ;

$(LANE_LEF): $(LANE_DIR)/trk_lane_abstract.lef $(LANE_DIR)/trk_lane_pins.txt scripts/lane_pin_antenna.py
	$(LANE_ANTENNA) annotate --abstract $(LANE_DIR)/trk_lane_abstract.lef --pins $(LANE_DIR)/trk_lane_pins.txt \
	    --kit-lef $(LANE_KIT_LEFS) --lef $@ 2>&1 | tee $(LANE_DIR)/trk_lane_lef.log

# Of the cases that tests/cases/lane_antenna_cases.py writes, the good one
# must pass and each bad one must fail: a pin without its areas, a wrong area,
# a line that is no LEF, and a table naming a master that the kit lacks.
LANE_ANTENNA_CASES := $(BUILD)/lane_antenna_cases
LANE_ANTENNA_BAD := unannotated.lef:pins.txt wrong_area.lef:pins.txt garbled.lef:pins.txt good.lef:unknown_pins.txt

.PHONY: lane-antenna-cases

lane-antenna-cases:
	python3 tests/cases/lane_antenna_cases.py --out $(LANE_ANTENNA_CASES)
	$(LANE_ANTENNA) check --lef $(LANE_ANTENNA_CASES)/good.lef --pins $(LANE_ANTENNA_CASES)/pins.txt --kit-lef $(LANE_KIT_LEFS)
	@for case in $(LANE_ANTENNA_BAD); do \
	    lef=$(LANE_ANTENNA_CASES)/$${case%%:*}; pins=$(LANE_ANTENNA_CASES)/$${case#*:}; \
	    if $(LANE_ANTENNA) check --lef $$lef --pins $$pins --kit-lef $(LANE_KIT_LEFS); then \
	        echo "FAIL: the check passed $$lef with $$pins"; exit 1; \
	    fi; \
	    echo "expected: the check fails $$lef with $$pins"; \
	done

# Sign-off reads the synthesized netlist from the synthesis folder.
$(SYNTH_DIR)/trk_lane.v: $(LANE_NETLIST)
	cp $< $@

# SIGN-OFF
# Rebuilds both levels from the sources, runs the sign-off command on each,
# then the project's own checks of what it does not measure.
SIGNOFF_RUNS := $(BUILD)/signoff

.PHONY: signoff own-checks

# Release 1.1 is the ECO on release 1.0's databases, so both are built, and
# release 1.2 is the 133 MHz grade, built afresh. The runs go side by side,
# since the extra DRC rules of each run on one core, but a top's LVS takes its
# lanes as clean only once their own run has passed, and the runs are
# staggered by memory (below).
SIGNOFF_CONFIGS := trk_lane trk_top trk_lane_observe trk_top_observe trk_lane_133 trk_top_133

signoff: lane top observe grade-lane grade-top
	$(MAKE) --no-print-directory -j6 SIGNOFF_STAGGER=1 $(foreach config,$(SIGNOFF_CONFIGS),signoff-$(config))
	$(MAKE) own-checks FLAT_LANE_RUN=$(SIGNOFF_RUNS)/trk_lane FLAT_TOP_RUN=$(SIGNOFF_RUNS)/trk_top
	$(MAKE) observe-checks
	$(MAKE) grade-own-checks

.PHONY: $(foreach config,$(SIGNOFF_CONFIGS),signoff-$(config))

# A configuration named in SIGNOFF_RECORD writes its figures to
# runs/signoff.csv instead of comparing them, for its first whole run.
SIGNOFF_RECORD ?=

$(foreach config,$(SIGNOFF_CONFIGS),signoff-$(config)): signoff-%:
	$(TOP_WAIT) signoff run signoff/$*.toml --out $(SIGNOFF_RUNS)/$* $(if $(filter $*,$(SIGNOFF_RECORD)),--record) \
	    > $(BUILD)/signoff_$*.log 2>&1; status=$$?; tail -n 3 $(BUILD)/signoff_$*.log; exit $$status

signoff-trk_top: signoff-trk_lane
signoff-trk_top_observe: signoff-trk_lane_observe
signoff-trk_top_133: signoff-trk_lane_133

# MEMORY
# A DRC with the kit's extra rules held up to 32 GB on a lane while its six
# decks ran together, and a top's deck was stopped for memory when the top,
# checking the lanes' contents, ran beside a lane's DRC. A top run after its lane's run has
# passed takes the lane as checked, and its DRC held at most 14 GB
# (runs/grade-133-taps.rst, Memory of a top's DRC). So the 133 MHz lane starts
# once the 1.1 lane has reached its DRC and its peak has passed, the first top
# once the 133 MHz lane's run has ended, and each top after its own lane's
# run, when 16 GB are free. The first top waits for the lane's end, not for
# 40 GB, since with the other two tops running 40 GB never came free.
# make signoff sets SIGNOFF_STAGGER, so that a configuration run on its own
# does not wait.
.PHONY: wait-lane-observe-drc wait-lane-133-end
WAIT_FOR_MEMORY := scripts/wait_for_memory.sh 40
TOP_MEMORY_GB := 16

ifdef SIGNOFF_STAGGER
signoff-trk_lane_133: | wait-lane-observe-drc
signoff-trk_top: | wait-lane-133-end
signoff-trk_top signoff-trk_top_observe signoff-trk_top_133: private TOP_WAIT = scripts/wait_for_memory.sh $(TOP_MEMORY_GB) &&
endif

wait-lane-observe-drc:
	$(WAIT_FOR_MEMORY) $(SIGNOFF_RUNS)/trk_lane_observe/drc/checked.gds $(SIGNOFF_RUNS)/trk_lane_observe/report.json

wait-lane-133-end:
	scripts/wait_for_memory.sh $(TOP_MEMORY_GB) $(SIGNOFF_RUNS)/trk_lane_133/report.json

own-checks: check-floorplan flat-timing flat-timing-bad-enable
	python3 scripts/check_scan.py --top $(TOP_DIR)/final.v --lane $(LANE_DIR)/final.v
	tools/shift_sim.sh --top $(TOP_DIR)/final.v --lane $(LANE_DIR)/final.v
	tools/bench.sh
	$(MAKE) gate-sim gate-sim-bad channel-noise channel-noise-bad
	$(MAKE) antenna-gds-cases antenna-gds-lane antenna-gds-top

# FULL-CHIP GATE-LEVEL RUNS
# Every testbench run on the top's final netlist with all four lanes as their
# final netlists, and once with a lane's tile buffer broken, which must fail.
BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("designs/trk_top.json"))["bench"]["plusargs"]))')

.PHONY: gate-sim gate-sim-bad

GATE_DESIGN ?= designs/trk_top.json

gate-sim:
	tools/gate_sim.sh --top $(TOP_DIR)/final.v --lane $(LANE_DIR)/final.v --design $(GATE_DESIGN) --out $(BUILD)/gatesim \
	    $(foreach test,$(BENCH_TESTS),--test $(test))

gate-sim-bad:
	tools/gate_sim.sh --top $(TOP_DIR)/final.v --lane $(LANE_DIR)/final.v --design $(GATE_DESIGN) --break-sram \
	    --out $(BUILD)/gatesim_bad

# HAND-OFF VIEWS
include flow/handoff.mk

# RELEASE 1.1
include flow/observe.mk
include flow/observe_equiv.mk
include flow/observe_force.mk
include flow/observe_shift.mk

# RELEASE 1.2
include flow/grade.mk
include flow/grade_dropin.mk

# LAYOUT ANTENNA CHECK
include flow/antenna.mk

# LAYOUT PICTURES
# The pictures in doc/images are made here from the placed and routed
# databases and copied over.
.PHONY: images
images:
	rm -f $(LANE_DIR)/place.png
	$(MAKE) $(LANE_DIR)/place.png PICTURE_WIDTH=700
	$(MAKE) $(TOP_DIR)/place.png $(TOP_DIR)/final.png
	cp $(LANE_DIR)/place.png doc/images/trk_lane_place.png
	cp $(TOP_DIR)/place.png doc/images/trk_top_place.png
	cp $(TOP_DIR)/final.png doc/images/trk_top_route.png

