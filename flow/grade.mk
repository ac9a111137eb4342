# RELEASE 1.2: THE 133 MHZ GRADE
# Release 1.1's function (the frozen RTL with the observe patch, and the
# grade's own patch where there is one) implemented afresh at 7.5 ns. The
# grade is built by the same rules as release 1.0, in a folder of its own,
# with its own design files, constraints, outline and SRAM lead window:
# make grade-TARGET runs TARGET of this Makefile with the grade's settings,
# for instance make grade-lane, make grade-top or make grade-signoff-trk_lane_133.
GRADE := $(BUILD)/g133
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := eco/observe/rtl.patch $(wildcard grade/rtl.patch)

# The lane keeps the outline of releases 1.0 and 1.1; its floorplan stage
# takes it as a setting, since the grade's cells at 53% would widen it.
GRADE_LANE_OUTLINE := 1752.00 1096.20

# The top keeps the signal pins of releases 1.0 and 1.1, whose places come from
# flow/top/pin_places.txt, and routes the channel resets before every other
# net, so that ring_rst_n keeps its cleared Metal4 track from the pin, as every
# top does (Makefile, TOP PINS).
GRADE_TOP_PIN_PLACES := flow/top/pin_places.txt
GRADE_RESETS_FIRST := 1

# Setup repair aims 0.15 ns beyond zero slack at both levels, and the lane's
# reset gets a balanced tree.
GRADE_SETUP_MARGIN := 0.15
GRADE_LANE_RESET_TREE := 1

# The lane's wires leave its Metal2 and Metal4 pins through vias, as the top's
# router needs to reach them.
GRADE_LANE_PIN_VIAS := 1

# The observe trees take the nets at the macro pins, after the buffers that
# placement and repair put before them.
GRADE_LANE_PIN_TAPS := 1

# SRAM clock lead window in ns at the slow corner, derived for 7.5 ns in the
# specification's grade section.
GRADE_SRAM_LEAD := 0.55 0.85

.PHONY: grade-sources top-pin-places check-top-pin-places

top-pin-places: $(TOP_DIR)/final.odb scripts/pin_places.py
	python3 scripts/pin_places.py --def $(TOP_DIR)/final.def --out $(GRADE_TOP_PIN_PLACES)

check-top-pin-places: $(TOP_DIR)/final.odb scripts/pin_places.py
	python3 scripts/pin_places.py --def $(TOP_DIR)/final.def --out $(TOP_DIR)/pin_places.txt
	@cmp -s $(TOP_DIR)/pin_places.txt $(GRADE_TOP_PIN_PLACES) || \
	    { echo "$(GRADE_TOP_PIN_PLACES) differs from the pins of $(TOP_DIR)/final.def: run make top-pin-places"; exit 1; }

