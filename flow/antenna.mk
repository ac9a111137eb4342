# LAYOUT ANTENNA CHECK
# Every final GDS, with the SRAMs and lanes drawn in, is measured by a strict
# copy of the kit's antenna deck (scripts/antenna_gds.sh): a driver's or
# diode's diffusion counts for a layer only where that layer's net reaches it.
# The router's check_antennas reads the blocks' abstracts alone, and the kit's
# deck counts a diffusion that only a higher metal joins. A marker names its
# gate's instance from the DEF files.
ANTENNA_GDS := scripts/antenna_gds.sh
ANTENNA_THREADS := 4
ANTENNA_LEFS = $(foreach lef,$(CELL_LEF) $(SRAM_LEFS) $(1),--lef $(lef))

.PHONY: antenna-gds-lane antenna-gds-top antenna-gds-cases observe-antenna-gds-lane observe-antenna-gds-top

antenna-gds-lane:
	$(ANTENNA_GDS) --gds $(LANE_DIR)/final.gds --top trk_lane --out $(BUILD)/antenna/lane --threads $(ANTENNA_THREADS) \
	    --def $(LANE_DIR)/final.def $(call ANTENNA_LEFS)

antenna-gds-top:
	$(ANTENNA_GDS) --gds $(TOP_DIR)/final.gds --top trk_top --out $(BUILD)/antenna/top --threads $(ANTENNA_THREADS) \
	    --def $(TOP_DIR)/final.def --block trk_lane=$(LANE_DIR)/final.def $(call ANTENNA_LEFS,$(LANE_LEF))

# Release 1.1: the ECO'd lane, and the top that draws it
observe-antenna-gds-lane:
	$(ANTENNA_GDS) --gds $(OBSERVE_LANE)/final.gds --top trk_lane --out $(OBSERVE)/antenna/lane --threads $(ANTENNA_THREADS) \
	    --def $(OBSERVE_LANE)/final.def $(call ANTENNA_LEFS)

observe-antenna-gds-top:
	$(ANTENNA_GDS) --gds $(OBSERVE_TOP)/final.gds --top trk_top --out $(OBSERVE)/antenna/top --threads $(ANTENNA_THREADS) \
	    --def $(OBSERVE_TOP)/final.def --block trk_lane=$(OBSERVE_LANE)/final.def $(call ANTENNA_LEFS,$(OBSERVE_LANE)/trk_lane.lef)

# The check on the layouts of tests/cases/antenna_gds_cases.py: a gate whose
# diffusion joins at Metal1 passes; one whose diffusion only Metal4 joins, and
# one with none, each fail with a Metal3 marker.
ANTENNA_CASES := $(BUILD)/antenna_cases

antenna-gds-cases:
	python3 tests/cases/antenna_gds_cases.py --out $(ANTENNA_CASES)
	$(ANTENNA_GDS) --gds $(ANTENNA_CASES)/joined_low.gds --top TOP --out $(ANTENNA_CASES)/joined_low --threads 1
	@for case in joined_high no_diffusion; do \
	    if $(ANTENNA_GDS) --gds $(ANTENNA_CASES)/$$case.gds --top TOP --out $(ANTENNA_CASES)/$$case --threads 1; then \
	        echo "FAIL: the layout antenna check passed $$case.gds"; exit 1; \
	    fi; \
	    if ! grep -q "^  Ant.b_Metal3 301.3 " $(ANTENNA_CASES)/$$case/antenna.rpt; then \
	        echo "FAIL: $$case.gds failed without its Metal3 marker"; exit 1; \
	    fi; \
	    echo "expected: the layout antenna check fails $$case.gds on Metal3"; \
	done
