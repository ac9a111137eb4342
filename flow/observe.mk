# RELEASE 1.1: OBSERVING THE SRAMS' FUNCTIONAL INPUTS
# The RTL of release 1.0 stays frozen. The patch in eco/observe applies to a
# copy, which is synthesized, and the ECO places the new cells into the routed
# 1.0 lane. The top's database is reused as it stands.
OBSERVE := $(BUILD)/observe
OBSERVE_SRC := $(OBSERVE)/src
OBSERVE_SYNTH := $(OBSERVE)/synth
OBSERVE_LANE := $(OBSERVE)/lane
OBSERVE_TOP := $(OBSERVE)/top
OBSERVE_PATCHES := eco/observe/rtl.patch

.PHONY: observe-sources observe-synth observe-eco observe-lane observe-top observe

# PATCHED COPY
# The design descriptions in the copy name the copy's files.
$(OBSERVE_SRC)/.patched: $(OBSERVE_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) designs/trk_lane.json designs/trk_top.json
	rm -rf $(OBSERVE_SRC)
	mkdir -p $(OBSERVE_SRC)
	cp -r rtl tb designs $(OBSERVE_SRC)/
	for patch in $(OBSERVE_PATCHES); do patch -d $(OBSERVE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(OBSERVE_SRC)/rtl/|g' -e 's|"tb/|"$(OBSERVE_SRC)/tb/|g' $(OBSERVE_SRC)/designs/*.json
	touch $@

observe-sources: $(OBSERVE_SRC)/.patched

OBSERVE_LANE_RTL = $(if $(wildcard $(OBSERVE_SRC)/.patched),$(call design_files,$(OBSERVE_SRC)/designs/trk_lane.json))

# SYNTHESIS
$(OBSERVE_SYNTH)/trk_lane.inputs: $(OBSERVE_SRC)/.patched $(LANE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTHESIS_VERSION) $(LIBS_SLOW) $(OBSERVE_LANE_RTL))

$(OBSERVE_SYNTH)/trk_lane.v: $(OBSERVE_SYNTH)/trk_lane.inputs
	@mkdir -p $(@D)
	SYNTH_TOP=trk_lane SYNTH_RTL="$(call design_files,$(OBSERVE_SRC)/designs/trk_lane.json)" SYNTH_SDC=$(LANE_SDC) \
	    SYNTH_BLACKBOXES= SYNTH_MACRO_LIBS= SYNTH_MACRO_LEFS= SYNTH_REPORTS=$(OBSERVE_SYNTH) \
	    $(subst $(SYNTH_DIR),$(OBSERVE_SYNTH),$(SYNTHESIS)) 2>&1 | tee $(OBSERVE_SYNTH)/trk_lane.log

observe-synth: $(OBSERVE_SYNTH)/trk_lane.v

$(OBSERVE_LANE)/observe_cells.tcl: $(OBSERVE_SYNTH)/trk_lane.v scripts/observe_cells.py
	@mkdir -p $(@D)
	python3 scripts/observe_cells.py --netlist $< --out $@

# The top's wires over the lanes, in the lane's coordinates
$(OBSERVE_LANE)/top_keepout.tcl: $(TOP_DIR)/final.odb $(LANE_LEF) scripts/top_keepout.py
	@mkdir -p $(@D)
	python3 scripts/top_keepout.py --def $(TOP_DIR)/final.def --lef $(TECH_LEF) --block-lef $(LANE_LEF) \
	    --size $$(awk '/^MACRO trk_lane/{found=1} found && /SIZE/{print $$2, $$4; exit}' $(LANE_LEF)) \
	    --layers Metal2 Metal3 Metal4 Metal5 --out $@

