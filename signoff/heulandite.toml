include = ["signoff/heulandite.limits.toml", "signoff/layout.toml", "signoff/common.toml"]
design = "design.json"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The base is the routed block with spare cells on its free sites. Every cell of the routed block
# keeps its place; fill comes out only where a spare goes, which the check does not count.
[frozen]
start = "build/layout/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "spares go onto free sites of the routed block, whose timing, tree and routes are closed before they come, so no cell of it may move"
