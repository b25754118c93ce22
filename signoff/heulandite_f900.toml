include = ["signoff/heulandite_f900.limits.toml", "signoff/layout.toml", "signoff/common.toml"]
design = "designs/heulandite_f900.json"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func_f900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
