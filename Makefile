SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place
MAKEFLAGS += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export NUM_CORES
export TMPDIR ?= /tmp
export PYTHON_EXE ?= $(shell command -v python3)

include flow/config.mk
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

OPENROAD_EXE := $(shell command -v openroad)
YOSYS_EXE := $(shell command -v yosys)
OPENROAD := $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit
# headless save_image
export QT_QPA_PLATFORM ?= offscreen

FLOW_DIR ?= $(CURDIR)/build/flow
LOG_DIR := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports
ORFS_WORK := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) NUM_CORES=$(NUM_CORES)

export FLOW_SDC := $(CURDIR)/constraints/cranesbill_mis_flow.sdc
FUNC_SDC := $(CURDIR)/constraints/cranesbill_mis_func.sdc
MODE_SDCS := $(FUNC_SDC) $(CURDIR)/constraints/cranesbill_mis_shift.sdc
export REPORT_DIR

SYNTH_DB := $(FLOW_DIR)/1_synth.odb
SYNTH_NETLIST := $(CURDIR)/build/synth/cranesbill_mis.v
FLOORPLAN_DB := $(FLOW_DIR)/2_1_floorplan.odb
SCAN_DB := $(FLOW_DIR)/2_2_scan.odb
GRID_DB := $(FLOW_DIR)/2_3_grid.odb
GLOBAL_PLACE_DB := $(FLOW_DIR)/3_1_global_place.odb
SPARES_DB := $(FLOW_DIR)/3_2_spares.odb
CHAINS_DB := $(FLOW_DIR)/3_3_chains.odb
PLACE_DB := $(FLOW_DIR)/3_4_place.odb
CLOCK_TREE_DB := $(FLOW_DIR)/4_1_clock_tree.odb
REPAIR_DB := $(FLOW_DIR)/4_2_repair.odb
GLOBAL_ROUTE_DB := $(FLOW_DIR)/5_1_global_route.odb
ROUTE_DB := $(FLOW_DIR)/5_2_route.odb
TRIM_DB := $(FLOW_DIR)/5_3_clock_trim.odb
FINAL_DIR := $(CURDIR)/build/final
FINAL_DB := $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_NAME).gds
export SYNTH_DB

# Each stage runs again only when the content of its inputs or the flow settings differ from
# the last successful run's, recorded as a hash in its stamp. Dates are never compared.
SETTINGS := $(foreach name,DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO PIN_LAYER_NORTH_SOUTH PIN_LAYER_EAST_WEST \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY SPARE_PITCH CLOCK_MACRO_LEAD CLOCK_TARGET_SHARE CLOCK_TRIM_LIMIT SETUP_MARGIN HOLD_MARGIN DOWNSIZE_MARGIN NUM_CORES,$(name)=$($(name)))
# $(call stage_in,folder,label,name,inputs,outputs,command,settings): the stamp, log and run
# time go to the folder, and the messages start with the label
define stage_in
	@mkdir -p $(1)/logs $(1)/reports
	@hash=$$({ sha256sum $(4); echo "$(7)"; } | sha256sum | cut -c1-64); \
	present=1; for output in $(5); do [[ -f $$output ]] || present=0; done; \
	if [[ $$present == 1 && -f $(1)/$(3).stamp && "$$(< $(1)/$(3).stamp)" == "$$hash" ]]; then \
	  echo "$(2)$(3): inputs unchanged"; \
	else \
	  rm -f $(1)/$(3).stamp; \
	  echo "$(2)$(3): running, log in $(1)/logs/$(3).log"; \
	  start=$$(date +%s); \
	  ( $(6) ) > $(1)/logs/$(3).log 2>&1 || { tail -n 40 $(1)/logs/$(3).log; echo "$(2)$(3): FAILED"; exit 1; }; \
	  echo "$$hash" > $(1)/$(3).stamp; \
	  echo "$(3) $$(( $$(date +%s) - start )) s" >> $(1)/stage_times.txt; \
	fi
endef

# $(call stage,name,inputs,outputs,command,settings)
stage = $(call stage_in,$(FLOW_DIR),,$(1),$(2),$(3),$(4),$(5))

# $(call openroad_stage,name,script,input database,output database,other inputs)
define openroad_stage
$(call stage,$(1),$(2) $(5) flow/load.tcl flow/mirror.tcl flow/config.mk $(FLOW_SDC) $(3),$(4),PREVIOUS_DB=$(3) STAGE_DB=$(4) $(OPENROAD) $(2),$(SETTINGS))
endef

