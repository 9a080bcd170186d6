# functional ECO on the routed block of release 1.1
# The frozen RTL, model and benches are copied to build/eco and patched there. Every check of
# the ECO level reads the copy, so the patch step comes first.
ECO_DIR := $(CURDIR)/build/eco
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py model/cranesbill_mis/*.py)
ECO_DESIGN := designs/cranesbill_mis_eco.json
ECO_RTL_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# $(call eco_stage,name,inputs,outputs,command,settings)
eco_stage = $(call stage_in,$(ECO_DIR),eco ,$(1),$(2),$(3),$(4),$(5))

.PHONY: eco-sources eco-cases eco-synth

eco-sources:
	$(call eco_stage,sources,$(ECO_PATCHES) $(ECO_SOURCES),$(ECO_DIR)/rtl/mis_ring.sv $(ECO_DIR)/tb/cranesbill_mis_tb.sv $(ECO_DIR)/model/make_cases.py,\
	  rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model && \
	  mkdir -p $(ECO_DIR) && cp -r rtl tb model $(ECO_DIR)/ && \
	  find $(ECO_DIR)/model -name __pycache__ -prune -exec rm -rf {} + && \
	  for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done)

# the ECO's bench cases, written by the patched model
eco-cases: eco-sources
	$(PYTHON_EXE) $(ECO_DIR)/model/make_cases.py --out tests/cases/eco

.PHONY: eco-column-cases
eco-column-cases: eco-sources
	$(PYTHON_EXE) $(ECO_DIR)/model/make_column_case.py --out tests/cases/eco/column

# the patched RTL through the block's own synthesis
ECO_ORFS_WORK := $(ECO_DIR)/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(DESIGN_NAME).v
eco-synth: eco-sources
	$(call eco_stage,synth,$(ECO_DESIGN) $(ECO_RTL_FILES) flow/config.mk flow/synth.tcl flow/abc_area.script flow/synth_keep.tcl $(FLOW_SDC),$(ECO_SYNTH_NETLIST),\
	  $(ORFS) WORK_HOME=$(ECO_ORFS_WORK) RTL_FILES="$(ECO_RTL_FILES)" clean_synth && \
	  $(ORFS) WORK_HOME=$(ECO_ORFS_WORK) RTL_FILES="$(ECO_RTL_FILES)" synth && \
	  mkdir -p $(dir $(ECO_SYNTH_NETLIST)) && cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $(ECO_SYNTH_NETLIST))

# netlist change on the routed start: cones compared, new gates copied in, dead gates swept
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_REPORT_DIR := $(ECO_DIR)/reports
ECO_NETLIST_DB := $(ECO_FLOW_DIR)/1_netlist.odb
ECO_CONES := $(ECO_REPORT_DIR)/cones.txt
ECO_CHANGE_REPORT := $(ECO_REPORT_DIR)/netlist_change.txt
ECO_START_DB := $(FINAL_DB)
ECO_LIBERTY := $(SLOW_LIB_FILES)

# The cone comparison proves its equalities with a SAT solver from PyPI.
.PHONY: eco-netlist eco-python
eco-python:
	@$(PYTHON_EXE) -c "import pysat" 2>/dev/null || $(PYTHON_EXE) -m pip install --quiet python-sat

eco-netlist: eco-synth final_stage eco-python
	@mkdir -p $(ECO_FLOW_DIR) $(ECO_REPORT_DIR)
	$(call eco_stage,cones,flow/eco/cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_LIBERTY),$(ECO_CONES),\
	  $(PYTHON_EXE) flow/eco/cones.py --start $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --liberty $(ECO_LIBERTY) --out $(ECO_CONES))
	$(call eco_stage,netlist,flow/eco/netlist.tcl $(ECO_CONES) $(ECO_START_DB),$(ECO_NETLIST_DB) $(ECO_CHANGE_REPORT),\
	  PREVIOUS_DB=$(ECO_START_DB) STAGE_DB=$(ECO_NETLIST_DB) ECO_CHANGES=$(ECO_CONES) ECO_REPORT=$(ECO_CHANGE_REPORT) $(OPENROAD) flow/eco/netlist.tcl)
	@grep -h "^cones:" $(ECO_DIR)/logs/cones.log
	@grep -h "^netlist change:" $(ECO_DIR)/logs/netlist.log

# GDS, parasitics at three corners and the hand-off views of the ECO'd layout
# The views run in a make of their own with the ECO's folders, so that their stamps stay
# apart from the start's.
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_DB := $(ECO_FINAL_DIR)/$(DESIGN_NAME).odb
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
ECO_VIEWS_DIR := build/eco/views
ECO_SIGNOFF_CONFIG := signoff/cranesbill_mis_eco.toml

.PHONY: eco-gds eco-views eco-views-update eco-checks eco-ci eco-early

eco-gds: eco-final
	$(call eco_stage,gds,flow/check_gds.py $(ECO_FINAL_DB) $(KLAYOUT_TECH_FILE),$(ECO_FINAL_GDS),$(call stream_gds,$(ECO_FINAL_DIR)))
	@tail -n 1 $(ECO_DIR)/logs/gds.log

eco-views: eco-gds
	$(MAKE) --no-print-directory views FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DB=build/eco/final/$(DESIGN_NAME).odb VIEWS_DIR=$(ECO_VIEWS_DIR)

eco-views-update: eco-views
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(VIEWS_COMMITTED)) views/

eco-checks: eco-views
	$(MAKE) --no-print-directory own-checks CHECK_DIR=build/eco/checks CHECK_DB=build/eco/final/$(DESIGN_NAME).odb \
	  CHECK_NETLIST=build/eco/final/$(DESIGN_NAME).v CHECK_SPEF= MODEL_VIEWS=$(ECO_VIEWS_DIR)

# continuous integration of the ECO level: its function checks on the patched copy, and the
# early checks on the synthesized netlist of the patched RTL
eco-ci: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/eco_ci -j $(NUM_CORES)

eco-early: eco-synth
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(ECO_SYNTH_NETLIST) --out $(SIGNOFF_OUT)/eco_early -j $(NUM_CORES)
