#!/usr/bin/env python3
"""Masks that differ between two GDS of one block: per layer, the area that the XOR of the two leaves.
For a metal-only change nothing below M1 may differ."""

import argparse
import re
import sys

import klayout.db as db

from gds_layers import layer_names

METAL = re.compile(r"^(M[1-9]|V[1-9])(\b|\.|_| )")


def fail(message):
    print(f"MASKS FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--kit", required=True, help="KLayout technology folder of the kit (asap7.lyp, asap7.lyt)")
parser.add_argument("--top", default="heulandite")
parser.add_argument("--out", help="table of the layers that differ")
arguments = parser.parse_args()

names = layer_names(arguments.kit)
layouts = []
for path in (arguments.base, arguments.changed):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read ({error})")
    if not layout.has_cell(arguments.top):
        fail(f"{path} has no cell {arguments.top}")
    layouts.append(layout)

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

rows = []
for key in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(*key)
        top = layout.cell(arguments.top)
        regions.append(db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region())
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        continue
    dbu = layouts[0].dbu
    name = names.get(key, f"{key[0]}/{key[1]}")
    rows.append((key, name, difference.area() * dbu * dbu, difference.count()))

lines = ["layer\tname\tdiffering_area_um2\tpolygons"]
lines += [f"{key[0]}/{key[1]}\t{name}\t{area:.4f}\t{count}" for key, name, area, count in rows]
table = "\n".join(lines)
print(table)
if arguments.out:
    with open(arguments.out, "w") as handle:
        handle.write(table + "\n")

below = [name for _, name, _, _ in rows if not METAL.match(name)]
if below:
    fail(f"layers below M1 or outside the metal stack differ: {', '.join(below)}")
if not rows:
    print("MASKS PASS: no mask differs")
else:
    print(f"MASKS PASS: {len(rows)} layers differ, all of them metal or via layers from M1 up")
