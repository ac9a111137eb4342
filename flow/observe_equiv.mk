# OBSERVE ECO EQUIVALENCE
# The ECO'd lane against the 1.0 lane, at every port but scan_out and at every
# SRAM pin, with scan_en low and test_mode free.
OBSERVE_GOLD ?= $(BUILD)/lane/final.v
OBSERVE_REVISED ?= $(BUILD)/observe/lane/final.v
OBSERVE_EQUIV_DIR ?= $(BUILD)/observe/equivalence

# The bad cases break this pin, the first of group 0 of u_w0
OBSERVE_BAD_POINT := u_w0.u_macro.A_DIN[0]
OBSERVE_BAD_CASES := gate inverted

.PHONY: observe-equivalence observe-equivalence-bad

observe-equivalence: $(OBSERVE_GOLD) $(OBSERVE_REVISED)
	@mkdir -p $(OBSERVE_EQUIV_DIR)
	tools/observe_equivalence.sh $(OBSERVE_GOLD) $(OBSERVE_REVISED) $(OBSERVE_EQUIV_DIR)/proof \
	    2>&1 | tee $(OBSERVE_EQUIV_DIR)/observe_equivalence.log

observe-equivalence-bad: $(OBSERVE_GOLD) $(OBSERVE_REVISED)
	@mkdir -p $(OBSERVE_EQUIV_DIR)
	@for case in $(OBSERVE_BAD_CASES); do \
	    python3 tests/cases/observe_equiv_bad.py $(OBSERVE_GOLD) $(OBSERVE_REVISED) \
	        $(OBSERVE_EQUIV_DIR)/bad_$$case.v --case $$case --macro u_w0.u_macro --pin A_DIN --bit 0 || exit 1; \
	    tools/observe_equivalence.sh $(OBSERVE_GOLD) $(OBSERVE_EQUIV_DIR)/bad_$$case.v \
	        $(OBSERVE_EQUIV_DIR)/bad_$$case '$(OBSERVE_BAD_POINT)' 2>&1 | tee $(OBSERVE_EQUIV_DIR)/bad_$$case.log || exit 1; \
	done
