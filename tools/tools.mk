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
