# whole-die DRC with the flow's own KLayout deck
FLOW_HOME ?= /opt/orfs/flow
DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_GDS ?= build/flow/results/asap7/amboseli_dpd/eco/6_final.gds
DRC_TOP ?= amboseli_dpd
DRC_DIR ?= build/drc
DRC_JOBS ?= 3
DRC_PARTS ?= latchup front back

# windows of each part
DRC_ROWS ?= 4
DRC_MARGIN ?= 1.5
DRC_COLUMNS_front ?= 6
DRC_ROWS_front ?= $(DRC_ROWS)
DRC_MARGIN_front ?= $(DRC_MARGIN)

# Back-end windows are kept narrow because the via enclosure rules on long M1 rails slow down
# faster than the window grows. The margin is wider than the deck's back-end distances.
DRC_COLUMNS_back ?= 24
DRC_ROWS_back ?= $(DRC_ROWS)
DRC_MARGIN_back ?= $(DRC_MARGIN)

# ACTIVE.LUP.1 grows every device by 30 um and merges the result, and that merge slows down
# faster than the area read grows. It runs in one window over the whole die, which takes about a
# quarter of the time of 40 um windows with their 30 um margins, but its memory peaks near 22 GB.
# Where that does not fit, windows of 20 um (DRC_COLUMNS_latchup=12 DRC_ROWS_latchup=8) need
# about 3 GB each and take about five times as long in all.
DRC_COLUMNS_latchup ?= 1
DRC_ROWS_latchup ?= 1
DRC_MARGIN_latchup ?= 30

# Areas "x0,y0,x1,y1" in um to check in place of the whole die, each split into the part's
# columns and rows. For the capture memories' grid bands of this outline:
#   make drc-deck DRC_PARTS=back DRC_COLUMNS_back=17 DRC_ROWS=1 \
#     DRC_AREAS="0,0,170,23 0,129.82,170,152.82"
DRC_AREAS ?=

.PHONY: drc-deck

# The deck resolves a relative report path against the GDS's folder, so every path handed to
# klayout is absolute. The run reads its own copy of the layout, because a flow rebuild during
# the hours of the run replaces the file.
DRC_LAYOUT = $(abspath $(DRC_DIR))/layout.gds

drc-deck:
	rm -rf $(DRC_DIR)
	mkdir -p $(DRC_DIR)
	cp $(DRC_GDS) $(DRC_LAYOUT)

	for part in $(DRC_PARTS); do \
	  python3 scripts/drc/deck_part.py $(DRC_DECK) $$part flat $(DRC_DIR)/$$part.drc || exit 1; \
	done
	python3 scripts/drc/deck_part.py $(DRC_DECK) cells flat $(DRC_DIR)/cells.drc
	$(foreach part,$(DRC_PARTS),python3 scripts/drc/windows.py $(DRC_LAYOUT) $(DRC_TOP) \
	  $(DRC_COLUMNS_$(part)) $(DRC_ROWS_$(part)) $(DRC_MARGIN_$(part)) $(DRC_AREAS) > $(DRC_DIR)/$(part)_windows.txt &&) true

# every master alone
	python3 scripts/drc/lone_cells.py $(DRC_LAYOUT) $(DRC_TOP) $(DRC_DIR)/lone_cells.gds
	/usr/bin/time -f "%e %M %x" -o $(DRC_DIR)/lone.time klayout -b -r $(DRC_DIR)/cells.drc \
	  -rd in_gds=$(abspath $(DRC_DIR))/lone_cells.gds -rd report_file=$(abspath $(DRC_DIR))/lone.lyrdb \
	  > $(DRC_DIR)/lone.log 2>&1

# Every window runs even when one fails. The summary then lists each failed window as not
# covered and exits non-zero.
	for part in $(DRC_PARTS); do sed "s/^/$$part /" $(DRC_DIR)/$${part}_windows.txt; done | \
	  xargs -P $(DRC_JOBS) -L 1 sh -c '/usr/bin/time -f "%e %M %x" -o $(DRC_DIR)/$$0_$$1.time \
	    klayout -b -r $(DRC_DIR)/$$0.drc -rd in_gds=$(DRC_LAYOUT) -rd window=$$3 \
	    -rd report_file=$(abspath $(DRC_DIR))/$$0_$$1.lyrdb > $(DRC_DIR)/$$0_$$1.log 2>&1' || true

	python3 scripts/drc/markers.py $(DRC_LAYOUT) $(DRC_TOP) $(DRC_DIR) \
	  $(foreach part,$(DRC_PARTS),$(part)=$(DRC_DIR)/$(part)_windows.txt) > $(DRC_DIR)/markers.tsv; \
	  status=$$?; cat $(DRC_DIR)/markers.tsv; exit $$status
