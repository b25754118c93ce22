include = ["signoff/heulandite.limits.toml", "signoff/layout.toml", "signoff/common.toml"]
design = "design.json"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 2.2's base is release 2.1's routed block with spare cells on its free sites. Every cell of
# release 2.1 keeps its place; fill comes out only where a spare goes, which the check does not count.
[frozen]
start = "build/layout/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "spares go onto free sites of the signed-off routed block, which the top already holds, so no cell of it may move"
