-include model/model.mk
include scripts/checks.mk
include scripts/drc.mk
include scripts/eco.mk
include scripts/base.mk
include ci.mk

# physical flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
NUM_CORES ?= 12
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/amboseli_dpd/base
FLOW_VARS = $(CURDIR)/$(FLOW_WORK)/objects/asap7/amboseli_dpd/base/vars.tcl
PLACED_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
CAPTURE_LEF = $(FLOW_WORK)/abstract/fakeram7_2048x39.lef
CORE_X = $(word 1,$(shell sed -n 's/^export CORE_AREA = //p' flow/config.mk))

.PHONY: synth floorplan place cts cts-order grt route final closure leakage handoff check-models ci-place check-floorplan flow-vars picture picture-revision

synth floorplan place cts: $(CAPTURE_LEF)
	$(FLOW) $@

grt route: cts-order
	$(FLOW) $@

final: cts-order
	$(FLOW) finish

# The clock tree stage's timing repair writes its rebuffer nets in one of
# two database orders from run to run at 12 threads, and detailed routing
# follows that order (runs/base_repeatability.rst). The stage runs once;
# CTS_FIRST=NAME runs it again, up to CTS_TRIES times, until net NAME comes
# first of the six that scripts/cts_order.tcl names, which is how release
# 1.2's layout (net8902) was rebuilt for its metal revision.
CTS_TRIES ?= 8
CTS_FIRST ?=
CTS_ODB = $(FLOW_RESULTS)/4_cts.odb
CTS_ORDER_LOG = $(FLOW_WORK)/logs/asap7/amboseli_dpd/base/cts_order.log

cts-order: $(CAPTURE_LEF)
	@for try in $$(seq 1 $(CTS_TRIES)); do \
	  $(FLOW) cts || exit 1; \
	  if [ -z "$(CTS_FIRST)" ]; then exit 0; fi; \
	  CTS_ODB=$(CURDIR)/$(CTS_ODB) CTS_FIRST=$(CTS_FIRST) \
	    openroad -exit -no_splash -threads 1 scripts/cts_order.tcl > $(CTS_ORDER_LOG) 2>&1; \
	  grep '^nets in\|^CTS ORDER' $(CTS_ORDER_LOG); \
	  cp $(CTS_ORDER_LOG) $(CTS_ORDER_LOG).$$try; \
	  grep -q '^CTS ORDER \(PASS\|OTHER\)' $(CTS_ORDER_LOG) || exit 1; \
	  if grep -q '^CTS ORDER PASS' $(CTS_ORDER_LOG); then exit 0; fi; \
	  echo "clock tree stage run $$try of $(CTS_TRIES) gave another order: running it again"; \
	  rm -f $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc; \
	done; \
	echo "CTS ORDER FAIL: $(CTS_FIRST) not first of the six in $(CTS_TRIES) runs"; exit 1

$(CAPTURE_LEF): flow/capture_abstract.tcl flow/config.mk
	mkdir -p $(dir $@)
	tclsh flow/capture_abstract.tcl $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $@.new \
	  $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl $(CORE_X)
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

flow-vars:
	$(FLOW) vars

# closure: the scripted cell ECO on the routed database, then its GDS
ECO_RESULTS = $(FLOW_WORK)/results/asap7/amboseli_dpd/eco

closure: final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb flow/eco_cells.tcl
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/amboseli_dpd/eco
	rm -f $(ECO_RESULTS)/6_final.*
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/
	test -f $(FLOW_VARS) || $(MAKE) --no-print-directory flow-vars
	ECO_DB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb ECO_DEF=$(CURDIR)/$(ECO_RESULTS)/6_final.def \
	  ECO_SDC=$(CURDIR)/$(ECO_RESULTS)/6_final.sdc ECO_SPEF=$(CURDIR)/$(FLOW_RESULTS)/6_final.spef \
	  ECO_VERILOG=$(CURDIR)/$(ECO_RESULTS)/6_final.v FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(FLOW_VARS) \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/eco_cells.tcl 2>&1 | tee $(ECO_RESULTS)/eco_cells.log
	grep -q FLW-0986 $(ECO_RESULTS)/eco_cells.log
	$(FLOW) FLOW_VARIANT=eco do-gds

