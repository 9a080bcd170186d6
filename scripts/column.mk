# column of four instances: the sign-off command's bench, coverage and mutant checks of its level
COLUMN_SIGNOFF_CONFIG := signoff/cranesbill_mis_column.toml
COLUMN_CHECKS ?= lock,design,bench,coverage,mutants
COLUMN_OUT ?= build/column_bench/signoff

.PHONY: column column-case

column: eco-sources
	signoff run $(COLUMN_SIGNOFF_CONFIG) --only $(COLUMN_CHECKS) --out $(COLUMN_OUT) -j $(NUM_CORES)

column-case:
	python3 model/make_column_case.py
