include flow/column/config.mk

COLUMN_DIR_ROOT := $(CURDIR)/build/column
COLUMN_FLOW_DIR := $(COLUMN_DIR_ROOT)/flow
COLUMN_LOG_DIR := $(COLUMN_FLOW_DIR)/logs
COLUMN_REPORT_DIR := $(COLUMN_FLOW_DIR)/reports
COLUMN_FINAL_DIR := $(COLUMN_DIR_ROOT)/final
COLUMN_NETLIST := $(COLUMN_DIR_ROOT)/synth/$(COLUMN_NAME).v
COLUMN_FLOW_SDC := $(CURDIR)/constraints/cranesbill_mis_column_flow.sdc

COLUMN_FLOORPLAN_DB := $(COLUMN_FLOW_DIR)/1_floorplan.odb
COLUMN_GRID_DB := $(COLUMN_FLOW_DIR)/2_grid.odb
COLUMN_PLACE_DB := $(COLUMN_FLOW_DIR)/3_place.odb
COLUMN_GLOBAL_ROUTE_DB := $(COLUMN_FLOW_DIR)/4_1_global_route.odb
COLUMN_ROUTE_DB := $(COLUMN_FLOW_DIR)/4_2_route.odb
COLUMN_FINAL_DB := $(COLUMN_FINAL_DIR)/$(COLUMN_NAME).odb
COLUMN_FINAL_GDS := $(COLUMN_FINAL_DIR)/$(COLUMN_NAME).gds

