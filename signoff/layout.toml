# The base layout that both speed grades judge: its netlist, DEF and GDS

# -D def=... points a partial run (--only) at another layout.
[vars]
def = "build/layout/heulandite.def"

[files]
synth = "build/synth/heulandite.v"
def = "$def"
gds = "build/layout/heulandite.gds"
