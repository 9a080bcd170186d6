# assignment of the patch gates to spare cells, route and final views of the ECO on the routed
# start
# No cell is added, removed, moved or resized, and every wire outside the changed nets stays
# as in the start.
ECO_PLACE_DB := $(ECO_FLOW_DIR)/2_place.odb
ECO_ROUTE_DB := $(ECO_FLOW_DIR)/3_route.odb
ECO_ASSIGNED := $(ECO_REPORT_DIR)/eco_changes.txt
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(DESIGN_NAME).def
ECO_FINAL_NETLIST := $(ECO_FINAL_DIR)/$(DESIGN_NAME).v
ECO_LAYOUT_ENV = ECO_CHANGES=$(ECO_ASSIGNED) ECO_START_DB=$(ECO_START_DB) REPORT_DIR=$(ECO_REPORT_DIR)

.PHONY: eco-place eco-route eco-final

eco-place: eco-netlist
	$(call eco_stage,place,flow/eco/place.tcl flow/eco/changes.tcl flow/eco/clusters.tcl flow/held_shapes.tcl \
	  $(ECO_CHANGE_REPORT) $(ECO_NETLIST_DB) $(ECO_START_DB),$(ECO_PLACE_DB) $(ECO_ASSIGNED) $(ECO_REPORT_DIR)/spare_pins.txt,\
	  PREVIOUS_DB=$(ECO_NETLIST_DB) STAGE_DB=$(ECO_PLACE_DB) ECO_CHANGES=$(ECO_CHANGE_REPORT) ECO_ASSIGNED=$(ECO_ASSIGNED) \
	    ECO_START_DB=$(ECO_START_DB) REPORT_DIR=$(ECO_REPORT_DIR) $(OPENROAD) flow/eco/place.tcl,$(SETTINGS))
	@grep -h "^boxed tie pins\|^spare pins\|^spares used\|^start cells moved\|^fill cells\|^nets to reroute" $(ECO_DIR)/logs/place.log

eco-route: eco-place
	$(call eco_stage,route,flow/eco/route.tcl flow/eco/route_scratch.tcl flow/held_shapes.tcl flow/eco/wires.tcl flow/eco/compare_wires.py \
	  flow/eco/changes.tcl flow/eco/clusters.tcl $(ECO_ASSIGNED) $(ECO_PLACE_DB),$(ECO_ROUTE_DB),\
	  PREVIOUS_DB=$(ECO_PLACE_DB) STAGE_DB=$(ECO_ROUTE_DB) $(ECO_LAYOUT_ENV) $(OPENROAD) flow/eco/route.tcl,$(SETTINGS))
	@grep -h "^router violations\|^antenna violations\|^spare output obstructions\|^spare diodes connected\|^nets rerouted\|^held5\|^unchanged nets compared\|^obstructions compared" $(ECO_DIR)/logs/route.log

eco-final: eco-route
	@mkdir -p $(ECO_FINAL_DIR)
	$(call eco_stage,final,flow/eco/final.tcl flow/eco/changes.tcl flow/eco/clusters.tcl flow/eco/wires.tcl flow/held_shapes.tcl \
	  $(ECO_ASSIGNED) $(ECO_ROUTE_DB) $(ECO_START_DB) \
	  $(ECO_REPORT_DIR)/eco_place.txt $(ECO_REPORT_DIR)/eco_route.txt,$(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST),\
	  PREVIOUS_DB=$(ECO_ROUTE_DB) STAGE_DB=$(ECO_FINAL_DB) $(ECO_LAYOUT_ENV) $(OPENROAD) flow/eco/final.tcl,$(SETTINGS))
	@grep -h "^eco:" $(ECO_DIR)/logs/final.log
