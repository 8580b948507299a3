include = "signoff/design.toml"

# the leakage ECO's layout, held to the closure layout that it starts from
[vars]
variant = "leakage"
stage = "6_final"

[frozen]
start = "build/flow/results/asap7/amboseli_dpd/eco/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the leakage ECO only moves cells to RVT masters of the same footprint"
