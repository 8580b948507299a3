include = "signoff/amboseli_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/amboseli_dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/amboseli_dpd/base/6_final.odb"
gds = "build/flow/results/asap7/amboseli_dpd/base/6_final.gds"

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
