# whole-die DRC with the flow's own KLayout deck
FLOW_HOME ?= /opt/orfs/flow
DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_GDS ?= build/flow/results/asap7/amboseli_dpd/eco/6_final.gds
DRC_TOP ?= amboseli_dpd
DRC_DIR ?= build/drc
DRC_JOBS ?= 3

# Back-end windows are kept narrow because the via enclosure rules on long M1 rails slow down
# faster than the window grows. The margin is wider than the deck's back-end distances.
DRC_COLUMNS_front ?= 6
DRC_COLUMNS_back ?= 24
DRC_ROWS ?= 4
DRC_MARGIN ?= 1.5
DRC_PARTS ?= front back
# Areas "x0,y0,x1,y1" in um to check in place of the whole die, each split into the part's
# columns and DRC_ROWS rows. For the capture memories' grid bands of this outline:
#   make drc-deck DRC_PARTS=back DRC_COLUMNS_back=17 DRC_ROWS=1 \
#     DRC_AREAS="0,0,170,23 0,129.82,170,152.82"
DRC_AREAS ?=

.PHONY: drc-deck

# The deck resolves a relative report path against the GDS's folder, so every path handed to
# klayout is absolute.
drc-deck:
	rm -rf $(DRC_DIR)
	mkdir -p $(DRC_DIR)

	for part in $(DRC_PARTS); do \
	  python3 scripts/drc/deck_part.py $(DRC_DECK) $$part flat $(DRC_DIR)/$$part.drc || exit 1; \
	done
	python3 scripts/drc/deck_part.py $(DRC_DECK) cells flat $(DRC_DIR)/cells.drc
	$(foreach part,$(DRC_PARTS),python3 scripts/drc/windows.py $(DRC_GDS) $(DRC_TOP) \
	  $(DRC_COLUMNS_$(part)) $(DRC_ROWS) $(DRC_MARGIN) $(DRC_AREAS) > $(DRC_DIR)/$(part)_windows.txt &&) true

# every master alone
	python3 scripts/drc/lone_cells.py $(DRC_GDS) $(DRC_TOP) $(DRC_DIR)/lone_cells.gds
	klayout -b -r $(DRC_DIR)/cells.drc -rd in_gds=$(abspath $(DRC_DIR))/lone_cells.gds \
	  -rd report_file=$(abspath $(DRC_DIR))/lone.lyrdb > $(DRC_DIR)/lone.log 2>&1

# each part over each window
	for part in $(DRC_PARTS); do sed "s/^/$$part /" $(DRC_DIR)/$${part}_windows.txt; done | \
	  xargs -P $(DRC_JOBS) -L 1 sh -c 'klayout -b -r $(DRC_DIR)/$$0.drc -rd in_gds=$(abspath $(DRC_GDS)) \
	    -rd window=$$3 -rd report_file=$(abspath $(DRC_DIR))/$$0_$$1.lyrdb > $(DRC_DIR)/$$0_$$1.log 2>&1'

	python3 scripts/drc/markers.py $(DRC_GDS) $(DRC_TOP) $(DRC_DIR) \
	  $(foreach part,$(DRC_PARTS),$(part)=$(DRC_DIR)/$(part)_windows.txt) | tee $(DRC_DIR)/markers.tsv
