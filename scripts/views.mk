# hand-off views of the final layout
VIEWS_DB ?= build/final/cranesbill_mis.odb
VIEWS_DIR ?= build/views
VIEWS_OPENROAD := $(OPENROAD_EXE) -no_init -no_splash -threads 2 -exit
VIEWS_PYTHON := $(OPENROAD_EXE) -python -no_init -no_splash -threads 2 -exit
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_ENV := VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR)
VIEWS_SETTINGS := $(abspath $(VIEWS_DB)) $(abspath $(VIEWS_DIR))

VIEWS_NETLIST := $(VIEWS_DIR)/$(DESIGN_NAME).v
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
VIEWS_ARRIVALS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/clock_arrival_$(corner).txt)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
VIEWS_MODEL_SDC := $(VIEWS_DIR)/$(DESIGN_NAME)_model.sdc
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEWS_PINS := $(VIEWS_DIR)/$(DESIGN_NAME)_pins.csv
VIEWS_GDS := $(VIEWS_DIR)/$(DESIGN_NAME).gds

# committed copies of the ECO'd block, refreshed by eco-views-update and compared by the ECO level's rebuilt check
VIEWS_COMMITTED := $(notdir $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_PINS) $(VIEWS_SDC))

# the final layout is built first, unless another database is named
VIEWS_LAYOUT := $(if $(filter $(abspath $(VIEWS_DB)),$(FINAL_DB)),final_stage gds)

.PHONY: views views_parasitics views_model_sdc views_liberty views_sdc views_abstract views_pins views_gds

views_parasitics: $(VIEWS_LAYOUT)
	@mkdir -p $(VIEWS_DIR)
	$(call stage,views_parasitics,flow/views/parasitics.tcl $(VIEWS_DB),$(VIEWS_NETLIST) $(VIEWS_SPEF),\
	  $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/parasitics.tcl,$(VIEWS_SETTINGS))

views_model_sdc: $(VIEWS_LAYOUT)
	@mkdir -p $(VIEWS_DIR)
	$(call stage,views_model_sdc,scripts/handoff_sdc.py $(FUNC_SDC),$(VIEWS_MODEL_SDC),\
	  $(PYTHON_EXE) scripts/handoff_sdc.py --mode-sdc constraints/$(DESIGN_NAME)_func.sdc --model --output $(VIEWS_MODEL_SDC),$(VIEWS_SETTINGS))

# one corner a session, every input at the transition that the model check times them at
# The pin limits are then worked out in a session for each corner and mode, the corners side
# by side, and written into the models.
VIEWS_LIMITS := $(VIEWS_DIR)/$(DESIGN_NAME)_limits.txt
views_liberty: views_parasitics views_model_sdc
	$(call stage,views_liberty,flow/views/liberty.tcl flow/views/limits.tcl flow/views/limits_apply.tcl flow/views/liberty_text.tcl flow/views/read_back.tcl \
	  flow/views/corner.tcl flow/views/input_transition.tcl $(VIEWS_MODEL_SDC) $(MODE_SDCS) $(VIEWS_DB) $(VIEWS_SPEF),\
	  $(VIEWS_LIBERTY) $(VIEWS_ARRIVALS) $(VIEWS_LIMITS),\
	  for corner in $(VIEWS_CORNERS); do \
	    CORNER=$$corner MODEL_SDC=$(VIEWS_MODEL_SDC) $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/liberty.tcl || exit 1; \
	  done && \
	  pids="" && for corner in $(VIEWS_CORNERS); do \
	    ( for mode in $(VIEWS_MODES); do \
	        CORNER=$$corner MODE=$$mode MODE_SDC=constraints/$(DESIGN_NAME)_$$mode.sdc $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/limits.tcl \
	          > $(VIEWS_DIR)/limits_$${corner}_$$mode.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/limits_$${corner}_$$mode.log; exit 1; }; \
	      done ) & pids="$$pids $$!"; \
	  done && for pid in $$pids; do wait $$pid || exit 1; done && \
	  $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/limits_apply.tcl && \
	  $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/read_back.tcl,$(VIEWS_SETTINGS))

views_sdc: views_liberty
	$(call stage,views_sdc,scripts/handoff_sdc.py $(MODE_SDCS) $(VIEWS_ARRIVALS),$(VIEWS_SDC),\
	  for mode in $(VIEWS_MODES); do \
	    $(PYTHON_EXE) scripts/handoff_sdc.py --mode-sdc constraints/$(DESIGN_NAME)_$$mode.sdc --arrivals $(VIEWS_ARRIVALS) \
	      --output $(VIEWS_DIR)/$(DESIGN_NAME)_$$mode.sdc || exit 1; \
	  done,$(VIEWS_SETTINGS))

views_abstract: $(VIEWS_LAYOUT)
	@mkdir -p $(VIEWS_DIR)
	$(call stage,views_abstract,flow/views/abstract.tcl scripts/lef_antenna.py $(VIEWS_DB),$(VIEWS_LEF),\
	  $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/abstract.tcl && \
	  $(VIEWS_PYTHON) scripts/lef_antenna.py --odb $(VIEWS_DB) --abstract $(VIEWS_DIR)/$(DESIGN_NAME).abstract.lef --output $(VIEWS_LEF) && \
	  rm $(VIEWS_DIR)/$(DESIGN_NAME).abstract.lef,$(VIEWS_SETTINGS))

views_pins: $(VIEWS_LAYOUT)
	@mkdir -p $(VIEWS_DIR)
	$(call stage,views_pins,scripts/pin_order.py $(VIEWS_DB),$(VIEWS_PINS),\
	  $(VIEWS_PYTHON) scripts/pin_order.py --odb $(VIEWS_DB) --output $(VIEWS_PINS),$(VIEWS_SETTINGS))

views_gds: $(VIEWS_LAYOUT)
	@mkdir -p $(VIEWS_DIR)
	$(call stage,views_gds,$(basename $(VIEWS_DB)).gds,$(VIEWS_GDS),cp $(basename $(VIEWS_DB)).gds $(VIEWS_GDS),$(VIEWS_SETTINGS))

views: views_sdc views_abstract views_pins views_gds
	@head -n 1 $(VIEWS_DIR)/$(DESIGN_NAME)_*_arcs.txt
	@cat $(VIEWS_LIMITS)
	@cat $(VIEWS_ARRIVALS)
