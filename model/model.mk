CASE_RUNS = workload rate_loop0 loop_plus256 loop_minus256 capture core_reset ring_reset late table delay ring
CASE_FILES = $(foreach run,$(CASE_RUNS),tests/cases/$(run)/cfg.hex)
MODEL_SOURCES = model/dpd.py model/cases.py

.PHONY: cases model-test

cases: $(CASE_FILES)

tests/cases/%/cfg.hex: $(MODEL_SOURCES)
	python3 model/cases.py --out tests/cases $*

model-test:
	python3 model/selftest.py
