#!/usr/bin/env python3
"""Fails on any shape of a GDS on a layer above the reduced stack's top metal, or on a layer it cannot map."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"GDS-LAYERS FAIL: {message}")
    sys.exit(1)


def layer_names(folder):
    """Layer and datatype to name, from a KLayout technology's layer properties and LEF/DEF map."""
    names = {}
    properties = Path(folder) / "asap7.lyp"
    technology = Path(folder) / "asap7.lyt"
    for path in (properties, technology):
        if not path.exists():
            fail(f"{path} does not exist")
    for entry in re.findall(r"<properties>(.*?)</properties>", properties.read_text(), re.S):
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", entry)
        name = re.search(r"<name>(.*?)</name>", entry)
        if source and name:
            label = re.sub(r"^\d+\s*/\s*\d+\s*", "", name.group(1)).strip()
            names[(int(source.group(1)), int(source.group(2)))] = label
    mapping = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", technology.read_text(), re.S)
    if not mapping:
        fail(f"{technology} has no LEF/DEF layer map")
    for entry in mapping.group(1).split(";"):
        found = re.fullmatch(r"'(\S+) : (\d+)/(\d+)'", entry.strip())
        if not found:
            fail(f"unparsed layer map entry {entry} in {technology}")
        names.setdefault((int(found.group(2)), int(found.group(3))), found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--reduced", required=True, help="KLayout folder of the reduced stack")
    parser.add_argument("--kit", required=True, help="KLayout folder of the kit")
    arguments = parser.parse_args()
    if not Path(arguments.gds).exists():
        fail(f"{arguments.gds} does not exist")

    reduced = layer_names(arguments.reduced)
    kit = layer_names(arguments.kit)
    removed = {key: name for key, name in kit.items() if key not in reduced}
    if not removed:
        fail(f"the reduced stack in {arguments.reduced} removes no layer of the kit")

    # Mapped layers are read under their names; any other layer is still read, so that it is counted.
    layer_map = db.LayerMap()
    for index, ((number, datatype), name) in enumerate(sorted(reduced.items())):
        layer_map.map(db.LayerInfo(number, datatype), index, db.LayerInfo(number, datatype, name))
    options = db.LoadLayoutOptions()
    options.set_layer_map(layer_map, True)
    layout = db.Layout()
    layout.read(arguments.gds, options)

    # Shapes are counted once in each cell that holds them, and again once
    # for every placement of that cell in the top cell.
    placements = {index: 0 for index in range(layout.cells())}
    for top in layout.top_cells():
        placements[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        count = placements[index]
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += count * instance.size()

    counts = {}
    placed = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for cell in layout.each_cell():
            shapes = cell.shapes(index).size()
            if shapes:
                counts[key] = counts.get(key, 0) + shapes
                placed[key] = placed.get(key, 0) + shapes * placements[cell.cell_index()]
    if not counts:
        fail(f"{arguments.gds} holds no shapes")

    faults = []
    print(f"{arguments.gds}: {layout.cells()} cells, top {', '.join(top.name for top in layout.top_cells())}")
    print(f"{'layer':>8}  {'name':24} {'shapes':>9} {'placed':>11}")
    for key in sorted(counts):
        name = reduced.get(key) or removed.get(key)
        print(f"{key[0]:>4}/{key[1]:<3}  {(name or 'unmapped'):24} {counts[key]:>9} {placed[key]:>11}")
        if key in removed:
            faults.append(f"{counts[key]} shapes on {removed[key]} ({key[0]}/{key[1]}), above the top metal")
        elif key not in reduced:
            faults.append(f"{counts[key]} shapes on {key[0]}/{key[1]}, a layer the reduced stack does not map")
    if faults:
        for fault in faults:
            print(f"GDS-LAYERS FAIL: {fault}")
        sys.exit(1)
    print(f"GDS-LAYERS PASS: {sum(counts.values())} shapes ({sum(placed.values())} placed) on {len(counts)} layers, "
          f"none above the top metal")


if __name__ == "__main__":
    main()