# Free tracks of Metal4 and Metal5 in the 10 um edge band of the lane's
# abstract, which the top may use
$(OBSERVE_LANE)/edge_keepout.tcl: $(LANE_DIR)/final.odb scripts/lane_edge_keepout.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/lane_edge_keepout.py --def $(LANE_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	    --size $$(awk '/^MACRO trk_lane/{found=1} found && /SIZE/{print $$2, $$4; exit}' $(LANE_LEF)) \
	    --band 10 --layers Metal4 Metal5 --out $@

# ECO ON THE ROUTED LANE
$(OBSERVE_LANE)/eco.inputs: $(LANE_DIR)/final.odb $(OBSERVE_LANE)/observe_cells.tcl $(OBSERVE_LANE)/top_keepout.tcl \
    $(OBSERVE_LANE)/edge_keepout.tcl \
    $(LANE_SDC) constraints/trk_lane_shift.sdc flow/common.tcl flow/observe/eco.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LIBS_SLOW) $(LIBS_FAST) $(ROUTER_THREADS) $(CUT_OHMS))

$(OBSERVE_LANE)/route.odb: export OBSERVE_START = $(LANE_DIR)/final.odb
$(OBSERVE_LANE)/route.odb: export OBSERVE_CELLS = $(OBSERVE_LANE)/observe_cells.tcl
$(OBSERVE_LANE)/route.odb: export OBSERVE_FUNC_SDC = $(LANE_SDC)
$(OBSERVE_LANE)/route.odb: export OBSERVE_SHIFT_SDC = constraints/trk_lane_shift.sdc
$(OBSERVE_LANE)/route.odb: export OBSERVE_SPEF_SLOW = $(LANE_DIR)/final_slow.spef
$(OBSERVE_LANE)/route.odb: export OBSERVE_SPEF_FAST = $(LANE_DIR)/final_fast.spef
$(OBSERVE_LANE)/route.odb: export OBSERVE_KEEPOUT = $(OBSERVE_LANE)/top_keepout.tcl
$(OBSERVE_LANE)/route.odb: export OBSERVE_EDGE_KEEPOUT = $(OBSERVE_LANE)/edge_keepout.tcl

$(OBSERVE_LANE)/route.odb: $(OBSERVE_LANE)/eco.inputs
	$(call layout_stage,flow/observe/eco.tcl,$(LANE_SDC))

# FINAL STAGE, GDS AND VIEWS
# The lane's own final stage and view scripts run on the ECO's folder.
$(OBSERVE_LANE)/final.inputs: $(OBSERVE_LANE)/route.odb $(LANE_SDC) flow/common.tcl flow/lane/finish.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LIBS_SLOW) $(LIBS_FAST) $(RCX_RULES) $(CUT_OHMS))

$(OBSERVE_LANE)/final.odb: $(OBSERVE_LANE)/final.inputs
	$(call layout_stage,flow/lane/finish.tcl,$(LANE_SDC))

$(OBSERVE_LANE)/final.gds: $(OBSERVE_LANE)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(OBSERVE_LANE)/final.def --top trk_lane --map $(LAYER_MAP) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) --out $@ 2>&1 | tee $(basename $@).gds.log

# The picture in doc/images, made by make observe-images
$(OBSERVE_LANE)/final.png: $(OBSERVE_LANE)/final.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(OBSERVE_LANE)/final.def PICTURE=$@ PICTURE_WIDTH=700 \
	    $(VIEWER) scripts/picture.tcl 2>&1 | tee $(basename $@).picture.log

.PHONY: observe-images
observe-images: $(OBSERVE_LANE)/final.png
	cp $< doc/images/trk_lane_observe_route.png

$(OBSERVE_LANE)/trk_lane_%.lib: $(OBSERVE_LANE)/final.odb $(LANE_SDC) flow/common.tcl flow/lane/views.tcl
	LEVEL_DIR=$(@D) LEVEL_SDC=$(LANE_SDC) VIEW_CORNER=$* $(LAYOUT) flow/lane/views.tcl 2>&1 | tee $(OBSERVE_LANE)/views_$*.log

$(OBSERVE_LANE)/trk_lane_abstract.lef $(OBSERVE_LANE)/trk_lane_pins.txt: $(OBSERVE_LANE)/trk_lane_slow.lib ;

