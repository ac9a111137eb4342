# THREADS
# Every tool gets the same count, so that runs repeat exactly.
THREADS := 4

# KIT
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL := $(KIT)/sg13g2_stdcell
SRAM := $(KIT)/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

TECH_LEF := $(STDCELL)/lef/sg13g2_tech.lef
CELL_LEF := $(STDCELL)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM)/lef/$(macro).lef)

# LIBERTY PER CORNER
# Cells first: the first file read sets the units.
LIBS_SLOW := $(STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(SRAM_MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
LIBS_FAST := $(STDCELL)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach macro,$(SRAM_MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
LIBS_TYP := $(STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(foreach macro,$(SRAM_MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)

# Extraction-fitted wire values of the kit's own flow setup
WIRE_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

export THREADS TECH_LEF CELL_LEF SRAM_LEFS LIBS_SLOW LIBS_FAST LIBS_TYP WIRE_RC

# COMMANDS
# The synthesis script takes its design from SYNTH_* variables in the environment.
SYNTHESIS = SYNTH_NETLIST=$@ gatesyn --run-record $(SYNTH_DIR)/$(SYNTH_TOP).run.json tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
VIEWER = openroad -threads $(THREADS) -no_splash -exit
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# CHANNEL NOISE
# The router's noise figure for every net along the top's channel, from the
# routed database and its extracted parasitics. The bad cases are the same
# layout with the resets' capacitance doubled, and a file that is no SPEF,
# and each must fail for its own reason.
CHANNEL_NOISE_DB ?= $(TOP_DIR)/final.odb
CHANNEL_NOISE_SPEF ?= $(TOP_DIR)/final.spef
CHANNEL_NOISE_REPORT ?= $(TOP_DIR)/channel_noise.rpt
CHANNEL_NOISE = LEVEL_SDC=$(TOP_SDC) $(LAYOUT) tools/channel_noise.tcl

.PHONY: channel-noise channel-noise-bad

channel-noise: $(TOP_DIR)/final.odb
	CHANNEL_NOISE_DB=$(CHANNEL_NOISE_DB) CHANNEL_NOISE_SPEF=$(CHANNEL_NOISE_SPEF) \
	    CHANNEL_NOISE_REPORT=$(CHANNEL_NOISE_REPORT) $(CHANNEL_NOISE) 2>&1 | tee $(basename $(CHANNEL_NOISE_REPORT)).log

channel-noise-bad: $(TOP_DIR)/final.odb
	python3 tests/cases/channel_noise_heavy.py $(TOP_DIR)/final.spef $(TOP_DIR)/channel_noise_heavy.spef \
	    --nets ring_rst_n trst_n --factor 2
	@for case in "heavy:$(TOP_DIR)/channel_noise_heavy.spef:nets in the channel may flip" \
	             "unread:tests/cases/channel_noise_unread.spef:was not read"; do \
	    name=$${case%%:*}; rest=$${case#*:}; spef=$${rest%%:*}; reason=$${rest#*:}; \
	    log=$(TOP_DIR)/channel_noise_bad_$$name.log; \
	    if CHANNEL_NOISE_DB=$(TOP_DIR)/final.odb CHANNEL_NOISE_SPEF=$$spef \
	        CHANNEL_NOISE_REPORT=$(TOP_DIR)/channel_noise_bad_$$name.rpt $(CHANNEL_NOISE) > $$log 2>&1; then \
	        echo "FAIL: the channel noise check passed $$spef"; exit 1; \
	    fi; \
	    if ! grep -q "CHECK FAILED: channel noise: .*$$reason" $$log; then \
	        echo "FAIL: on $$spef the check did not fail with '$$reason'"; tail -n 3 $$log; exit 1; \
	    fi; \
	    grep "CHECK FAILED" $$log | sed "s|^|expected on $$name: |"; \
	done
