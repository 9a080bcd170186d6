# project checks beside the sign-off command, on the final layout and netlist
CHECK_DIR ?= build/checks
CHECK_DB ?= build/final/cranesbill_mis.odb
CHECK_NETLIST ?= build/final/cranesbill_mis.v
CHECK_SPEF ?= $(wildcard build/final/*.spef)
CHECK_CHAINS ?= build/flow/reports/scan_chains.txt
CHECK_SDC ?= constraints/cranesbill_mis_func.sdc
CHECK_OUTLINE_FLAGS ?= --final
CHECK_TARGETS := check-scan check-reset check-clock check-outline check-pins

.PHONY: own-checks $(CHECK_TARGETS)

check-scan:
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(CHECK_DIR)

check-reset:
	$(PYTHON_EXE) scripts/reset_sim.py --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)

# The specification's 2.7 ns and 0.6 ns are the script's defaults. The release's own bars
# are tighter and go beside them.
CLOCK_FLAGS ?= --release-max-skew 0.30 --release-max-latency-slow 1.90
CLOCK_LIBERTY = --slow-liberty $(SLOW_LIB_FILES) --typ-liberty $(TYP_LIB_FILES) --fast-liberty $(FAST_LIB_FILES)

check-clock:
	$(PYTHON_EXE) scripts/clock_tree.py --odb $(CHECK_DB) --sdc $(CHECK_SDC) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	  $(CLOCK_LIBERTY) $(CLOCK_FLAGS) --out $(CHECK_DIR)

# clock check on a flow stage's database, for the run record
# Without routing the script estimates placement parasitics. A missed bar is left in the
# stage's report and fails the make only with CLOCK_STAGE_STRICT=1. A check that could not
# run (exit status 2) always fails.
CLOCK_STAGE_DB ?= build/flow/4_1_clock_tree.odb
CLOCK_STAGE ?= $(basename $(notdir $(CLOCK_STAGE_DB)))
CLOCK_STAGE_STRICT ?=

.PHONY: check-clock-stage
check-clock-stage:
	$(PYTHON_EXE) scripts/clock_tree.py --odb $(CLOCK_STAGE_DB) --sdc $(CHECK_SDC) $(CLOCK_LIBERTY) $(CLOCK_FLAGS) \
	  --out $(CHECK_DIR)/stages/$(CLOCK_STAGE) || [[ $$? -eq 1 && -z "$(CLOCK_STAGE_STRICT)" ]]

check-outline:
	$(OPENROAD_EXE) -python -no_init -no_splash -exit scripts/outline.py --odb $(CHECK_DB) $(CHECK_OUTLINE_FLAGS) --out $(CHECK_DIR)

check-pins:
	$(OPENROAD_EXE) -python -no_init -no_splash -exit scripts/pin_match.py --odb $(CHECK_DB) --out $(CHECK_DIR)

# every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [[ -n "$$failed" ]]; then echo "own checks failed:$$failed"; exit 1; fi

# Liberty models against the routed block, at every corner
MODEL_VIEWS ?= build/views
MODEL_LOAD ?= 0.020
MODEL_SCALED_ARC ?= smp_i[0]:setup_rising
CHECK_TARGETS += check-model

.PHONY: check-model check-model-scaled

check-model:
	$(PYTHON_EXE) scripts/model_accuracy.py --views $(MODEL_VIEWS) --load $(MODEL_LOAD) \
	  --slow-liberty $(SLOW_LIB_FILES) --typ-liberty $(TYP_LIB_FILES) --fast-liberty $(FAST_LIB_FILES) \
	  --out $(CHECK_DIR)

# The check on a copy of the typical model with one arc scaled by 1.1, which must fail there.
# It is not one of the own checks.
check-model-scaled:
	$(PYTHON_EXE) scripts/model_accuracy.py --views $(MODEL_VIEWS) --load $(MODEL_LOAD) --corners typ \
	  --typ-liberty $(TYP_LIB_FILES) --scaled-arc '$(MODEL_SCALED_ARC)'

# spare clusters of the start block: cluster contents, spare share and distance to a cluster
SPARE_FLAGS ?= --min-share 2.0 --max-distance 200

CHECK_TARGETS += check-spares

.PHONY: check-spares check-masks

check-spares:
	$(OPENROAD_EXE) -python -no_init -no_splash -exit scripts/spares.py --odb $(CHECK_DB) $(SPARE_FLAGS) --out $(CHECK_DIR)

# layers that the ECO changed, start GDS against ECO'd GDS
# Via4 and Metal5 may change only when MASK_ALLOW names them and MASK_REASON gives the
# frozen table's reason.
MASK_START_GDS ?= build/final/$(DESIGN_NAME).gds
MASK_ECO_GDS ?= build/eco/final/$(DESIGN_NAME).gds
MASK_DIR ?= build/eco/checks
MASK_ALLOW ?=
MASK_REASON ?=

check-masks:
	$(PYTHON_EXE) scripts/mask_list.py --start $(MASK_START_GDS) --eco $(MASK_ECO_GDS) \
	  $(foreach layer,$(MASK_ALLOW),--allow $(layer)) $(if $(MASK_REASON),--reason '$(MASK_REASON)') \
	  --threads $(NUM_CORES) --out $(MASK_DIR)
