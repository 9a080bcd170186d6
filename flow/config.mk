export DESIGN_NAME = cranesbill_mis
export DESIGN_NICKNAME = cranesbill_mis
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# sources: the design's own list unless the caller names other files
RTL_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/cranesbill_mis.json"))["files"]))')
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(abspath $(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file))))
export SDC_FILE = $(PROJECT_ROOT)/constraints/cranesbill_mis_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# corners: map for the slow corner, time at slow and fast
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_AREA = 1
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 6666
export SYNTH_HIER_SEPARATOR = /
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
export SYNTH_REPEATABLE_BUILD = 1

# floorplan
export DIE_WIDTH = 2280
export DIE_HEIGHT = 1140
export CORE_MARGIN = 10
export MACRO_HALO = 20
export PIN_LAYER_NORTH_SOUTH = Metal2
export PIN_LAYER_EAST_WEST = Metal3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
# spare clusters: at most one pitch apart over the free core
# The 6.666 ns trial (run r29) ended repair with 61,371 cells, and routing added 113 in
# release 1.4, so about 61,500 are expected. With 2% in hand that needs 79 clusters of 16,
# and 165 um is the widest pitch that lays at least 79 (80, which hold 2% up to 64,000 cells).
export SPARE_PITCH = 165

# clock tree: lead of the macro clock pins over the flops
export CLOCK_MACRO_LEAD = 0.15
# share of the leaves at or before the balance target, and the most swaps of the routed trim
export CLOCK_TARGET_SHARE = 0.97
export CLOCK_TRIM_LIMIT = 150

# timing repair after the clock tree
# Sign-off at maximum RC read the worst path 0.16 to 0.19 ns below the flow's last estimate
# (0.374 to 0.200 ns in run r24, 0.321 to 0.158 ns in run r25, 0.356 to 0.166 ns in runs
# r26 and r27), so the margin covers the largest gap with 0.16 ns in hand.
export SETUP_MARGIN = 0.35
export HOLD_MARGIN = 0.05
# downsizing margin: 0.15 ns above the setup margin, after which setup is repaired again
export DOWNSIZE_MARGIN = 0.5