# PATCHED COPY
# The design files designs/trk_lane_133.json and designs/trk_top_133.json
# name the copy's files; the bench is the project's own tb/.
$(GRADE_SRC)/.patched: $(GRADE_PATCHES) $(wildcard rtl/*.sv) designs/trk_lane.json designs/trk_top.json
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl designs $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

grade-sources: $(GRADE_SRC)/.patched

GRADE_SETTINGS = BUILD=$(GRADE) \
    LANE_RTL="$(call design_files,designs/trk_lane_133.json)" \
    TOP_RTL="$(call design_files,designs/trk_top_133.json)" \
    LANE_SDC=constraints/trk_lane_133_func.sdc TOP_SDC=constraints/trk_top_133_func.sdc \
    LANE_OUTLINE="$(GRADE_LANE_OUTLINE)" SRAM_LEAD="$(GRADE_SRAM_LEAD)" \
    TOP_PIN_PLACES=$(GRADE_TOP_PIN_PLACES) RESETS_FIRST=$(GRADE_RESETS_FIRST) \
    SETUP_MARGIN=$(GRADE_SETUP_MARGIN) LANE_RESET_TREE=$(GRADE_LANE_RESET_TREE) LANE_PIN_VIAS=$(GRADE_LANE_PIN_VIAS) \
    LANE_PIN_TAPS=$(GRADE_LANE_PIN_TAPS) \
    OBSERVE_LANE_NETLIST=$(GRADE)/lane/final.v OBSERVE_TOP_NETLIST=$(GRADE)/top/final.v \
    GATE_DESIGN=designs/trk_top_133.json GRADE_BUILD=1

# OWN CHECKS
# Those of release 1.1, run on the grade's build, and the grade's own: the
# port budgets, the SRAM lead window, the drop-in check and the observe taps
# read from the macro pins, each with its failing case. Flat timing reads the grade's sign-off runs.
.PHONY: grade-own-checks

grade-own-checks: $(GRADE_SRC)/.patched
	$(MAKE) --no-print-directory grade-check-floorplan
	$(MAKE) --no-print-directory grade-flat-timing grade-flat-timing-bad-enable \
	    FLAT_LANE_RUN=$(SIGNOFF_RUNS)/trk_lane_133 FLAT_TOP_RUN=$(SIGNOFF_RUNS)/trk_top_133
	python3 scripts/check_scan.py --top $(GRADE)/top/final.v --lane $(GRADE)/lane/final.v
	$(MAKE) --no-print-directory grade-observe-capture-sim grade-observe-capture-sim-bad
	BENCH_DESIGN=designs/trk_top_133.json BENCH_OUT=$(GRADE)/bench tools/bench.sh
	$(MAKE) --no-print-directory grade-gate-sim grade-gate-sim-bad grade-channel-noise grade-channel-noise-bad
	$(MAKE) --no-print-directory grade-port-budgets grade-port-budgets-bad grade-lead-window grade-lead-window-bad
	$(MAKE) --no-print-directory check-top-pin-places grade-dropin grade-dropin-bad
	$(MAKE) --no-print-directory grade-observe-taps-check grade-observe-taps-check-bad
	$(MAKE) --no-print-directory grade-antenna-gds-lane grade-antenna-gds-top
	$(MAKE) --no-print-directory grade-observe-force-sim-bad grade-observe-force-sim

# HAND-OFF OF RELEASE 1.2
# The grade's views of both levels, each corner in a session of its own, and
# the hand-off steps on the grade's folders and sign-off runs, into
# build/handoff-133.
.PHONY: handoff-133

handoff-133: $(GRADE_SRC)/.patched
	$(MAKE) --no-print-directory grade-views-top
	$(MAKE) --no-print-directory grade-handoff-views HANDOFF=$(BUILD)/handoff-133 \
	    HANDOFF_LANE_RUN=$(SIGNOFF_RUNS)/trk_lane_133 HANDOFF_TOP_RUN=$(SIGNOFF_RUNS)/trk_top_133

# Only the top-level make hands targets to the grade. The lane views that this
# make exports are release 1.0's, and the grade finds its own.
ifndef GRADE_BUILD
grade-%: $(GRADE_SRC)/.patched FORCE
	@echo "grade: make $*"
	@env -u LANE_LIB -u LANE_LIB_FAST $(MAKE) --no-print-directory $(GRADE_SETTINGS) $*
endif

# MEASUREMENTS AND CHECKS ON THE GRADE'S LAYOUT
# The spine's share of each lane port budget, read from the routed top, must
# lie within the lane's budget. The bad case halves every budget.
GRADE_PORT_BUDGETS := {pix in} 3.0 {res in} 3.0 {cfg in} 3.0 {bist in} 3.0 {rst_n in} 3.5 {scan_in in} 4.25 \
    {res out} 5.0 {sts out} 5.0 {bist out} 5.0 {scan_out out} 2.25
GRADE_PORT_BUDGETS_BAD := {pix in} 1.5 {res in} 1.5 {cfg in} 1.5 {bist in} 1.5 {rst_n in} 1.75 {scan_in in} 2.125 \
    {res out} 2.5 {sts out} 2.5 {bist out} 2.5 {scan_out out} 1.125
PORT_BUDGETS_CHECK = LEVEL_DIR=$(TOP_DIR) LEVEL_SDC=$(TOP_SDC) LANE_LIB=$(LANE_DIR)/trk_lane_slow.lib \
    LANE_MEAN_ARRIVAL=$$(awk '/^clock_mean_arrival_slow_ns/ {print $$2}' $(LANE_DIR)/final.rpt) \
    $(LAYOUT) scripts/port_budgets.tcl

# The SRAM leads on the final lane against the grade's window, and the bounds
# that the SRAM paths' slacks set. The bad case gives a window of 0.9 to 1.0 ns.
LEAD_WINDOW_CHECK = LEVEL_DIR=$(LANE_DIR) LEVEL_SDC=$(LANE_SDC) $(LAYOUT) scripts/sram_lead_window.tcl

.PHONY: port-budgets port-budgets-bad lead-window lead-window-bad

port-budgets: $(TOP_DIR)/final.odb $(LANE_DIR)/final.rpt scripts/port_budgets.tcl
	PORT_BUDGETS="$(GRADE_PORT_BUDGETS)" $(PORT_BUDGETS_CHECK) 2>&1 | tee $(TOP_DIR)/port_budgets.log

port-budgets-bad: $(TOP_DIR)/final.odb $(LANE_DIR)/final.rpt scripts/port_budgets.tcl
	@if PORT_BUDGETS="$(GRADE_PORT_BUDGETS_BAD)" $(PORT_BUDGETS_CHECK) > $(TOP_DIR)/port_budgets_bad.log 2>&1; then \
	    echo "FAIL: the budget check passed budgets of half the size"; exit 1; \
	fi
	@grep "CHECK FAILED: budgets: the spine takes more" $(TOP_DIR)/port_budgets_bad.log | cut -c1-200

lead-window: $(LANE_DIR)/final.odb scripts/sram_lead_window.tcl
	LEAD_WINDOW_REPORT=$(LANE_DIR)/sram_lead_window.rpt $(LEAD_WINDOW_CHECK) 2>&1 | tee $(LANE_DIR)/sram_lead_window.log

lead-window-bad: $(LANE_DIR)/final.odb scripts/sram_lead_window.tcl
	@if SRAM_LEAD="0.9 1.0" LEAD_WINDOW_REPORT=$(LANE_DIR)/sram_lead_window_bad.rpt $(LEAD_WINDOW_CHECK) \
	    > $(LANE_DIR)/sram_lead_window_bad.log 2>&1; then \
	    echo "FAIL: the lead check passed a window of 0.9 to 1.0 ns"; exit 1; \
	fi
	@grep "CHECK FAILED: lead window: .*outside 0.9 to 1.0 ns" $(LANE_DIR)/sram_lead_window_bad.log | cut -c1-200

# PICTURES
# The grade's routed lane and top, copied into doc/images.
.PHONY: grade-images

grade-images: $(GRADE_SRC)/.patched
	rm -f $(GRADE)/lane/final.png
	$(MAKE) --no-print-directory grade-finish-lane PICTURE_WIDTH=700
	$(MAKE) --no-print-directory grade-finish-top
	cp $(GRADE)/lane/final.png doc/images/trk_lane_133_route.png
	cp $(GRADE)/top/final.png doc/images/trk_top_133_route.png
