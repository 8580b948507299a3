# metal revision 1: the patched design, built by the revision ECO on the leakage
# layout with spare cells only; design.toml sets the design and its synthesis,
# so its other tables are repeated here
include = "signoff/amboseli_dpd.limits.toml"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/amboseli_dpd/revision/1_2_yosys.v"
odb = "build/flow/results/asap7/amboseli_dpd/revision/6_final.odb"
gds = "build/flow/results/asap7/amboseli_dpd/revision/6_final.gds"

[frozen]
start = "build/flow/results/asap7/amboseli_dpd/revision_base/6_final.odb"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only change: spare cells of the base take the new gates, routed on M1 to M6, the layer of the rerouted nets' old wires, so V1 to V5 and M1 to M6 change and V0, V6 to V9 and M7 to M9 are held"

# the capture memory is placed from the project's wide abstract of the kit view
[[macro]]
name = "fakeram7_2048x39"
lef = "build/flow/abstract/fakeram7_2048x39.lef"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the registers are swapped to scan flops and stitched into 16 chains after placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "core reset, an asynchronous input that acts on its domain only through its own two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage1"]
modes = ["func"]
reason = "ring reset, an asynchronous input that acts on its domain only through its own two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_bridge.command_request", "u_event_bridge.command_acknowledge", "u_event_bridge.mirror_request", "u_event_bridge.mirror_acknowledge", "u_event_bridge.u_core_resync.request", "u_event_bridge.u_core_resync.acknowledge", "u_event_bridge.u_ring_resync.request", "u_event_bridge.u_ring_resync.acknowledge"]
reason = "handshake toggles and resync levels, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_event_bridge.command_hold"]
reason = "command word held in the ring domain from its request toggle until the acknowledge returns; the core takes it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_event_bridge.mirror_hold"]
reason = "mirror word held in the core domain from its request toggle until the acknowledge returns; the ring takes it on the synchronised request"

# faults of the revision's own checks, each planted in a copy of the project
[[fault]]
name = "base_cell_moved"
build = "python3 tests/faults/base_cell_moved.py"
command = "make check-base"
says = "BASE FAIL"
needs = ["build/flow/results/asap7/amboseli_dpd/leakage/6_final.def", "build/handoff/spare_cells.csv"]

[[fault]]
name = "revision_spare_moved"
build = "openroad -exit -no_splash -threads 1 tests/faults/revision_spare_moved.tcl"
command = "make check-revision-spares"
says = "lies at"
needs = ["build/flow/results/asap7/amboseli_dpd/revision/6_final.odb", "build/flow/results/asap7/amboseli_dpd/revision/spares_used.tsv", "build/flow/results/asap7/amboseli_dpd/base/2_3_floorplan_tapcell.odb"]