$(OBSERVE_LANE)/trk_lane.lef: $(OBSERVE_LANE)/trk_lane_abstract.lef $(OBSERVE_LANE)/trk_lane_pins.txt scripts/lane_pin_antenna.py
	$(LANE_ANTENNA) annotate --abstract $(OBSERVE_LANE)/trk_lane_abstract.lef --pins $(OBSERVE_LANE)/trk_lane_pins.txt \
	    --kit-lef $(LANE_KIT_LEFS) --lef $@ 2>&1 | tee $(OBSERVE_LANE)/trk_lane_lef.log

OBSERVE_LANE_VIEWS := $(foreach corner,slow typ fast,$(OBSERVE_LANE)/trk_lane_$(corner).lib) $(OBSERVE_LANE)/trk_lane.lef

observe-eco: $(OBSERVE_LANE)/route.odb
observe-lane: $(OBSERVE_LANE)/final.gds $(OBSERVE_LANE)/final.png $(OBSERVE_LANE_VIEWS)

# TOP WITH THE ECO'D LANES
# The top's layout is 1.0's, copied as it stands; only the lane's GDS under
# it and the lane's views change.
OBSERVE_TOP_COPIES := final.odb final.def final.v final.spef final.rpt

$(addprefix $(OBSERVE_TOP)/,$(OBSERVE_TOP_COPIES)): $(OBSERVE_TOP)/%: $(TOP_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/$* $@

$(OBSERVE_TOP)/final.gds: $(addprefix $(OBSERVE_TOP)/,$(OBSERVE_TOP_COPIES))
$(OBSERVE_TOP)/final.gds: $(TOP_DIR)/final.odb $(OBSERVE_LANE)/final.gds $(OBSERVE_LANE)/trk_lane.lef scripts/merge_top_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/merge_top_gds.py --def $(TOP_DIR)/final.def --top trk_top --map $(LAYER_MAP) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(OBSERVE_LANE)/trk_lane.lef --gds $(STDCELL)/gds/sg13g2_stdcell.gds \
	    --block trk_lane=$(OBSERVE_LANE)/final.gds --out $@ 2>&1 | tee $(basename $@).gds.log

observe-top: $(OBSERVE_TOP)/final.gds
observe: observe-lane observe-top

# CLOCK ARRIVALS AND SRAM LEADS
# A limit of 1 ps, which no flip-flop meets, must fail.
OBSERVE_CLOCK = LEVEL_DIR=$(OBSERVE_LANE) LEVEL_SDC=$(LANE_SDC) OBSERVE_START_REPORT=$(LANE_DIR)/final.rpt \
    $(LAYOUT) scripts/observe_clock.tcl

.PHONY: observe-clock observe-clock-bad

observe-clock: $(OBSERVE_LANE)/final.odb
	OBSERVE_CLOCK_REPORT=$(OBSERVE_LANE)/clock.rpt $(OBSERVE_CLOCK) 2>&1 | tee $(OBSERVE_LANE)/clock.log

observe-clock-bad: $(OBSERVE_LANE)/final.odb
	@if OBSERVE_CLOCK_LIMIT=0.001 OBSERVE_CLOCK_REPORT=$(OBSERVE_LANE)/clock_bad.rpt $(OBSERVE_CLOCK) \
	    > $(OBSERVE_LANE)/clock_bad.log 2>&1; then \
	    echo "FAIL: the clock report passed a limit of 1 ps"; exit 1; \
	fi
	@grep "CHECK FAILED: clock: .* observe flip-flops arrive over 0.001 ns" $(OBSERVE_LANE)/clock_bad.log | cut -c1-160

# HELD NETS
# The nets at the macros' A_DOUT and A_CLK pins and those of the SRAM clock
# lead repeaters keep 1.0's connections and wiring. The bad case is the ECO'd
# DEF with the wire of the net at u_w0's A_DOUT[0] moved by one track, which
# must fail.
.PHONY: observe-held observe-held-bad

observe-held: $(OBSERVE_LANE)/final.odb scripts/check_held_nets.py
	python3 scripts/check_held_nets.py --start $(LANE_DIR)/final.def --final $(OBSERVE_LANE)/final.def

observe-held-bad: $(OBSERVE_LANE)/final.odb scripts/check_held_nets.py
	awk 'index($$0, "( u_w0.u_macro A_DOUT[0] )") { found = 1 } \
	    found && /\+ ROUTED/ { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	    sub(/\( [0-9]+ /, "( " x + 480 " "); found = 0 } { print }' \
	    $(OBSERVE_LANE)/final.def > $(OBSERVE_LANE)/final_held_bad.def
	@if cmp -s $(OBSERVE_LANE)/final.def $(OBSERVE_LANE)/final_held_bad.def; then \
	    echo "FAIL: the bad case left the DEF as it was"; exit 1; \
	fi
	@if python3 scripts/check_held_nets.py --start $(LANE_DIR)/final.def --final $(OBSERVE_LANE)/final_held_bad.def \
	    > $(OBSERVE_LANE)/held_bad.log 2>&1; then \
	    echo "FAIL: the held-net check passed a moved A_DOUT wire"; exit 1; \
	fi
	@grep "HELD NETS FAILED: 1 of .* is wired otherwise" $(OBSERVE_LANE)/held_bad.log

# THE ROUTE STAGE'S REPAIRS AFTER THE ECO'S ROUTE
# The lane route stage's SRAM lead sizing and hold repair, run again on the
# ECO's routed database and, for comparison, on 1.0's. A measurement: the
# databases are left as they are, and the reports say what the two repairs
# would change.
.PHONY: observe-rerun

OBSERVE_RERUN = RERUN_DIR=$(@D) LEVEL_DIR=$(@D) LEVEL_SDC=$(LANE_SDC) $(LAYOUT) flow/observe/rerun.tcl

$(OBSERVE_LANE)/rerun_eco/rerun.rpt: $(OBSERVE_LANE)/route.odb $(LANE_SDC) flow/common.tcl flow/lane/route.tcl flow/observe/rerun.tcl
	@mkdir -p $(@D)
	RERUN_DB=$< $(OBSERVE_RERUN) 2>&1 | tee $(@D)/rerun.log

$(OBSERVE_LANE)/rerun_start/rerun.rpt: $(LANE_DIR)/route.odb $(LANE_SDC) flow/common.tcl flow/lane/route.tcl flow/observe/rerun.tcl
	@mkdir -p $(@D)
	RERUN_DB=$< $(OBSERVE_RERUN) 2>&1 | tee $(@D)/rerun.log

observe-rerun: $(OBSERVE_LANE)/rerun_eco/rerun.rpt $(OBSERVE_LANE)/rerun_start/rerun.rpt
	@for report in $^; do echo "== $$report"; cat $$report; done

# HAND-OFF OF RELEASE 1.1
# The top's views of each corner are written again over the ECO'd lane's
# views, a session a corner, and the hand-off steps then take the 1.1 folders
# and sign-off runs.
OBSERVE_TOP_VIEWS := $(foreach corner,slow typ fast,$(OBSERVE_TOP)/trk_top_$(corner).lib) $(OBSERVE_TOP)/trk_top.lef
HANDOFF_OBSERVE := $(BUILD)/handoff-1.1

$(OBSERVE_TOP)/trk_top_%.lib: $(OBSERVE_TOP)/final.odb $(OBSERVE_TOP)/final.spef $(OBSERVE_LANE)/trk_lane_%.lib $(TOP_SDC) \
    flow/common.tcl flow/top/views.tcl
	LEVEL_DIR=$(@D) LEVEL_SDC=$(TOP_SDC) VIEW_CORNER=$* VIEW_LANE_LIB=$(OBSERVE_LANE)/trk_lane_$*.lib \
	    $(LAYOUT) flow/top/views.tcl 2>&1 | tee $(OBSERVE_TOP)/views_$*.log

$(OBSERVE_TOP)/trk_top.lef: $(OBSERVE_TOP)/trk_top_slow.lib ;

.PHONY: observe-views-top handoff-observe

observe-views-top: $(OBSERVE_TOP_VIEWS) $(OBSERVE_TOP)/final.gds

handoff-observe: observe-views-top
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_OBSERVE) \
	    HANDOFF_LANE_DIR=$(OBSERVE_LANE) HANDOFF_TOP_DIR=$(OBSERVE_TOP) \
	    HANDOFF_LANE_RUN=$(SIGNOFF_RUNS)/trk_lane_observe HANDOFF_TOP_RUN=$(SIGNOFF_RUNS)/trk_top_observe