# leakage ECO: Vt recovery on the closure layout, then its GDS
LEAKAGE_RESULTS = $(FLOW_WORK)/results/asap7/amboseli_dpd/leakage

leakage: closure
	$(MAKE) --no-print-directory $(LEAKAGE_RESULTS)/6_final.gds

$(LEAKAGE_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds flow/leakage_eco.tcl
	mkdir -p $(LEAKAGE_RESULTS) $(FLOW_WORK)/logs/asap7/amboseli_dpd/leakage
	rm -f $(LEAKAGE_RESULTS)/6_final.*
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(LEAKAGE_RESULTS)/
	test -f $(FLOW_VARS) || $(MAKE) --no-print-directory flow-vars
	ECO_DB=$(CURDIR)/$(LEAKAGE_RESULTS)/6_final.odb ECO_DEF=$(CURDIR)/$(LEAKAGE_RESULTS)/6_final.def \
	  ECO_SDC=$(CURDIR)/$(LEAKAGE_RESULTS)/6_final.sdc ECO_SPEF=$(CURDIR)/$(FLOW_RESULTS)/6_final.spef \
	  ECO_VERILOG=$(CURDIR)/$(LEAKAGE_RESULTS)/6_final.v FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(FLOW_VARS) \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/leakage_eco.tcl 2>&1 | tee $(LEAKAGE_RESULTS)/leakage_eco.log
	grep -q FLW-0966 $(LEAKAGE_RESULTS)/leakage_eco.log
	$(FLOW) FLOW_VARIANT=leakage do-gds

# metal revision 1: the patch's gates bound to spare cells of the leakage
# layout and routed below the held layers, then its GDS; the patched RTL is
# synthesised for the equivalence check
REVISION_RESULTS = $(FLOW_WORK)/results/asap7/amboseli_dpd/revision
REVISION_GATES = eco/revision_1.eco
REVISION_KEEPOUT = eco/revision_1.keepout

# The base is release 1.2's leakage layout. The one just built serves when it
# equals the fingerprint (cts-order reruns the clock tree stage for release
# 1.2's database order, runs/base_repeatability.rst); a kept copy of the
# release build may be named in its place. Either is checked and copied.
REVISION_BASE ?= $(LEAKAGE_RESULTS)
REVISION_BASE_SPARES ?= $(HANDOFF_DIR)/spare_cells.csv
REVISION_BASE_COPY = $(FLOW_WORK)/results/asap7/amboseli_dpd/revision_base
REVISION_TOP_LAYER = M6
REVISION_RTL = $(shell python3 -c "import json; print(' '.join('$(CURDIR)/' + f for f in json.load(open('$(REVISION_DESIGN)'))['files']))" 2>/dev/null)

.PHONY: revision revision-synth check-revision-spares handoff-revision

revision:
	$(MAKE) --no-print-directory check-base BASE_DEF=$(REVISION_BASE)/6_final.def BASE_SPARES=$(REVISION_BASE_SPARES)
	mkdir -p $(REVISION_BASE_COPY)
	for file in 6_final.odb 6_final.def 6_final.sdc 6_final.gds; do \
	  cmp -s $(REVISION_BASE)/$$file $(REVISION_BASE_COPY)/$$file || cp $(REVISION_BASE)/$$file $(REVISION_BASE_COPY)/$$file || exit 1; \
	done
	$(MAKE) --no-print-directory revision-synth
	$(MAKE) --no-print-directory $(REVISION_RESULTS)/6_final.gds

revision-synth: $(REVISION_DESIGN)
	test -n "$(REVISION_RTL)"
	$(FLOW) FLOW_VARIANT=revision FLOW_RTL="$(REVISION_RTL)" synth

$(REVISION_RESULTS)/6_final.gds: $(REVISION_BASE_COPY)/6_final.odb $(REVISION_GATES) $(REVISION_KEEPOUT) flow/revision_eco.tcl
	mkdir -p $(REVISION_RESULTS) $(FLOW_WORK)/logs/asap7/amboseli_dpd/revision $(FLOW_WORK)/reports/asap7/amboseli_dpd/revision
	rm -f $(REVISION_RESULTS)/6_final.* $(REVISION_RESULTS)/6_1_merged.gds
	cp $(REVISION_BASE_COPY)/6_final.odb $(REVISION_BASE_COPY)/6_final.sdc $(REVISION_RESULTS)/
	test -f $(FLOW_VARS) || $(MAKE) --no-print-directory flow-vars
	ECO_DB=$(CURDIR)/$(REVISION_RESULTS)/6_final.odb ECO_DEF=$(CURDIR)/$(REVISION_RESULTS)/6_final.def \
	  ECO_BASE_DEF=$(CURDIR)/$(REVISION_BASE_COPY)/6_final.def \
	  ECO_VERILOG=$(CURDIR)/$(REVISION_RESULTS)/6_final.v ECO_PATCH=$(CURDIR)/$(REVISION_GATES) ECO_KEEPOUT=$(CURDIR)/$(REVISION_KEEPOUT) \
	  ECO_SPARES=$(CURDIR)/$(REVISION_RESULTS)/spares_used.tsv ECO_TOP_LAYER=$(REVISION_TOP_LAYER) ECO_ROUTE_ITERATIONS=64 \
	  ECO_REPORT_DIR=$(CURDIR)/$(FLOW_WORK)/reports/asap7/amboseli_dpd/revision \
	  FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(FLOW_VARS) \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/revision_eco.tcl 2>&1 | tee $(REVISION_RESULTS)/revision_eco.log
	grep -q FLW-0950 $(REVISION_RESULTS)/revision_eco.log
	$(FLOW) FLOW_VARIANT=revision do-gds

# spare cells of the revision layout, the bound ones marked in the map
check-revision-spares:
	$(MAKE) --no-print-directory check-spares CHECKS_RESULTS=$(REVISION_RESULTS) CHECKS_OUT=build/checks/revision \
	  SPARE_USED=$(REVISION_RESULTS)/spares_used.tsv

# hand-off views of the leakage ECO's layout
HANDOFF_DIR = build/handoff
HANDOFF_STEPS = views sdc_func sdc_shift lib_slow lib_fast

handoff: leakage
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(LEAKAGE_RESULTS)/6_final.gds $(HANDOFF_DIR)/amboseli_dpd.gds
	cp $(CAPTURE_LEF) $(HANDOFF_DIR)/fakeram7_2048x39.lef
	for step in $(HANDOFF_STEPS); do \
	  HANDOFF_STEP=$$step HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) HANDOFF_DB=$(CURDIR)/$(LEAKAGE_RESULTS)/6_final.odb \
	    PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(FLOW_VARS) \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/handoff.tcl > $(HANDOFF_DIR)/$$step.log 2>&1 || exit 1; \
	  grep -q FLW-0991 $(HANDOFF_DIR)/$$step.log || exit 1; \
	done
	$(MAKE) --no-print-directory check-spares CHECKS_RESULTS=$(LEAKAGE_RESULTS) CHECKS_OUT=build/checks/handoff
	cp build/checks/handoff/spares/spare_cells.csv $(HANDOFF_DIR)/spare_cells.csv
	ls -l $(HANDOFF_DIR)

