# metal-only ECO on the spare cells of the routed start block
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

# netlist change on the routed start: cones compared, the new cones mapped onto the spare
# gate types, the gates left without a load tied off as spares
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_REPORT_DIR := $(ECO_DIR)/reports
ECO_NETLIST_DB := $(ECO_FLOW_DIR)/1_netlist.odb
ECO_CONE := $(ECO_REPORT_DIR)/cone.v
ECO_CONE_PORTS := $(ECO_REPORT_DIR)/cone_ports.txt
ECO_MAPPED := $(ECO_REPORT_DIR)/cone_mapped.v
ECO_PATCH_LIST := $(ECO_REPORT_DIR)/patch.txt
ECO_CHANGE_REPORT := $(ECO_REPORT_DIR)/netlist_change.txt
ECO_NETLIST_SUMMARY := $(ECO_REPORT_DIR)/netlist_summary.txt
ECO_START_DB := $(FINAL_DB)
ECO_LIBERTY := $(SLOW_LIB_FILES)
ECO_CELL_LIBERTY := $(filter %/sg13g2_stdcell_slow_1p08V_125C.lib,$(SLOW_LIB_FILES))

# The cone comparison proves its equalities with a SAT solver from PyPI.
.PHONY: eco-netlist eco-python
eco-python:
	@$(PYTHON_EXE) -c "import pysat" 2>/dev/null || $(PYTHON_EXE) -m pip install --quiet python-sat

eco-netlist: eco-synth final_stage eco-python
	@mkdir -p $(ECO_FLOW_DIR) $(ECO_REPORT_DIR)
	$(call eco_stage,cones,flow/eco/cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_LIBERTY),$(ECO_CONE) $(ECO_CONE_PORTS),\
	  $(PYTHON_EXE) flow/eco/cones.py --start $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
	    --cone $(ECO_CONE) --interface $(ECO_CONE_PORTS))
	$(call eco_stage,remap,flow/eco/remap.tcl $(ECO_CONE) $(ECO_CELL_LIBERTY),$(ECO_MAPPED),\
	  ECO_CELL_LIBERTY=$(ECO_CELL_LIBERTY) ECO_CONE=$(ECO_CONE) ECO_MAPPED=$(ECO_MAPPED) \
	    ECO_MAPPED_STAT=$(ECO_REPORT_DIR)/cone_mapped_cells.txt $(YOSYS_EXE) -c flow/eco/remap.tcl)
	$(call eco_stage,spare_map,flow/eco/spare_map.py flow/eco/cones.py $(ECO_CONE) $(ECO_CONE_PORTS) $(ECO_MAPPED) $(ECO_CELL_LIBERTY),$(ECO_PATCH_LIST),\
	  $(PYTHON_EXE) flow/eco/spare_map.py --cone $(ECO_CONE) --mapped $(ECO_MAPPED) --interface $(ECO_CONE_PORTS) \
	    --liberty $(ECO_CELL_LIBERTY) --out $(ECO_PATCH_LIST))
	$(call eco_stage,netlist,flow/eco/netlist.tcl flow/eco/changes.tcl flow/eco/clusters.tcl flow/held_shapes.tcl $(ECO_PATCH_LIST) $(ECO_START_DB),\
	  $(ECO_NETLIST_DB) $(ECO_CHANGE_REPORT) $(ECO_NETLIST_SUMMARY),\
	  PREVIOUS_DB=$(ECO_START_DB) STAGE_DB=$(ECO_NETLIST_DB) ECO_PATCHES=$(ECO_PATCH_LIST) ECO_REPORT=$(ECO_CHANGE_REPORT) \
	    ECO_SUMMARY=$(ECO_NETLIST_SUMMARY) $(OPENROAD) flow/eco/netlist.tcl)
	@grep -h "^cones:" $(ECO_DIR)/logs/cones.log
	@grep -h "^spare map:" $(ECO_DIR)/logs/spare_map.log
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

# the README's picture: the routed ECO'd block
.PHONY: layout-picture
layout-picture: eco-final
	DATABASE=$(ECO_FINAL_DB) PICTURE=doc/images/layout.png $(OPENROAD_EXE) -no_init -no_splash -exit flow/eco/picture.tcl
