# column of four instances: the sign-off command's bench, coverage and mutant checks of its level
COLUMN_SIGNOFF_CONFIG := signoff/cranesbill_mis_column.toml
COLUMN_CHECKS ?= lock,design,bench,coverage,mutants
COLUMN_OUT ?= build/column_bench/signoff

.PHONY: column column-case

column: eco-sources
	signoff run $(COLUMN_SIGNOFF_CONFIG) --only $(COLUMN_CHECKS) --out $(COLUMN_OUT) -j $(NUM_CORES)

column-case:
	python3 model/make_column_case.py

# the column's port budgets, taken again from the committed hand-off SDC of the ECO'd block
.PHONY: column-budgets
column-budgets:
	$(PYTHON_EXE) scripts/column_budgets.py --handoff views/cranesbill_mis_func.sdc \
	  --sdc constraints/cranesbill_mis_column_flow.sdc constraints/cranesbill_mis_column_func.sdc constraints/cranesbill_mis_column_shift.sdc \
	  --entries signoff/column/timing.toml
