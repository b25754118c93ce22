include = ["signoff/heulandite.limits.toml", "signoff/layout.toml", "signoff/common.toml"]
design = "design.json"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