# OWN CHECKS OF RELEASE 1.1
# On the 1.0 top's netlist with the ECO'd lane's for all four lanes: the chain
# trace and shift, one capture into the observe flip-flops, the ECO's
# equivalence, forced-net and clock checks, the full-chip gate-level runs, and
# flat timing of every mode from the two 1.1 sign-off runs. Each has its
# failing case.
.PHONY: observe-checks

observe-checks:
	python3 scripts/check_scan.py --top $(TOP_DIR)/final.v --lane $(OBSERVE_LANE)/final.v
	$(MAKE) --no-print-directory observe-capture-sim observe-capture-sim-bad
	$(MAKE) --no-print-directory observe-equivalence observe-equivalence-bad observe-force-sim observe-force-sim-bad
	$(MAKE) --no-print-directory observe-clock observe-clock-bad observe-top-frozen observe-top-frozen-bad
	$(MAKE) --no-print-directory observe-held observe-held-bad
	tools/gate_sim.sh --top $(TOP_DIR)/final.v --lane $(OBSERVE_LANE)/final.v --out $(OBSERVE)/gatesim \
	    $(foreach test,$(BENCH_TESTS),--test $(test))
	tools/gate_sim.sh --top $(TOP_DIR)/final.v --lane $(OBSERVE_LANE)/final.v --break-sram --out $(OBSERVE)/gatesim_bad
	$(MAKE) --no-print-directory flat-timing flat-timing-bad-enable FLAT_DIR=$(OBSERVE_TOP)/flat \
	    FLAT_LANE_RUN=$(SIGNOFF_RUNS)/trk_lane_observe FLAT_TOP_RUN=$(SIGNOFF_RUNS)/trk_top_observe
	$(MAKE) --no-print-directory observe-antenna-gds-lane observe-antenna-gds-top

