# column of four instances, chained as the SoC places them, against the model
COLUMN_DIR ?= build/column
COLUMN_CASE ?= tests/cases/column
COLUMN_SRAM_DIR ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
COLUMN_SRAM_MODELS := $(addprefix $(COLUMN_SRAM_DIR)/,RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
COLUMN_SOURCES := $(wildcard rtl/*.sv) tb/cranesbill_mis_column_tb.sv

.PHONY: column column-case

# two threads for the build, one for the run
$(COLUMN_DIR)/obj/bench: $(COLUMN_SOURCES) $(COLUMN_SRAM_MODELS) scripts/column.mk
	@mkdir -p $(COLUMN_DIR)
	rm -rf $(COLUMN_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module cranesbill_mis_column_tb \
	  --Mdir $(COLUMN_DIR)/obj -o bench $(COLUMN_SRAM_MODELS) $(COLUMN_SOURCES) > $(COLUMN_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(COLUMN_DIR)/build.log; exit 1; }

# the verdict is the bench's own line; Verilator's run report follows it
column: $(COLUMN_DIR)/obj/bench
	@status=0; $(COLUMN_DIR)/obj/bench +case=$(COLUMN_CASE) > $(COLUMN_DIR)/column.log 2>&1 || status=$$?; \
	grep -v "^returned:" $(COLUMN_DIR)/column.log | tail -n 40; \
	if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $(COLUMN_DIR)/column.log \
	  || grep -q "BENCH FAIL" $(COLUMN_DIR)/column.log; then \
	  echo "column: FAILED, log in $(COLUMN_DIR)/column.log"; exit 1; fi

column-case:
	python3 model/make_column_case.py --out $(COLUMN_CASE)
