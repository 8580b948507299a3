export DESIGN_NAME = amboseli_dpd
export DESIGN_NICKNAME = amboseli_dpd
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# sources
# FLOW_RTL overrides the list in design.json
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))" 2>/dev/null)
export VERILOG_FILES = $(if $(FLOW_RTL),$(FLOW_RTL),$(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES)))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# memories
# The capture memory is read from its own abstract in the wide outline, which
# the top Makefile writes from the kit's view (flow/capture_abstract.tcl).
export CAPTURE_LEF = $(WORK_HOME)/abstract/fakeram7_2048x39.lef
export ADDITIONAL_LEFS = $(CAPTURE_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# cells
# Hold repair after the tree and after global routing may use the kit's
# delay cell HB4xp67 (RVT), 38 ps at FF for 1.4 times the area of a BUFx2,
# which cut the hold cells after the tree from 2,750 BUFx2 to 1,197. Every
# other stage keeps the stock list, which bars the xp cells.
DONT_USE_STOCK = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
XP_CELLS := $(sort $(shell sed -n 's/^MACRO \([A-Za-z0-9]*xp[0-9]*\)_ASAP7_75t_[A-Z]*$$/\1/p' \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef))
DONT_USE_HOLD = *x1p*_ASAP7* SDF* ICG* DFFHQx4* HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL \
  $(addsuffix _ASAP7*,$(filter-out HB4xp67,$(XP_CELLS)))
override export DONT_USE_CELLS = $(if $(filter do-4_1_cts do-5_1_grt,$(MAKECMDGOALS)),$(DONT_USE_HOLD),$(DONT_USE_STOCK))

# corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# floorplan
# core of 241.272 x 150.66 um (4468 sites by 558 rows), 1.08 um to the die edge
export DIE_AREA = 0 0 243.432 152.82
export CORE_AREA = 1.08 1.08 242.352 151.74
# the placer and later repair size the netlist, so ABC's buffers are dropped
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_stacks.tcl
export ROW_MIN_WIDTH = 14
# spare cells: every row within 25 um (Manhattan) of a cluster, control
# clusters between them over the ring, event and capture control logic
export SPARE_DISTANCE = 25
export SPARE_CONTROL_AREA = 0 23 112 68

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_post.tcl
export SCAN_CHAINS = 16
export SCAN_RING_CHAINS = 2
# Sign-off's extraction read one 118-pin ring decode net at 358 ps of slew at
# FF where the flow's estimate had it within the Liberty limit of 320 ps, so
# the flow's design repairs aim 20% below the slew limit and 10% below the
# capacitance limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Hold margin of the repair after the tree: the global route margin less the
# median gain of 0.7 ps that global routing showed over the placement
# estimate, so that global routing tops up only the endpoints that lose.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# finish
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl

