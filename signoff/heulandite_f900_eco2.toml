# ECO 2 (the one-beat no-op packet) on the base's routed block, at 900 MHz
include = ["signoff/heulandite_f900.limits.toml", "signoff/common.toml"]
name = "heulandite_f900_eco2"
design = "build/eco2/design_f900.json"

# The patched sources that make copies under build/eco2, their synthesis, and the ECO's layout
[files]
synth = "build/eco2/synth/heulandite.v"
def = "build/eco2/layout/heulandite.def"
gds = "build/eco2/layout/heulandite.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func_f900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO is made in metal only on the base that the top holds. Cells, places, pins and the
# outline stay the base's, and M5 to M7 with their vias keep every shape, so the grid's straps
# and the long read-path runs are the base's.
[frozen]
start = "build/layout/heulandite.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "a metal-only ECO on the tape-out base: the base masks, pins, abstract and the upper metal stay, and only spare cells already in the layout are rewired"

# Goals of the ECO, set from the gate change before the first sign-off run

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4
# the gate change moves two gate pins onto two spare outputs: two new nets, and the two nets that lose
# those pins and keep their base routes less the cut branches
