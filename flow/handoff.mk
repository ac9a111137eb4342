# The sign-off runs must have read exactly the files handed off, so make
# signoff comes first.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_READS := $(HANDOFF)/read
LANE_MODES := func shift capture mbist
TOP_MODES := func shift capture mbist tap
TIMER := sta -no_splash -exit

# Release 1.0 by default; make handoff-observe gives the same steps the
# folders and runs of release 1.1.
HANDOFF_LANE_DIR ?= $(LANE_DIR)
HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_LANE_RUN ?= $(SIGNOFF_RUNS)/trk_lane
HANDOFF_TOP_RUN ?= $(SIGNOFF_RUNS)/trk_top

.PHONY: handoff handoff-views handoff-outline handoff-sdc handoff-read handoff-views-read handoff-cases

# Every release: 1.0 in $(HANDOFF), 1.1 in build/handoff-1.1 and the 133 MHz
# grade in build/handoff-133.
handoff: views-top
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-observe
	$(MAKE) --no-print-directory handoff-133

handoff-views:
	rm -rf $(HANDOFF)
	python3 scripts/handoff.py gather --design trk_lane --level-dir $(HANDOFF_LANE_DIR) --run $(HANDOFF_LANE_RUN) --out $(HANDOFF)/trk_lane
	python3 scripts/handoff.py gather --design trk_top --level-dir $(HANDOFF_TOP_DIR) --run $(HANDOFF_TOP_RUN) --out $(HANDOFF)/trk_top
	$(MAKE) --no-print-directory handoff-outline
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-read
	python3 scripts/handoff.py manifest --design trk_lane --level-dir $(HANDOFF_LANE_DIR) --run $(HANDOFF_LANE_RUN) \
	    --out $(HANDOFF)/trk_lane --modes "$(LANE_MODES)"
	python3 scripts/handoff.py manifest --design trk_top --level-dir $(HANDOFF_TOP_DIR) --run $(HANDOFF_TOP_RUN) \
	    --out $(HANDOFF)/trk_top --modes "$(TOP_MODES)" --block $(HANDOFF)/trk_lane:trk_lane:$(HANDOFF_LANE_DIR)

# OUTLINE
# Every shape of the top's GDS lies within its abstract's outline. The lane's
# own GDS reaches 0.63 um past its outline (its edge rails and n-well), so it
# must fail the same check, which shows the check at work; the top places the
# lanes inside its outline by that much.
handoff-outline:
	$(PYTHON_EXE) scripts/gds_outline.py --gds $(HANDOFF)/trk_top/trk_top.gds --lef $(HANDOFF)/trk_top/trk_top.lef --top trk_top
	@if $(PYTHON_EXE) scripts/gds_outline.py --gds $(HANDOFF)/trk_lane/trk_lane.gds --lef $(HANDOFF)/trk_lane/trk_lane.lef --top trk_lane; then \
	    echo "the lane's GDS passed the outline check"; exit 1; \
	fi

# CONSTRAINTS
# One session a mode and corner reads the final DEF with the sign-off
# parasitics of the corner, sources the mode's SDC after the tree and writes
# it out. The port delays count from the register nearest the mean clock
# arrival, which differs between corners, so each corner has its own file, as
# each corner of the sign-off has its own choice. The top is timed through
# the lane's handed-off views. Files are named LEVEL_MODE_CORNER.sdc.
HANDOFF_CORNERS := slow typ fast
HANDOFF_LANE_SDC := $(foreach mode,$(LANE_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trk_lane/trk_lane_$(mode)_$(corner).sdc))
HANDOFF_TOP_SDC := $(foreach mode,$(TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trk_top/trk_top_$(mode)_$(corner).sdc))
sdc_mode = $(word 1,$(subst _, ,$*))
sdc_corner = $(word 2,$(subst _, ,$*))

handoff-sdc: $(HANDOFF_LANE_SDC) $(HANDOFF_TOP_SDC)

$(HANDOFF)/trk_lane/trk_lane_%.sdc: scripts/handoff_sdc.tcl FORCE
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DESIGN=trk_lane HANDOFF_DEF=$(HANDOFF_LANE_DIR)/final.def HANDOFF_MODE_SDC=$(subst _func.sdc,_$(sdc_mode).sdc,$(LANE_SDC)) \
	    HANDOFF_CORNER=$(sdc_corner) HANDOFF_SDC=$@ \
	    HANDOFF_VIEWS=$(@D) HANDOFF_BLOCK_LEFS= \
	    $(VIEWER) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_trk_lane_$*.log 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/sdc_trk_lane_$*.log; exit 1; }
	@grep "^HANDOFF SDC" $(HANDOFF_LOGS)/sdc_trk_lane_$*.log

