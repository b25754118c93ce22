include = ["signoff/heulandite_f900.limits.toml", "signoff/layout.toml", "signoff/common.toml"]
design = "designs/heulandite_f900.json"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func_f900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The base is the routed block with spare cells on its free sites. Every cell of the routed block
# keeps its place; fill comes out only where a spare goes, which the check does not count.
[frozen]
start = "build/layout/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "spares go onto free sites of the routed block, whose timing, tree and routes are closed before they come, so no cell of it may move"
