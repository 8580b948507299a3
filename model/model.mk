CASE_RUNS = workload search_zero search_edges capture resets conflicts late tables delay ring full_scale
CASE_FILES = $(foreach run,$(CASE_RUNS),tests/cases/$(run)/cfg.hex) tests/cases/search_zero/dac.hex
MODEL_SOURCES = model/dpd.py model/cases.py

.PHONY: cases model-test

# search_zero/dac.hex is not kept in git, so it is a goal of its own
cases: $(CASE_FILES)

tests/cases/%/cfg.hex tests/cases/%/dac.hex: $(MODEL_SOURCES)
	python3 model/cases.py --out tests/cases $*

model-test:
	python3 model/selftest.py
