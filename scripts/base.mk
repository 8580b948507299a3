# base layout of the release 1.3 ECO against its committed fingerprint
BASE_FINGERPRINT ?= eco/base_1_2.fingerprint
BASE_DEF ?= build/flow/results/asap7/amboseli_dpd/leakage/6_final.def
BASE_SPARES ?= build/handoff/spare_cells.csv
BASE_OUT ?= build/checks/base

# A listing of release 1.2's own layout, kept beside the build, lets the check name the first
# differing cell or net. Without one the check still fails on any difference but names the
# figure only.
BASE_REFERENCE ?= $(BASE_OUT)/release_1_2

.PHONY: check-base

check-base:
	@mkdir -p $(BASE_OUT)
	rm -f $(BASE_OUT)/components.txt $(BASE_OUT)/nets.txt $(BASE_OUT)/rebuild.fingerprint $(BASE_OUT)/check.log
	python3 scripts/base_fingerprint.py $(BASE_DEF) --spares $(BASE_SPARES) --listing $(BASE_OUT) \
	  --write $(BASE_OUT)/rebuild.fingerprint --check $(BASE_FINGERPRINT) --reference $(BASE_REFERENCE) \
	  > $(BASE_OUT)/check.log 2>&1; status=$$?; cat $(BASE_OUT)/check.log; \
	  test $$status -eq 0 && grep -q '^BASE PASS' $(BASE_OUT)/check.log
