#!/usr/bin/env python3
"""Share of routing tracks that the supply grid takes on each given layer of a DEF."""

import argparse
import bisect
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")

# keywords of a special net that carry one value and no geometry
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "ESTCAP", "PATTERN", "ORIGINAL", "VOLTAGE", "FIXEDBUMP"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}


def fail(message):
    print(f"GRID-TRACKS FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    """Direction, pitch, width and wide-metal spacing of routing layers; metal of fixed vias."""
    layers = {}
    vias = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        fields = {}
        for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
            found = re.search(rf"^\s*{key}\s+(\S+)\s*;", body, re.M)
            if found:
                fields[key] = found.group(1)
        if len(fields) < 4:
            layers[name] = None
            continue
        # spacing table at zero parallel run: (width above which, spacing)
        table = [(0.0, float(fields["SPACING"]))]
        found = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+0(?:\.0*)?\s+(.*?);", body, re.S)
        if found:
            table = [(float(width), float(spacing))
                     for width, spacing in re.findall(r"WIDTH\s+(\S+)\s+(\S+)", found.group(1))]
        layers[name] = {"direction": fields["DIRECTION"], "pitch": float(fields["PITCH"]),
                        "width": float(fields["WIDTH"]), "spacing": table}
    for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found and layer:
                shapes.append((layer, *[float(value) for value in found.groups()]))
        vias[name] = shapes
    return layers, vias


def spacing_for(layer, width):
    spacing = layer["spacing"][0][1]
    for threshold, value in layer["spacing"]:
        if width >= threshold:
            spacing = value
    return spacing


def section(tokens, name):
    try:
        start = tokens.index(name)
    except ValueError:
        return None
    end = start
    while not (tokens[end] == "END" and tokens[end + 1] == name):
        end += 1
    return tokens[start + 3:end]


def read_def_vias(tokens, lef_vias, dbu):
    """Metal rectangles of every via the DEF defines or takes from the LEF, in DEF units."""
    vias = {name: [(layer, *[round(value * dbu) for value in box]) for layer, *box in shapes]
            for name, shapes in lef_vias.items()}
    body = section(tokens, "VIAS") or []
    statements = []
    current = []
    for token in body:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    for statement in statements:
        if not statement or statement[0] != "-":
            fail(f"unparsed via definition {' '.join(statement[:6])}")
        name = statement[1]
        options = {}
        shapes = []
        position = 2
        while position < len(statement):
            if statement[position] != "+":
                fail(f"unparsed via definition {name} at {statement[position]}")
            key = statement[position + 1]
            if key == "RECT":
                layer = statement[position + 2]
                numbers = [int(value) for value in statement[position + 3:position + 11] if value not in "()"]
                shapes.append((layer, *numbers))
                position += 11
                continue
            if key == "POLYGON":
                fail(f"via {name} has a polygon, which is not measured")
            values = []
            position += 2
            while position < len(statement) and statement[position] != "+":
                values.append(statement[position])
                position += 1
            options[key] = values
        if "VIARULE" in options:
            cut_x, cut_y = [int(value) for value in options["CUTSIZE"]]
            bottom, _, top = options["LAYERS"]
            space_x, space_y = [int(value) for value in options["CUTSPACING"]]
            bottom_x, bottom_y, top_x, top_y = [int(value) for value in options["ENCLOSURE"]]
            rows, columns = [int(value) for value in options.get("ROWCOL", ["1", "1"])]
            origin_x, origin_y = [int(value) for value in options.get("ORIGIN", ["0", "0"])]
            offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                half_x = array_x / 2 + enclosure_x
                half_y = array_y / 2 + enclosure_y
                center_x = origin_x + offset_x
                center_y = origin_y + offset_y
                shapes.append((layer, round(center_x - half_x), round(center_y - half_y),
                               round(center_x + half_x), round(center_y + half_y)))
        vias[name] = shapes
    return vias


def read_special_shapes(tokens, vias, nets):
    """Rectangles of the named special nets by layer, in DEF units, each marked wire or via and named by net."""
    items = section(tokens, "SPECIALNETS")
    if items is None:
        fail("no SPECIALNETS section")
    shapes = {}
    found = set()

    def add(layer, kind, x0, y0, x1, y1):
        shapes.setdefault(layer, []).append((kind, name, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def point(at, previous):
        """A point ( x y [ext] ), where * repeats a coordinate; returns it and the next index."""
        if items[at] != "(":
            fail(f"expected a point at {' '.join(items[at:at + 4])}")
        close = items.index(")", at)
        values = items[at + 1:close]
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        return (x, y), close + 1

    position = 0
    while position < len(items):
        if items[position] != "-":
            fail(f"unparsed special net at {' '.join(items[position:position + 6])}")
        name = items[position + 1]
        end = items.index(";", position)
        keep = name in nets
        if keep:
            found.add(name)
        position += 2
        while position < end:
            token = items[position]
            if token == "(":
                position = items.index(")", position) + 1
                continue
            if token != "+":
                fail(f"unparsed token {token} in special net {name}")
            key = items[position + 1]
            position += 2
            if key in NET_OPTIONS:
                position += 1
                continue
            if key == "PROPERTY":
                position += 2
                continue
            if key == "RECT":
                layer = items[position]
                first, position = point(position + 1, (0, 0))
                second, position = point(position, first)
                if keep:
                    add(layer, "wire", *first, *second)
                continue
            if key == "POLYGON":
                fail(f"special net {name} has a polygon, which is not measured")
            if key not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                fail(f"unparsed keyword {key} in special net {name}")
            if key == "SHIELD":
                position += 1

            # paths separated by NEW; the ends of a special wire are flush with its points
            while True:
                layer = items[position]
                half = int(items[position + 1]) / 2
                position += 2
                previous = None
                while position < end:
                    token = items[position]
                    if token == "+" and items[position + 1] in WIRE_OPTIONS:
                        position += 3
                        continue
                    if token == "(":
                        here, position = point(position, previous or (0, 0))
                        if previous is not None and keep:
                            if here[0] == previous[0]:
                                add(layer, "wire", here[0] - half, previous[1], here[0] + half, here[1])
                            elif here[1] == previous[1]:
                                add(layer, "wire", previous[0], here[1] - half, here[0], here[1] + half)
                            else:
                                fail(f"diagonal segment in special net {name} on {layer}")
                        previous = here
                        continue
                    if token in ("NEW", "+"):
                        break

                    # a via at the last point, possibly an array
                    if previous is None:
                        fail(f"via {token} without a point in special net {name}")
                    if token not in vias:
                        fail(f"via {token} of special net {name} is defined nowhere")
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    position += 1
                    if position < end and items[position] == "DO":
                        columns, rows = int(items[position + 1]), int(items[position + 3])
                        step_x, step_y = int(items[position + 5]), int(items[position + 6])
                        position += 7
                    if keep:
                        for column in range(columns):
                            for row in range(rows):
                                x = previous[0] + column * step_x
                                y = previous[1] + row * step_y
                                for via_layer, x0, y0, x1, y1 in vias[token]:
                                    add(via_layer, "via", x + x0, y + y0, x + x1, y + y1)
                if position < end and items[position] == "NEW":
                    position += 1
                    continue
                break
        position = end + 1
    missing = set(nets) - found
    if missing:
        fail(f"special nets {', '.join(sorted(missing))} are not in the DEF")
    return shapes


def read_tracks(tokens, layer, horizontal):
    """Positions of the layer's tracks in its routing direction: TRACKS Y for a horizontal layer."""
    axis = "Y" if horizontal else "X"
    positions = set()
    steps = set()
    for index, token in enumerate(tokens):
        if token == "TRACKS" and tokens[index + 1] == axis:
            start, count, step = int(tokens[index + 2]), int(tokens[index + 4]), int(tokens[index + 6])
            layers = tokens[index + 8:tokens.index(";", index)]
            if layer in layers:
                positions.update(start + step * number for number in range(count))
                steps.add(step)
    return sorted(positions), steps


def layer_order(name):
    number = re.sub(r"\D", "", name)
    return (int(number) if number else 0, name)


def strap_groups(shapes, dbu):
    """Straps grouped by layer, net, run and width: centres, total length and the shapes.

    A strap is a wire at least ten times as long as it is wide, which leaves out
    the short patches that the grid puts beside its vias."""
    groups = {}
    for layer_name, items in shapes.items():
        for kind, net, x0, y0, x1, y1 in items:
            if kind != "wire":
                continue
            horizontal = (x1 - x0) > (y1 - y0)
            width = (y1 - y0) if horizontal else (x1 - x0)
            length = (x1 - x0) if horizontal else (y1 - y0)
            if length < 10 * width:
                continue
            key = (layer_name, net, "horizontal" if horizontal else "vertical", width)
            group = groups.setdefault(key, {"centres": set(), "length": 0, "shapes": []})
            group["centres"].add((y0 + y1) // 2 if horizontal else (x0 + x1) // 2)
            group["length"] += length
            group["shapes"].append((x0, y0, x1, y1))
    return groups


def common_pitch(centres):
    """The most frequent distance between neighbouring centres, or None for a single strap."""
    ordered = sorted(centres)
    steps = Counter(high - low for low, high in zip(ordered, ordered[1:]))
    return steps.most_common(1)[0][0] if steps else None


def taken_tracks(items, tracks, layer, horizontal, dbu):
    """Tracks on which a minimum-width wire would overlap a shape widened by its spacing on both sides."""
    half_wire = layer["width"] * dbu / 2
    taken = set()
    for x0, y0, x1, y1 in items:
        low, high = (y0, y1) if horizontal else (x0, x1)
        spacing = spacing_for(layer, (high - low) / dbu) * dbu
        first = bisect.bisect_right(tracks, low - spacing - half_wire)
        last = bisect.bisect_left(tracks, high + spacing + half_wire)
        taken.update(tracks[first:last])
    return taken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--budget", nargs="+", required=True, metavar="LAYER=SHARE",
                        help="largest share of the layer's tracks, for example M6=0.20")
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.lef):
        if not Path(path).exists():
            fail(f"{path} does not exist")

    layers, lef_vias = read_lef(arguments.lef)
    tokens = TOKEN.findall(Path(arguments.def_file).read_text())
    units = tokens.index("UNITS")
    dbu = int(tokens[units + 3])
    vias = read_def_vias(tokens, lef_vias, dbu)
    shapes = read_special_shapes(tokens, vias, set(arguments.nets))

    budgets = {}
    for entry in arguments.budget:
        name, _, limit = entry.partition("=")
        if layers.get(name) is None:
            fail(f"{arguments.lef} has no routing layer {name} with direction, pitch, width and spacing")
        layer = layers[name]
        horizontal = layer["direction"] == "HORIZONTAL"
        pitch = round(layer["pitch"] * dbu)
        tracks, steps = read_tracks(tokens, name, horizontal)
        if not tracks:
            fail(f"the DEF has no {'horizontal' if horizontal else 'vertical'} tracks on {name}")
        if steps != {pitch}:
            fail(f"tracks of {name} step by {sorted(steps)}, the LEF pitch is {pitch}")
        budgets[name] = (float(limit), layer, horizontal, tracks)

    print(f"grid tracks of {', '.join(arguments.nets)} in {arguments.def_file}")

    # straps by layer, net and width
    groups = strap_groups(shapes, dbu)
    print()
    print(f"{'layer':6} {'net':5} {'run':10} {'width_um':>8} {'straps':>6} {'pitch_um':>8} {'length_mm':>9} "
          f"{'tracks':>6} {'per_strap':>9}")
    for key in sorted(groups, key=lambda key: (layer_order(key[0]), key[1], key[3])):
        layer_name, net, run, width = key
        group = groups[key]
        step = common_pitch(group["centres"])
        row = (f"{layer_name:6} {net:5} {run:10} {width / dbu:>8.3f} {len(group['centres']):>6} "
               f"{(f'{step / dbu:.3f}' if step else '-'):>8} {group['length'] / dbu / 1000:>9.2f}")
        if layer_name in budgets:
            _, layer, horizontal, tracks = budgets[layer_name]
            taken = taken_tracks(group["shapes"], tracks, layer, horizontal, dbu)
            row += f" {len(taken):>6} {len(taken) / len(group['centres']):>9.2f}"
        print(row)

    # how a strap's width and spacing become tracks
    print()
    print("a track is taken where a minimum-width wire centred on it would come within the spacing")
    print("table's spacing of a strap or via: the keep-out is the width, twice the spacing and the wire width")
    print(f"{'layer':6} {'width_um':>8} {'spacing_um':>10} {'wire_um':>7} {'keepout_um':>10} {'pitch_um':>8} "
          f"{'keepout/pitch':>13}")
    for layer_name in sorted(budgets, key=layer_order):
        _, layer, _, _ = budgets[layer_name]
        widths = sorted({key[3] for key in groups if key[0] == layer_name})
        for width in widths:
            spacing = spacing_for(layer, width / dbu)
            keepout = width / dbu + 2 * spacing + layer["width"]
            print(f"{layer_name:6} {width / dbu:>8.3f} {spacing:>10.3f} {layer['width']:>7.3f} {keepout:>10.3f} "
                  f"{layer['pitch']:>8.3f} {keepout / layer['pitch']:>13.2f}")

    # share of each budgeted layer, all straps and vias of the nets together
    print()
    print(f"{'layer':6} {'direction':10} {'pitch_um':>8} {'straps':>6} {'tracks':>6} {'taken':>6} "
          f"{'share':>7} {'budget':>7}  result")
    over = []
    for name in sorted(budgets, key=layer_order):
        limit, layer, horizontal, tracks = budgets[name]
        items = [(x0, y0, x1, y1) for _, _, x0, y0, x1, y1 in shapes.get(name, [])]
        taken = taken_tracks(items, tracks, layer, horizontal, dbu)
        straps = sum(len(group["centres"]) for key, group in groups.items()
                     if key[0] == name and key[2] == layer["direction"].lower())
        share = len(taken) / len(tracks)
        result = "pass" if share <= limit else "OVER"
        if share > limit:
            over.append(f"{name} takes {100 * share:.1f}% of its tracks, over the budget of {100 * limit:.0f}%")
        print(f"{name:6} {layer['direction'].lower():10} {layer['pitch']:>8.3f} {straps:>6} {len(tracks):>6} "
              f"{len(taken):>6} {100 * share:>6.1f}% {100 * limit:>6.0f}%  {result}")
    if over:
        for line in over:
            print(f"GRID-TRACKS FAIL: {line}")
        sys.exit(1)
    print("GRID-TRACKS PASS: every layer within its budget")


if __name__ == "__main__":
    main()
