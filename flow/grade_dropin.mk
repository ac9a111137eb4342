# DROP-IN CHECK OF THE GRADE
# The grade's top must keep release 1.1's outline and pins, and its lane
# abstract 1.1's outline and pin shapes. Antenna figures and obstructions
# follow the implementation and are not compared. The bad cases move one top
# pin and one lane pin rectangle by one track, and each must fail on that pin
# alone.
GRADE_DROPIN := $(GRADE)/dropin
DROPIN_TOP_PIN := bsr_tdo
DROPIN_LANE_PIN := scan_en

# The four layouts are read, not listed as prerequisites, so that make never
# rebuilds a release to satisfy the check. A missing file fails the check.
DROPIN_CHECK = python3 scripts/check_dropin.py --top-ref $(OBSERVE_TOP)/final.def --lef-ref $(OBSERVE_LANE)/trk_lane.lef

.PHONY: grade-dropin grade-dropin-bad

grade-dropin: scripts/check_dropin.py
	@mkdir -p $(GRADE_DROPIN)
	$(DROPIN_CHECK) --top $(GRADE)/top/final.def --lef $(GRADE)/lane/trk_lane.lef 2>&1 | tee $(GRADE_DROPIN)/dropin.log

grade-dropin-bad: scripts/check_dropin.py tests/cases/dropin_bad.py
	@mkdir -p $(GRADE_DROPIN)
	python3 tests/cases/dropin_bad.py --top $(GRADE)/top/final.def --lef $(GRADE)/lane/trk_lane.lef \
	    --top-pin $(DROPIN_TOP_PIN) --lane-pin $(DROPIN_LANE_PIN) --out $(GRADE_DROPIN)

	@if $(DROPIN_CHECK) --top $(GRADE_DROPIN)/top_moved.def --lef $(GRADE)/lane/trk_lane.lef \
	    > $(GRADE_DROPIN)/top_moved.log 2>&1; then \
	    echo "FAIL: the drop-in check passed the top with $(DROPIN_TOP_PIN) moved by one track"; exit 1; \
	fi
	@grep -F "DROPIN FAILED: top signal pins: $(DROPIN_TOP_PIN): " $(GRADE_DROPIN)/top_moved.log | cut -c1-200
	@[ "$$(grep -c '^DROPIN FAILED' $(GRADE_DROPIN)/top_moved.log)" = 1 ] || \
	    { echo "FAIL: the moved top pin gave other failures too, see $(GRADE_DROPIN)/top_moved.log"; exit 1; }

	@if $(DROPIN_CHECK) --top $(GRADE)/top/final.def --lef $(GRADE_DROPIN)/lane_moved.lef \
	    > $(GRADE_DROPIN)/lane_moved.log 2>&1; then \
	    echo "FAIL: the drop-in check passed the lane with $(DROPIN_LANE_PIN) moved by one track"; exit 1; \
	fi
	@grep -F "DROPIN FAILED: lane signal pins: $(DROPIN_LANE_PIN): " $(GRADE_DROPIN)/lane_moved.log | cut -c1-200
	@[ "$$(grep -c '^DROPIN FAILED' $(GRADE_DROPIN)/lane_moved.log)" = 1 ] || \
	    { echo "FAIL: the moved lane pin gave other failures too, see $(GRADE_DROPIN)/lane_moved.log"; exit 1; }
