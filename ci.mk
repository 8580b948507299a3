# test command of the README: function, placement and early sign-off
SIGNOFF_CONFIG = signoff/amboseli_dpd.toml
CI_OUT = build/ci

.PHONY: ci ci-function ci-revision ci-early signoff

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/steps
	@for step in cases ci-function check-fourstate ci-revision ci-place ci-early; do \
	  if $(MAKE) --no-print-directory $$step; then echo "pass $$step" >> $(CI_OUT)/steps; \
	  else echo "fail $$step" >> $(CI_OUT)/steps; fi; \
	done
	@cat $(CI_OUT)/steps
	@echo "ci: $$(grep -c '^pass' $(CI_OUT)/steps) passed, $$(grep -c '^fail' $(CI_OUT)/steps) failed"
	@! grep -q '^fail' $(CI_OUT)/steps

ci-function: cases
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# the design and bench checks of metal revision 1 on the patched copy
ci-revision: cases eco-copy eco-cases
	signoff run $(REVISION_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(CI_OUT)/revision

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

# The rebuilt base is held to its fingerprint whichever base the revision
# takes (REVISION_BASE), and the revision runs even when that check fails.
# check-slew must pass on the revision and fail on its base, the leakage
# layout, whose worst data slew at SS is above the revision's 300 ps target.
signoff: cases leakage
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(LEAKAGE_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-scan check-targets check-spares CHECKS_RESULTS=$(LEAKAGE_RESULTS) \
	  CHECKS_OUT=build/checks/leakage TARGETS_ECO=1 || status=1; \
	$(MAKE) --no-print-directory check-models || status=1; \
	$(MAKE) --no-print-directory check-base BASE_OUT=build/checks/base_rebuilt || status=1; \
	$(MAKE) --no-print-directory handoff-revision eco-cases || status=1; \
	signoff run $(REVISION_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-fourstate || status=1; \
	$(MAKE) --no-print-directory check-scan check-targets CHECKS_RESULTS=$(REVISION_RESULTS) \
	  CHECKS_OUT=build/checks/revision TARGETS_ECO=1 || status=1; \
	$(MAKE) --no-print-directory check-models HANDOFF_DIR=$(REVISION_HANDOFF_DIR) MODEL_CHECK_DIR=build/checks/models_revision || status=1; \
	$(MAKE) --no-print-directory check-slew CHECKS_RESULTS=$(REVISION_RESULTS) CHECKS_OUT=build/checks/revision \
	  SLEW_SPEF=build/signoff/amboseli_dpd_revision/parasitics/SS.spef || status=1; \
	if $(MAKE) --no-print-directory check-slew CHECKS_RESULTS=$(LEAKAGE_RESULTS) CHECKS_OUT=build/checks/leakage \
	  SLEW_SPEF=build/signoff/amboseli_dpd_leakage/parasitics/SS.spef; then \
	  echo "check-slew passed on the base layout, whose worst data slew at SS is 315.9 ps"; status=1; \
	elif grep -q '^SLEW FAIL: [1-9]' build/checks/leakage/slew/check.log; then echo "check-slew failed on the base layout, as it must"; \
	else echo "check-slew did not judge the base layout"; status=1; fi; \
	exit $$status