$(HANDOFF)/trk_top/trk_top_%.sdc: scripts/handoff_sdc.tcl FORCE
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DESIGN=trk_top HANDOFF_DEF=$(HANDOFF_TOP_DIR)/final.def HANDOFF_MODE_SDC=$(subst _func.sdc,_$(sdc_mode).sdc,$(TOP_SDC)) \
	    HANDOFF_CORNER=$(sdc_corner) HANDOFF_SDC=$@ \
	    HANDOFF_VIEWS=$(@D) HANDOFF_BLOCK_VIEWS=$(HANDOFF)/trk_lane HANDOFF_BLOCK_LEFS=$(HANDOFF)/trk_lane/trk_lane.lef \
	    $(VIEWER) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_trk_top_$*.log 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/sdc_trk_top_$*.log; exit 1; }
	@grep "^HANDOFF SDC" $(HANDOFF_LOGS)/sdc_trk_top_$*.log

# INTEGRATOR'S READ
# A fresh timer session for each level, mode and corner reads the netlist, the
# corner's SPEF and the written SDC, the top with its lanes as black boxes
# timed by the lane's view. Setup is taken at the slow corner, hold at the fast
# one, and both are set against the sign-off run's figures.
#
# Rounding stays within a picosecond, and 10 ps still catches a lost
# reference pin (the clock tree's mean arrival, 0.6 to 2.5 ns) or a wrong
# parasitics corner.
HANDOFF_TOLERANCE_PS := 10

HANDOFF_READ_LOGS := $(foreach mode,$(LANE_MODES),$(foreach corner,slow fast,$(HANDOFF_READS)/trk_lane_$(mode)_$(corner).log)) \
    $(foreach mode,$(TOP_MODES),$(foreach corner,slow fast,$(HANDOFF_READS)/trk_top_$(mode)_$(corner).log))

# Log names run trk_LEVEL_MODE_CORNER.
read_field = $(word $(1),$(subst _, ,$*))
read_design = trk_$(call read_field,2)
read_corner = $(call read_field,4)
read_libs = $(if $(filter slow,$(read_corner)),$(LIBS_SLOW),$(LIBS_FAST)) \
    $(if $(filter top,$(call read_field,2)),$(HANDOFF)/trk_lane/trk_lane_$(read_corner).lib)

# A read that fails leaves its log without a result, which the comparison
# reports, so every read runs.
$(HANDOFF_READS)/%.log: FORCE
	@mkdir -p $(@D)
	@READ_DESIGN=$(read_design) READ_CORNER=$(read_corner) READ_LIBS="$(strip $(read_libs))" \
	    READ_NETLIST=$(HANDOFF)/$(read_design)/$(read_design).v READ_SPEF=$(HANDOFF)/$(read_design)/$(read_design)_$(read_corner).spef \
	    READ_SDC=$(HANDOFF)/$(read_design)/$(read_design)_$(call read_field,3)_$(read_corner).sdc \
	    $(TIMER) scripts/handoff_read.tcl > $@ 2>&1 || true
	@grep -h "^READ" $@

handoff-read: $(HANDOFF_READ_LOGS) handoff-views-read
	@status=0; \
	python3 scripts/handoff.py compare --design trk_lane --run $(HANDOFF_LANE_RUN) --logs $(HANDOFF_READS) \
	    --modes "$(LANE_MODES)" --tolerance-ps $(HANDOFF_TOLERANCE_PS) --table $(HANDOFF_READS)/trk_lane.txt || status=1; \
	python3 scripts/handoff.py compare --design trk_top --run $(HANDOFF_TOP_RUN) --logs $(HANDOFF_READS) \
	    --modes "$(TOP_MODES)" --tolerance-ps $(HANDOFF_TOLERANCE_PS) --table $(HANDOFF_READS)/trk_top.txt || status=1; \
	exit $$status

# Each level's abstract and its three timing views, read once.
handoff-views-read:
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DESIGN=trk_lane HANDOFF_VIEWS=$(HANDOFF)/trk_lane HANDOFF_BLOCK_LEFS= \
	    $(VIEWER) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/views_trk_lane.log 2>&1 || { tail -n 3 $(HANDOFF_LOGS)/views_trk_lane.log; exit 1; }
	@grep "^VIEWS" $(HANDOFF_LOGS)/views_trk_lane.log
	HANDOFF_DESIGN=trk_top HANDOFF_VIEWS=$(HANDOFF)/trk_top HANDOFF_BLOCK_LEFS=$(HANDOFF)/trk_lane/trk_lane.lef \
	    $(VIEWER) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/views_trk_top.log 2>&1 || { tail -n 3 $(HANDOFF_LOGS)/views_trk_top.log; exit 1; }
	@grep "^VIEWS" $(HANDOFF_LOGS)/views_trk_top.log

# BAD CASES
# Each must fail: an SDC with a misspelt port, a port delay without the tree's
# reference pin, a sign-off record whose GDS hash differs, a sign-off figure
# 20 ps away from the read, a truncated timing view and a view session that
# read another corner's Liberty. They need a hand-off folder, so make handoff
# comes first.
handoff-cases:
	python3 tests/cases/handoff_cases.py --handoff $(HANDOFF) --runs $(SIGNOFF_RUNS) --lane-dir $(LANE_DIR) \
	    --libs "$(LIBS_SLOW)" --timer "$(TIMER)" --viewer "$(VIEWER)"