# hand-off views of the revision layout, in a folder of their own
REVISION_HANDOFF_DIR = build/handoff_revision

handoff-revision: revision
	rm -rf $(REVISION_HANDOFF_DIR)
	mkdir -p $(REVISION_HANDOFF_DIR)
	cp $(REVISION_RESULTS)/6_final.gds $(REVISION_HANDOFF_DIR)/amboseli_dpd.gds
	cp $(CAPTURE_LEF) $(REVISION_HANDOFF_DIR)/fakeram7_2048x39.lef
	for step in $(HANDOFF_STEPS); do \
	  HANDOFF_STEP=$$step HANDOFF_DIR=$(CURDIR)/$(REVISION_HANDOFF_DIR) HANDOFF_DB=$(CURDIR)/$(REVISION_RESULTS)/6_final.odb \
	    PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(FLOW_VARS) \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/handoff.tcl > $(REVISION_HANDOFF_DIR)/$$step.log 2>&1 || exit 1; \
	  grep -q FLW-0991 $(REVISION_HANDOFF_DIR)/$$step.log || exit 1; \
	done
	$(MAKE) --no-print-directory check-revision-spares
	cp build/checks/revision/spares/spare_cells.csv $(REVISION_HANDOFF_DIR)/spare_cells.csv
	ls -l $(REVISION_HANDOFF_DIR)

