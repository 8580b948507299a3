# metal revision 1 (release 1.3) as a patched copy of the frozen sources
REVISION_PATCH = eco/revision_1.patch
REVISION_OUT = build/eco
REVISION_SOURCE = $(REVISION_OUT)/src
REVISION_DESIGN = $(REVISION_OUT)/design.json
REVISION_CONFIG = signoff/amboseli_dpd_revision.toml
REVISION_JOBS ?= 8
REVISION_CASES = ring_metal_1 ring_revision
REVISION_CASE_FILES = $(foreach case,$(REVISION_CASES),tests/cases/$(case)/cfg.hex)
REVISION_FILES = $(sort $(shell find rtl model doc -type f ! -path '*/__pycache__/*')) design.json

.PHONY: eco-copy eco-cases eco-function eco-fourstate eco-sources

eco-copy: $(REVISION_DESIGN)

# the checksum is rewritten only when the patch or a copied file changes, so
# that a new date alone rebuilds nothing
$(REVISION_OUT)/sources.sha256: eco-sources
	@mkdir -p $(@D)
	@sha256sum $(REVISION_PATCH) $(REVISION_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the sign-off command reads design.json's paths from the project's root
define REVISION_PATHS
import json, os, sys
source, out = sys.argv[1:]
design = json.load(open(os.path.join(source, "design.json")))

def moved(path):
    return os.path.join(source, path) if os.path.exists(os.path.join(source, path)) else path

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
with open(out, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
endef
export REVISION_PATHS

$(REVISION_DESIGN): $(REVISION_OUT)/sources.sha256
	rm -rf $(REVISION_SOURCE) $@
	mkdir -p $(REVISION_SOURCE)
	cp --parents $(REVISION_FILES) $(REVISION_SOURCE)/
	patch -d $(REVISION_SOURCE) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(REVISION_PATCH)
	python3 -c "$$REVISION_PATHS" $(REVISION_SOURCE) $@

# the revision's cases come from the patched generator
eco-cases: $(REVISION_CASE_FILES)

$(REVISION_CASE_FILES) &: $(REVISION_DESIGN)
	python3 $(REVISION_SOURCE)/model/cases.py --out tests/cases $(REVISION_CASES)

eco-function: $(REVISION_DESIGN) $(REVISION_CASE_FILES) cases
	signoff run $(REVISION_CONFIG) -j $(REVISION_JOBS) --only lock,design,bench,coverage,mutants --out $(REVISION_OUT)/function

eco-fourstate: $(REVISION_DESIGN)
	$(MAKE) --no-print-directory check-fourstate CHECKS_OUT=$(REVISION_OUT)/checks \
	  FOURSTATE_RTL="$(shell python3 -c "import json; print(' '.join(json.load(open('$(REVISION_DESIGN)'))['files']))")"