# the kit's cells and the block's views, without the memories inside the block
COLUMN_KIT_LIBS = $(filter-out $(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_TYP_LIBS) $(ADDITIONAL_FAST_LIBS),$(1))
COLUMN_ENV = SLOW_LIB_FILES="$(call COLUMN_KIT_LIBS,$(SLOW_LIB_FILES)) $(COLUMN_BLOCK_SLOW_LIB)" \
	TYP_LIB_FILES="$(call COLUMN_KIT_LIBS,$(TYP_LIB_FILES)) $(COLUMN_BLOCK_TYP_LIB)" \
	FAST_LIB_FILES="$(call COLUMN_KIT_LIBS,$(FAST_LIB_FILES)) $(COLUMN_BLOCK_FAST_LIB)" \
	COLUMN_NAME=$(COLUMN_NAME) COLUMN_BLOCK=$(COLUMN_BLOCK) COLUMN_BLOCK_LEF=$(COLUMN_BLOCK_LEF) \
	COLUMN_NETLIST=$(COLUMN_NETLIST) COLUMN_FLOW_SDC=$(COLUMN_FLOW_SDC) \
	COLUMN_PORT_BUFFER=$(COLUMN_PORT_BUFFER) COLUMN_FEED_BUFFER=$(COLUMN_FEED_BUFFER) COLUMN_FEED_LEAVES="$(COLUMN_FEED_LEAVES)" \
	COLUMN_RAIL_WIDTH=$(COLUMN_RAIL_WIDTH) COLUMN_STRAP_WIDTH=$(COLUMN_STRAP_WIDTH) COLUMN_STRAP_SPACING=$(COLUMN_STRAP_SPACING) \
	COLUMN_STRIPE_WIDTH=$(COLUMN_STRIPE_WIDTH) COLUMN_STRIPE_SPACING=$(COLUMN_STRIPE_SPACING) COLUMN_STRIPE_PITCH=$(COLUMN_STRIPE_PITCH) \
	MIN_ROUTING_LAYER=$(COLUMN_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(COLUMN_MAX_ROUTING_LAYER) \
	REPORT_DIR=$(COLUMN_REPORT_DIR)

COLUMN_SETTINGS := $(foreach name,COLUMN_PORT_BUFFER COLUMN_FEED_BUFFER COLUMN_FEED_LEAVES COLUMN_RAIL_WIDTH COLUMN_STRAP_WIDTH COLUMN_STRAP_SPACING \
	COLUMN_STRIPE_WIDTH COLUMN_STRIPE_SPACING COLUMN_STRIPE_PITCH COLUMN_MIN_ROUTING_LAYER COLUMN_MAX_ROUTING_LAYER NUM_CORES,$(name)=$($(name)))

# As for the block, a stage runs again only when the content of its inputs or settings differ
# from its last successful run's.
# $(call column_stage,name,inputs,outputs,command)
column_stage = $(call stage_in,$(COLUMN_FLOW_DIR),column ,$(1),$(2),$(3),$(4),$(COLUMN_SETTINGS))

# $(call column_openroad_stage,name,script,input database,output database,other inputs)
define column_openroad_stage
$(call column_stage,$(1),$(2) $(5) flow/load.tcl flow/column/config.mk $(COLUMN_FLOW_SDC) $(3),$(4),\
  $(COLUMN_ENV) PREVIOUS_DB=$(3) STAGE_DB=$(4) $(OPENROAD) $(2))
endef

.PHONY: column-synth column-floorplan column-grid column-place column-route column-final column-gds column-early column-pictures

column-synth:
	@mkdir -p $(dir $(COLUMN_NETLIST))
	$(call column_stage,synth,$(COLUMN_RTL) $(COLUMN_BLOCK_SLOW_LIB) flow/column/synth.tcl flow/column/config.mk,$(COLUMN_NETLIST),\
	  $(COLUMN_ENV) COLUMN_RTL=$(COLUMN_RTL) COLUMN_BLOCK_SLOW_LIB=$(COLUMN_BLOCK_SLOW_LIB) $(YOSYS_EXE) -c flow/column/synth.tcl)

column-floorplan: column-synth
	$(call column_openroad_stage,floorplan,flow/column/floorplan.tcl,$(COLUMN_NETLIST),$(COLUMN_FLOORPLAN_DB),$(COLUMN_BLOCK_LEF))
	@grep -h "^margin\|^die" $(COLUMN_LOG_DIR)/floorplan.log

column-grid: column-floorplan
	$(call column_openroad_stage,grid,flow/column/grid.tcl,$(COLUMN_FLOORPLAN_DB),$(COLUMN_GRID_DB),flow/supplies.tcl)

column-place: column-grid
	$(call column_stage,feed_target,flow/column/feed_target.tcl flow/views/input_transition.tcl flow/load.tcl $(COLUMN_GRID_DB),$(COLUMN_REPORT_DIR)/feed_target.txt,\
	  $(COLUMN_ENV) PREVIOUS_DB=$(COLUMN_GRID_DB) $(OPENROAD) flow/column/feed_target.tcl)
	$(call column_openroad_stage,place,flow/column/place.tcl,$(COLUMN_GRID_DB),$(COLUMN_PLACE_DB),flow/column/feed.tcl $(COLUMN_REPORT_DIR)/feed_target.txt)
	@grep -h "^place " $(COLUMN_REPORT_DIR)/timing_summary.txt | tail -n 1

column-route: column-place
	$(call column_openroad_stage,global_route,flow/column/global_route.tcl,$(COLUMN_PLACE_DB),$(COLUMN_GLOBAL_ROUTE_DB),flow/column/seam.tcl)
	$(call column_openroad_stage,detail_route,flow/column/detail_route.tcl,$(COLUMN_GLOBAL_ROUTE_DB),$(COLUMN_ROUTE_DB),flow/column/seam.tcl)
	$(call column_stage,check_route,flow/column/check_route.py $(COLUMN_ROUTE_DB),$(COLUMN_REPORT_DIR)/check_route.txt,\
	  $(OPENROAD_EXE) -python -no_init -no_splash -exit flow/column/check_route.py $(COLUMN_ROUTE_DB) $(COLUMN_MAX_ROUTING_LAYER) \
	    | tee $(COLUMN_REPORT_DIR)/check_route.txt)
	@tail -n 1 $(COLUMN_REPORT_DIR)/check_route.txt
	@grep -h "^global_route " $(COLUMN_REPORT_DIR)/timing_summary.txt | tail -n 1
	@grep -h "router violations\|antenna violations" $(COLUMN_LOG_DIR)/detail_route.log

# fill, the final database and its reports
column-final: column-route
	@mkdir -p $(COLUMN_FINAL_DIR)
	$(call column_openroad_stage,final,flow/column/final.tcl,$(COLUMN_ROUTE_DB),$(COLUMN_FINAL_DB))
	$(call column_stage,final_report,flow/column/final_report.tcl flow/column/feed.tcl flow/load.tcl $(COLUMN_FLOW_SDC) $(COLUMN_FINAL_DB),$(COLUMN_REPORT_DIR)/final_feed.txt,\
	  rm -f $(COLUMN_REPORT_DIR)/final_feed.txt && for corner in slow typ fast; do \
	    $(COLUMN_ENV) PREVIOUS_DB=$(COLUMN_FINAL_DB) CORNER=$$corner $(OPENROAD) flow/column/final_report.tcl; done)
	@cat $(COLUMN_REPORT_DIR)/final_feed.txt

# GDS, with the kit's cells and the block's GDS merged in
# The technology file names its LEFs relative to the DEF's folder, so it is written there.
COLUMN_KLAYOUT_TECH := $(COLUMN_FINAL_DIR)/$(COLUMN_NAME).lyt
column-gds: column-final
	$(call column_stage,gds,flow/column/stream.py flow/check_gds.py $(COLUMN_FINAL_DB) $(COLUMN_BLOCK_GDS) $(KLAYOUT_TECH_FILE),$(COLUMN_FINAL_GDS),\
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) --output $(COLUMN_KLAYOUT_TECH) \
	    --lef-files $(TECH_LEF) $(SC_LEF) $(COLUMN_BLOCK_LEF) --reference-dir $(COLUMN_FINAL_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map && \
	  klayout -zz -rd def_file=$(COLUMN_FINAL_DIR)/$(COLUMN_NAME).def -rd tech_file=$(COLUMN_KLAYOUT_TECH) \
	    -rd cells="$(filter-out $(ADDITIONAL_GDS),$(GDS_FILES))" -rd block_gds=$(COLUMN_BLOCK_GDS) -rd top=$(COLUMN_NAME) \
	    -rd out_file=$(COLUMN_FINAL_GDS) -r flow/column/stream.py && \
	  klayout -zz -rd gds=$(COLUMN_FINAL_GDS) -rd def_file=$(COLUMN_FINAL_DIR)/$(COLUMN_NAME).def -rd top=$(COLUMN_NAME) -r flow/check_gds.py)
	@tail -n 3 $(COLUMN_LOG_DIR)/gds.log

# early sign-off of the placed column, for continuous integration
column-early: column-place
	signoff run signoff/cranesbill_mis_column.toml --early $(COLUMN_PLACE_DB) --out build/signoff/column_early -j 4

# pictures for the documents: the column, and the seam between u_ch0 and u_ch1
column-pictures: column-final
	DATABASE=$(COLUMN_FINAL_DB) PICTURE=doc/images/column.png PICTURE_SEAM=doc/images/column_seam.png \
	  $(OPENROAD_EXE) -no_init -no_splash -exit flow/column/picture.tcl