# the hand-off's Liberty models against flat timing of its netlist and SPEF
MODEL_CHECK_DIR ?= build/checks/models
MODEL_LIMIT_PS = 3

check-models:
	rm -rf $(MODEL_CHECK_DIR)
	mkdir -p $(MODEL_CHECK_DIR)
	status=0; \
	for corner in slow fast; do \
	  for step in flat model; do \
	    MODEL_CORNER=$$corner MODEL_STEP=$$step MODEL_LIMIT_PS=$(MODEL_LIMIT_PS) DESIGN_NAME=amboseli_dpd \
	      HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) MODEL_CHECK_DIR=$(CURDIR)/$(MODEL_CHECK_DIR) \
	      PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(FLOW_VARS) \
	      sta -no_splash -threads $(NUM_CORES) -exit flow/model_check.tcl > $(MODEL_CHECK_DIR)/$${corner}_$$step.log 2>&1 || status=1; \
	  done; \
	  grep -q FLW-0954 $(MODEL_CHECK_DIR)/$${corner}_model.log || status=1; \
	  tail -3 $(MODEL_CHECK_DIR)/$${corner}_compare.rpt; \
	  grep -h 'FLW-095[0-4]' $(MODEL_CHECK_DIR)/$${corner}_model.log; \
	done; \
	exit $$status

ci-place: $(CAPTURE_LEF)
	$(FLOW) 3_3_place_gp
	$(MAKE) --no-print-directory flow-vars
	for mode in func shift; do \
	  FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(FLOW_VARS) CHECK_MODE=$$mode \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/ci_check.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(FLOW_VARS) CHECK_ODB=$(PLACED_ODB) openroad -exit -no_splash scripts/check_floorplan.tcl

# pictures of the hand-off layout for the README
PICTURE_DIR = build/picture
PYTHON_EXE ?= python3

picture:
	mkdir -p $(PICTURE_DIR)
	PICTURE_ODB=$(LEAKAGE_RESULTS)/6_final.odb PICTURE_BOXES=$(PICTURE_DIR)/boxes.txt \
	  openroad -exit -no_splash scripts/picture/dump_boxes.tcl
	$(PYTHON_EXE) scripts/picture/layout_picture.py $(PICTURE_DIR)/boxes.txt runs/layout.png
	$(PYTHON_EXE) scripts/picture/routed_picture.py $(LEAKAGE_RESULTS)/6_final.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp runs/layout_routed.png

# the revision's layout, with the spare cells that it uses ringed in orange
picture-revision:
	mkdir -p $(PICTURE_DIR)
	PICTURE_ODB=$(REVISION_RESULTS)/6_final.odb PICTURE_BOXES=$(PICTURE_DIR)/boxes_revision.txt \
	  openroad -exit -no_splash scripts/picture/dump_boxes.tcl
	$(PYTHON_EXE) scripts/picture/layout_picture.py $(PICTURE_DIR)/boxes_revision.txt runs/layout_revision.png \
	  $(REVISION_RESULTS)/spares_used.tsv
