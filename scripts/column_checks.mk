# flat timing of the column, each instance by the block's final netlist and parasitics
COLUMN_TIMING_DIR ?= build/checks
COLUMN_TIMING_NETLIST ?= build/column/final/cranesbill_mis_column.v
COLUMN_TIMING_DB ?= build/column/final/cranesbill_mis_column.odb
COLUMN_TIMING_BLOCK ?= build/eco/views
COLUMN_TIMING_JOBS ?= 2
# the release's own bar on clk skew at slow, beside the specification's 0.6 ns
COLUMN_TIMING_FLAGS ?= --release-max-skew-slow 0.35
COLUMN_TIMING := $(PYTHON_EXE) scripts/column_timing.py --netlist $(COLUMN_TIMING_NETLIST) --odb $(COLUMN_TIMING_DB) \
	--block-netlist $(COLUMN_TIMING_BLOCK)/cranesbill_mis.v \
	--block-spef $(foreach corner,slow typ fast,$(COLUMN_TIMING_BLOCK)/cranesbill_mis_$(corner).spef) \
	--slow-liberty $(SLOW_LIB_FILES) --typ-liberty $(TYP_LIB_FILES) --fast-liberty $(FAST_LIB_FILES) \
	--jobs $(COLUMN_TIMING_JOBS) $(COLUMN_TIMING_FLAGS)

.PHONY: check-column-timing check-column-timing-bad

check-column-timing:
	$(COLUMN_TIMING) --out $(COLUMN_TIMING_DIR)

# The check with every capacitance of u_ch2 doubled, at the slow corner in func mode, which
# must fail there. It is not one of the own checks.
COLUMN_TIMING_BAD_DIR ?= build/column_checks/bad
check-column-timing-bad:
	@mkdir -p $(dir $(COLUMN_TIMING_BAD_DIR))
	@$(COLUMN_TIMING) --modes func --corners slow --scale u_ch2=2 --out $(COLUMN_TIMING_BAD_DIR) \
	  > $(COLUMN_TIMING_BAD_DIR).log 2>&1 || true
	@cat $(COLUMN_TIMING_BAD_DIR).log
	@if grep -Eq '^column_timing: FAIL [0-9]+ misses' $(COLUMN_TIMING_BAD_DIR).log; then \
	  echo "column_timing_bad: PASS the check failed with the capacitance of u_ch2 doubled"; \
	else \
	  echo "column_timing_bad: FAIL the check did not fail on its misses with the capacitance of u_ch2 doubled"; exit 1; \
	fi