.PHONY: synth unit-cells floorplan floorplan_stage scan grid global_place spares scan_chains detail_place place constraints check-floorplan ci-flow clean-flow \
	clock_tree cts repair global_route detail_route clock_trim route final_stage final gds

# synthesis
SYNTH_INPUTS := $(VERILOG_FILES) flow/config.mk flow/synth.tcl flow/abc_area.script flow/synth_keep.tcl $(FLOW_SDC)
synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_DB) $(SYNTH_NETLIST),\
	  $(ORFS) clean_synth && $(ORFS) synth && \
	  cp $(ORFS_RESULTS)/1_synth.odb $(SYNTH_DB) && \
	  mkdir -p $(dir $(SYNTH_NETLIST)) && cp $(ORFS_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST))
	$(call stage,synth_report,flow/synth_report.tcl $(SYNTH_DB),$(REPORT_DIR)/synth_cells.txt,$(OPENROAD) flow/synth_report.tcl)
	@head -n 12 $(REPORT_DIR)/synth_cells.txt

# cells and flops by unit, from a hierarchical synthesis of its own, for the specification
UNIT_CELLS_WORK := $(CURDIR)/build/unit_cells
unit-cells:
	$(ORFS) WORK_HOME=$(UNIT_CELLS_WORK) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	$(PYTHON_EXE) scripts/unit_cells.py $(UNIT_CELLS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt

# floorplan, scan replacement and power grid
floorplan: grid

floorplan_stage: synth
	$(call openroad_stage,floorplan,flow/floorplan.tcl,$(SYNTH_DB),$(FLOORPLAN_DB))

scan: floorplan_stage
	$(call openroad_stage,scan,flow/scan.tcl,$(FLOORPLAN_DB),$(SCAN_DB))

grid: scan
	$(call openroad_stage,grid,flow/grid.tcl,$(SCAN_DB),$(GRID_DB),flow/supplies.tcl)

# placement
global_place: grid
	$(call openroad_stage,global_place,flow/global_place.tcl,$(GRID_DB),$(GLOBAL_PLACE_DB))

# spare clusters at fixed places, before the chains that take their flops
spares: global_place
	$(call openroad_stage,spares,flow/spares.tcl,$(GLOBAL_PLACE_DB),$(SPARES_DB),flow/scan_trace.tcl)

scan_chains: spares
	$(call openroad_stage,scan_chains,flow/scan_chains.tcl,$(SPARES_DB),$(CHAINS_DB),flow/scan_trace.tcl)

detail_place: scan_chains
	$(call openroad_stage,detail_place,flow/detail_place.tcl,$(CHAINS_DB),$(PLACE_DB))

place: detail_place
	$(call stage,place_report,flow/place_report.tcl flow/load.tcl $(FUNC_SDC) $(PLACE_DB),$(REPORT_DIR)/place_timing.txt,\
	  PREVIOUS_DB=$(PLACE_DB) REPORT_SDC=$(FUNC_SDC) $(OPENROAD) flow/place_report.tcl)
	$(call outline_report,place,$(PLACE_DB))
	@cat $(REPORT_DIR)/place_summary.txt
	@tail -n 1 $(REPORT_DIR)/place_outline/outline.txt

# clock tree, then setup and hold repair against the port budgets of the built tree
clock_tree: detail_place
	$(call openroad_stage,clock_tree,flow/clock_tree.tcl,$(PLACE_DB),$(CLOCK_TREE_DB),flow/scan_trace.tcl flow/clock_arrival.tcl)

repair: clock_tree
	$(call openroad_stage,repair,flow/repair.tcl,$(CLOCK_TREE_DB),$(REPAIR_DB),flow/macro_inputs.tcl)

# $(call outline_report,stage,database): cells, area and utilization, reported only
define outline_report
	$(call stage,$(1)_outline,scripts/outline.py scripts/check_common.py $(2),$(REPORT_DIR)/$(1)_outline/outline.txt,\
	  $(OPENROAD_EXE) -python -no_init -no_splash -exit scripts/outline.py --odb $(2) --out $(REPORT_DIR)/$(1)_outline)
endef

# $(call timing_reports,stage,database,parasitics,mode)
define timing_reports
	$(call stage,$(1)_$(4)_timing,flow/timing_report.tcl flow/macro_inputs.tcl flow/load.tcl $(CURDIR)/constraints/$(DESIGN_NAME)_$(4).sdc $(2),\
	  $(REPORT_DIR)/$(1)_$(4)_slow_timing.txt $(REPORT_DIR)/$(1)_$(4)_fast_timing.txt,\
	  for corner in slow fast; do PREVIOUS_DB=$(2) REPORT_SDC=$(CURDIR)/constraints/$(DESIGN_NAME)_$(4).sdc CORNER=$$corner \
	    REPORT_STAGE=$(1) PARASITICS=$(3) $(OPENROAD) flow/timing_report.tcl; done)
endef

# $(call clock_reports,stage,database,extract)
define clock_reports
	$(call stage,$(1)_clocks,flow/clock_report.tcl flow/clock_arrival.tcl flow/load.tcl $(FUNC_SDC) $(2),$(REPORT_DIR)/$(1)_clocks.txt,\
	  rm -f $(REPORT_DIR)/$(1)_clocks.txt && for corner in slow typ fast; do PREVIOUS_DB=$(2) REPORT_SDC=$(FUNC_SDC) CORNER=$$corner \
	    REPORT_STAGE=$(1) EXTRACT=$(if $(3),1,0) $(OPENROAD) flow/clock_report.tcl; done)
endef

cts: repair
	$(call clock_reports,cts,$(REPAIR_DB))
	$(call timing_reports,cts,$(REPAIR_DB),placement,func)
	@cat $(REPORT_DIR)/cts_clocks.txt
	@grep -h "^cts " $(REPORT_DIR)/timing_summary.txt | tail -n 2

# routing
global_route: repair
	$(call openroad_stage,global_route,flow/global_route.tcl,$(REPAIR_DB),$(GLOBAL_ROUTE_DB))

detail_route: global_route
	$(call openroad_stage,detail_route,flow/detail_route.tcl,$(GLOBAL_ROUTE_DB),$(ROUTE_DB))

# skew trim at the leaf drivers on the extracted routed block; only the trimmed nets are
# rerouted, in a scratch session with every other net held
clock_trim: detail_route
	$(call stage,clock_trim,flow/clock_trim.tcl flow/clock_trim_route.tcl flow/clock_arrival.tcl flow/eco/wires.tcl \
	  flow/eco/route_scratch.tcl flow/held_shapes.tcl flow/eco/compare_wires.py flow/load.tcl flow/config.mk $(FLOW_SDC) $(ROUTE_DB),$(TRIM_DB),\
	  PREVIOUS_DB=$(ROUTE_DB) $(OPENROAD) flow/clock_trim.tcl && \
	  PREVIOUS_DB=$(ROUTE_DB) STAGE_DB=$(TRIM_DB) $(OPENROAD) flow/clock_trim_route.tcl,$(SETTINGS))

route: clock_trim
	@grep -h "^global_route " $(REPORT_DIR)/timing_summary.txt | tail -n 1
	@grep -h "router violations" $(LOG_DIR)/detail_route.log
	@grep -h "^before trim\|^after trim\|^nets to reroute" $(LOG_DIR)/clock_trim.log

# fill, the final database and its reports
final_stage: clock_trim
	@mkdir -p $(FINAL_DIR)
	$(call openroad_stage,final,flow/final.tcl,$(TRIM_DB),$(FINAL_DB),flow/scan_trace.tcl $(REPORT_DIR)/scan_chains.txt)

final: final_stage
	$(call stage,final_report,flow/final_report.tcl flow/load.tcl $(FINAL_DB),$(REPORT_DIR)/final_summary.txt,\
	  PREVIOUS_DB=$(FINAL_DB) $(OPENROAD) flow/final_report.tcl)
	$(call outline_report,final,$(FINAL_DB))
	$(call clock_reports,final,$(FINAL_DB),1)
	$(call timing_reports,final,$(FINAL_DB),extracted,func)
	$(call timing_reports,final,$(FINAL_DB),extracted,shift)
	@cat $(REPORT_DIR)/final_summary.txt $(REPORT_DIR)/final_clocks.txt
	@tail -n 1 $(REPORT_DIR)/final_outline/outline.txt
	@grep -h "^final " $(REPORT_DIR)/timing_summary.txt | tail -n 4
	@grep -h "^macro inputs" $(REPORT_DIR)/timing_summary.txt | tail -n 4

# GDS, with the cells' and the memories' layouts merged in
# The technology file names its LEFs relative to the DEF's folder, so it is written there.
# $(call stream_gds,folder): streams folder/DESIGN.def to folder/DESIGN.gds and checks it
define stream_gds
  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) --output $(1)/$(DESIGN_NAME).lyt \
    --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(1) --map-files $(PLATFORM_DIR)/sg13g2.map && \
  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(1)/$(DESIGN_NAME).def \
    -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(1)/$(DESIGN_NAME).gds -rd tech_file=$(1)/$(DESIGN_NAME).lyt -rd layer_map="" \
    -r $(FLOW_HOME)/util/def2stream.py && \
  klayout -zz -rd gds=$(1)/$(DESIGN_NAME).gds -rd def_file=$(1)/$(DESIGN_NAME).def -rd top=$(DESIGN_NAME) -r flow/check_gds.py
