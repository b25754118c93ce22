#!/usr/bin/env python3
"""A copy of a block's GDS with one small shape added on the gate (poly) layer, 7/0, in its top cell."""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.bbox()
index = layout.layer(7, 0)
top.shapes(index).insert(db.Box(box.left + 1000, box.bottom + 1000, box.left + 1072, box.bottom + 1400))
layout.write(sys.argv[2])
print(f"wrote {sys.argv[2]} with a gate shape added in {top.name}")
