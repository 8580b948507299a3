include = "signoff/design.toml"

# the closure ECO's layout is signed off; variant = base with stage = 4_cts
# and the like judges an earlier database while working
[vars]
variant = "eco"
stage = "6_final"