endef

gds: final_stage
	$(call stage,gds,flow/check_gds.py $(FINAL_DB) $(KLAYOUT_TECH_FILE),$(FINAL_GDS),$(call stream_gds,$(FINAL_DIR)))
	@tail -n 3 $(LOG_DIR)/gds.log

# sign-off modes on the placed design
constraints: detail_place
	$(call stage,constraints,flow/constraints.tcl flow/load.tcl $(MODE_SDCS) $(PLACE_DB),$(REPORT_DIR)/constraints.txt,\
	  rm -f $(REPORT_DIR)/constraints.txt && \
	  for sdc in $(MODE_SDCS); do PREVIOUS_DB=$(PLACE_DB) MODE_SDC=$$sdc $(OPENROAD) flow/constraints.tcl; done)
	@cat $(REPORT_DIR)/constraints.txt

check-floorplan: detail_place
	$(OPENROAD_EXE) -python -exit scripts/check_floorplan.py $(PLACE_DB)

ci-flow: place constraints check-floorplan

clean-flow:
	rm -rf $(FLOW_DIR)

# continuous integration: lock, design and bench, the flow through placement, early sign-off
SIGNOFF_CONFIG := signoff/cranesbill_mis.toml
SIGNOFF_OUT := build/signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff ci-early

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci -j $(NUM_CORES)