# TOP KEPT WHOLE
# The 1.1 top's layout, netlist and parasitics must be 1.0's byte for byte.
# The bad case is the same layout with u_lane1 moved by one site, which must
# fail.
.PHONY: observe-top-frozen observe-top-frozen-bad

observe-top-frozen: $(addprefix $(OBSERVE_TOP)/,$(OBSERVE_TOP_COPIES))
	@for file in final.def final.v final.spef; do \
	    cmp $(TOP_DIR)/$$file $(OBSERVE_TOP)/$$file || { echo "FAIL: $(OBSERVE_TOP)/$$file is not the 1.0 top's"; exit 1; }; \
	done
	@echo "TOP FROZEN: the 1.1 top's DEF, netlist and SPEF equal 1.0's"

observe-top-frozen-bad: $(OBSERVE_TOP)/final.def
	awk '$$2 == "u_lane1" && $$6 == "(" { $$7 += 480 } { print }' $(OBSERVE_TOP)/final.def > $(OBSERVE_TOP)/final_moved.def
	@if cmp -s $(TOP_DIR)/final.def $(OBSERVE_TOP)/final_moved.def; then \
	    echo "FAIL: the top with u_lane1 moved compares equal"; exit 1; \
	fi
	@grep "^ *- u_lane1 " $(OBSERVE_TOP)/final_moved.def | sed 's/^ */expected difference: /'
