# test command of the README: function, placement and early sign-off
SIGNOFF_CONFIG = signoff/amboseli_dpd.toml
CI_OUT = build/ci

.PHONY: ci ci-function ci-early signoff

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/steps
	@for step in cases ci-function check-fourstate ci-place ci-early; do \
	  if $(MAKE) --no-print-directory $$step; then echo "pass $$step" >> $(CI_OUT)/steps; \
	  else echo "fail $$step" >> $(CI_OUT)/steps; fi; \
	done
	@cat $(CI_OUT)/steps
	@echo "ci: $$(grep -c '^pass' $(CI_OUT)/steps) passed, $$(grep -c '^fail' $(CI_OUT)/steps) failed"
	@! grep -q '^fail' $(CI_OUT)/steps

ci-function: cases
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-early:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(PLACED_ODB) --out $(CI_OUT)/early

# the whole sign-off from a clean checkout: layout to GDS, the closed block
# and its leakage ECO, the hand-off views, the command on each layout and the
# project's own checks, each run whatever the others give; SIGNOFF_ARGS=--record
# writes the figures to runs/signoff.csv and --release runs the release bars
# The hand-off views come first, because the command's fault runs plant a
# wrong model in a copy of them and need the check to pass on the clean copy.
# The command runs one configuration at a time.
LEAKAGE_CONFIG = signoff/amboseli_dpd_leakage.toml

signoff: cases leakage
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(LEAKAGE_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-scan check-targets check-spares CHECKS_RESULTS=$(LEAKAGE_RESULTS) \
	  CHECKS_OUT=build/checks/leakage TARGETS_ECO=1 || status=1; \
	$(MAKE) --no-print-directory check-models || status=1; \
	exit $$status