ci-early: detail_place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DB) --out $(SIGNOFF_OUT)/early -j $(NUM_CORES)

ci: ci-signoff eco-ci column ci-flow ci-early eco-early column-early

# the project's own checks on the final layout and netlist
include scripts/checks.mk
include scripts/column.mk
include flow/column/column.mk
include scripts/column_checks.mk
include scripts/views.mk
include flow/eco/eco.mk
include flow/eco/layout.mk

# the clock check on the database of every stage from the tree to the trim, for the run
# record; the bars bind only on the final layout
CLOCK_STAGE_DBS := clock_tree:$(CLOCK_TREE_DB) repair:$(REPAIR_DB) global_route:$(GLOBAL_ROUTE_DB) \
	detail_route:$(ROUTE_DB) clock_trim:$(TRIM_DB)
.PHONY: clock-stages
clock-stages: clock_trim
	@for entry in $(CLOCK_STAGE_DBS); do \
	  $(MAKE) --no-print-directory check-clock-stage CLOCK_STAGE=$${entry%%:*} CLOCK_STAGE_DB=$${entry#*:} | tail -n 1 || exit 1; \
	done

# full sign-off: the start block, the ECO'd block and the column built on it, each with the
# sign-off command and the own checks; every part runs, and the target fails if any failed
# RELEASE=1 runs the sign-off command with --release, which allows nothing open
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release)

.PHONY: signoff
signoff: gds final views
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN_NAME) -j $(NUM_CORES) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory clock-stages || failed="$$failed clock-stages"; \
	$(MAKE) --no-print-directory eco-views || failed="$$failed eco-flow"; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN_NAME)_eco -j $(NUM_CORES) || failed="$$failed eco-sign-off"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-own-checks"; \
	$(MAKE) --no-print-directory check-masks || failed="$$failed masks"; \
	$(MAKE) --no-print-directory column-gds || failed="$$failed column-flow"; \
	signoff run signoff/cranesbill_mis_column.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cranesbill_mis_column -j $(NUM_CORES) \
	  || failed="$$failed column-sign-off"; \
	$(MAKE) --no-print-directory check-column-timing || failed="$$failed column-timing"; \
	if [[ -n "$$failed" ]]; then echo "failed:$$failed"; exit 1; fi
