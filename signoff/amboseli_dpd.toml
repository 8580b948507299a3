include = "signoff/design.toml"

# the closure ECO's layout is signed off; variant = base with stage = 4_cts
# and the like judges an earlier database while working
[vars]
variant = "eco"
stage = "6_final"

# faults of the project's own checks, each planted in a copy of this layout
# and its hand-off views; the leakage configuration's checks read the same
# files, so they are planted here only
[[fault]]
name = "scan_register_bypassed"
build = "tclsh tests/faults/scan_register_bypassed.tcl"
command = "make check-scan"
says = 'registers are on no chain, such as \u_capture_control.epoch[1]'
needs = ["build/flow/results/asap7/amboseli_dpd/eco/6_final.v"]

[[fault]]
name = "dac_valid_without_reset"
patch = "tests/faults/dac_valid_without_reset.patch"
command = "make check-fourstate"
says = "unknown control outputs after reset"

[[fault]]
name = "capture_memory_turned"
build = "openroad -exit -no_splash -threads 1 tests/faults/capture_memory_turned.tcl"
command = "make check-floorplan"
says = "u_capture_lb.u_ram (R180) has its pins on the north edge, not facing south into the band"
needs = ["build/flow/results/asap7/amboseli_dpd/base/3_3_place_gp.odb"]

[[fault]]
name = "spare_cell_moved"
build = "openroad -exit -no_splash -threads 1 tests/faults/spare_cell_moved.tcl"
command = "make check-spares"
says = "spare_b00_sdfh_0 lies at"
needs = ["build/flow/results/asap7/amboseli_dpd/eco/6_final.odb", "build/flow/results/asap7/amboseli_dpd/base/2_3_floorplan_tapcell.odb"]

# about four minutes a run, in three sessions on the routed database
[[fault]]
name = "slvt_over_cap"
build = "openroad -exit -no_splash -threads 1 tests/faults/slvt_over_cap.tcl"
command = "make check-targets"
says = "of the cells, above 35%"
needs = ["build/flow/results/asap7/amboseli_dpd/eco/6_final.odb"]
release = true

[[fault]]
name = "slow_model_as_fast"
build = "sh tests/faults/slow_model_as_fast.sh"
command = "make check-models"
says = "FLW-0953 model at fast"
needs = ["build/handoff/amboseli_dpd.v", "build/handoff/amboseli_dpd.spef"]
release = true
