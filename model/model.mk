CASE_RUNS = workload search_zero search_edges capture resets late tables delay ring
CASE_FILES = $(foreach run,$(CASE_RUNS),tests/cases/$(run)/cfg.hex)
MODEL_SOURCES = model/dpd.py model/cases.py

.PHONY: cases model-test

cases: $(CASE_FILES)

tests/cases/%/cfg.hex: $(MODEL_SOURCES)
	python3 model/cases.py --out tests/cases $*

model-test:
	python3 model/selftest.py
