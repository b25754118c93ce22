#!/usr/bin/env python3
"""Global-route congestion maps from the guides and the congestion report, as PNG."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

HORIZONTAL = {"M2", "M4", "M6"}
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
OPEN_OVER_MACROS = {"M5", "M6", "M7"}
STRAP_LAYERS = {"M5", "M6", "M7"}
SCALE = 2

# net-to-strap clearance, as in the M6 band count of the global route stage
CLEARANCE = 72


class Failure(Exception):
    pass


def read_def(path):
    die = None
    dbu = None
    gcells = {}
    tracks = {}
    components = []
    straps = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "GCELLGRID":
                gcells.setdefault(words[1], []).append((int(words[2]), int(words[4]), int(words[6])))
            elif words[0] == "TRACKS":
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                tracks.setdefault((words[-2], words[1]), set()).update(start + step * np.arange(count))
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components.append(line)
            elif section == "COMPONENTS" and components and not components[-1].rstrip().endswith(";"):
                components[-1] += line
            elif section == "SPECIALNETS":
                match = re.search(r"(M\d) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if match and match.group(1) in STRAP_LAYERS and int(match.group(2)) > 0:
                    layer, width = match.group(1), int(match.group(2))
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    if layer in HORIZONTAL and y0 == y1:
                        straps.append((layer, y0, min(x0, x1), max(x0, x1), width))
                    elif layer not in HORIZONTAL and x0 == x1:
                        straps.append((layer, x0, min(y0, y1), max(y0, y1), width))
    if die is None or dbu is None or "X" not in gcells or "Y" not in gcells:
        raise Failure(f"{path}: no units, die area or gcell grid")
    macros = []
    for record in components:
        match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", record, re.S)
        if match and match.group(2).startswith("fake"):
            macros.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    if not macros:
        raise Failure(f"{path}: no macros")
    tracks = {key: np.array(sorted(positions)) for key, positions in tracks.items()}
    return dbu, die, gcells, tracks, macros, straps


def grid_lines(entries, high):
    lines = []
    for start, count, step in sorted(entries):
        lines.extend(start + step * index for index in range(count))
    lines = sorted(set(lines))
    if lines[-1] < high:
        lines.append(high)
    return np.array(lines)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# A net uses a gcell edge where one of its guides on a layer spans both
# gcells, and counts once per edge however many of its guides do. The use of
# the edge to the east (horizontal layers) or north (vertical layers) of a
# gcell is kept in that gcell.
def read_guides(path, xs, ys):
    boxes = {layer: [] for layer in LAYERS}
    inside = False
    net = -1
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"guide file: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line == "(":
                inside = True
            elif line == ")":
                inside = False
            elif not inside and line and " " not in line:
                net += 1
            else:
                words = line.split()
                if not inside or len(words) != 5:
                    raise Failure(f"{path} line {number} not understood: {line}")
                if words[4] in boxes:
                    boxes[words[4]].append([net] + [int(word) for word in words[:4]])
    if not any(boxes.values()):
        raise Failure(f"{path}: no guides")
    columns = len(xs) - 1
    rows = len(ys) - 1
    use = {}
    for layer, entries in boxes.items():
        grid = np.zeros(rows * columns)
        if entries:
            array = np.array(entries, dtype=np.int64)
            x0 = np.searchsorted(xs, array[:, 1], side="right") - 1
            x1 = np.maximum(np.searchsorted(xs, array[:, 3], side="left"), x0 + 1)
            y0 = np.searchsorted(ys, array[:, 2], side="right") - 1
            y1 = np.maximum(np.searchsorted(ys, array[:, 4], side="left"), y0 + 1)
            if layer in HORIZONTAL:
                x1 = x1 - 1
            else:
                y1 = y1 - 1
            width = np.maximum(x1 - x0, 1)
            count = np.where((x1 > x0) & (y1 > y0), (x1 - x0) * (y1 - y0), 0)
            box = np.repeat(np.arange(len(array)), count)
            offset = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
            cell = (y0[box] + offset // width[box]) * columns + x0[box] + offset % width[box]
            keys = np.unique(array[box, 0] * rows * columns + cell)
            grid = np.bincount(keys % (rows * columns), minlength=rows * columns).astype(float)
        use[layer] = grid.reshape(rows, columns)
    return use


def read_congestion(path, xs, ys, dbu):
    cells = []
    kind = None
    usage = None
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"congestion report: {error}")
    with handle:
        for line in handle:
            if line.startswith("violation type"):
                kind = line.split(":")[1].split()[0]
            elif "capacity:" in line:
                match = re.search(r"capacity:(\d+) usage:(\d+)", line)
                if not match:
                    raise Failure(f"{path}: line not understood: {line.strip()}")
                usage = (int(match.group(1)), int(match.group(2)))
            elif line.strip().startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                if len(numbers) != 4 or usage is None or kind is None:
                    raise Failure(f"{path}: line not understood: {line.strip()}")
                x = int(np.searchsorted(xs, round(numbers[0] * dbu), side="right") - 1)
                y = int(np.searchsorted(ys, round(numbers[1] * dbu), side="right") - 1)
                cells.append((kind, x, y, usage[0], usage[1]))
                kind = usage = None
    return cells


def capacity(tracks, layer, xs, ys, blocked, straps, wire_width):
    direction = "Y" if layer in HORIZONTAL else "X"
    if (layer, direction) not in tracks:
        raise Failure(f"no {direction} tracks on {layer}")
    positions = tracks[(layer, direction)]
    across, along = (ys, xs) if direction == "Y" else (xs, ys)
    grid = np.repeat(np.histogram(positions, bins=across)[0].astype(float)[:, None], len(along) - 1, axis=1)
    for strap_layer, centre, low, high, width in straps:
        if strap_layer != layer:
            continue
        near = np.abs(positions - centre) < width / 2 + wire_width / 2 + CLEARANCE
        first = np.searchsorted(along, low, side="right") - 1
        last = np.searchsorted(along, high, side="left")
        for track in positions[near]:
            line = np.searchsorted(across, track, side="right") - 1
            grid[line, first:last] -= 1
    if direction == "X":
        grid = grid.T
    if layer not in OPEN_OVER_MACROS:
        grid[blocked] = 0
    return np.maximum(grid, 0)


def wire_widths(paths):
    widths = {}
    layer = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    layer = words[1]
                elif words[:1] == ["WIDTH"] and layer in LAYERS and layer not in widths:
                    widths[layer] = round(float(words[1]) * 1000)
                elif words[:1] == ["END"]:
                    layer = None
    if "M6" not in widths:
        raise Failure("no M6 width in the LEF files")
    return widths


# colour ramp of the use ratio, 0 to 1.5 in 150 steps, then white outlines,
# black and cyan marks
def palette():
    stops = [(0.0, (20, 20, 60)), (0.5, (30, 110, 170)), (0.8, (60, 170, 80)),
             (0.95, (230, 210, 40)), (1.05, (230, 60, 30)), (1.5, (250, 170, 250))]
    colours = []
    for index in range(150):
        value = index / 100
        for (low, first), (high, second) in zip(stops, stops[1:]):
            if value <= high:
                part = (value - low) / (high - low)
                colours.append(tuple(round(a + (b - a) * part) for a, b in zip(first, second)))
                break
    colours += [(255, 255, 255), (0, 0, 0), (0, 230, 230)]
    return colours


WHITE, BLACK, CYAN = range(150, 153)


def write_png(path, pixels, colours):
    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    plte = b"".join(struct.pack("BBB", *colour) for colour in colours)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", plte)
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(ratio, marks, macro_boxes, xs, ys, path):
    index = np.clip(np.round(np.nan_to_num(ratio, nan=0.0) * 100), 0, 149).astype(np.int64)
    for (x, y), colour in marks.items():
        index[y, x] = colour
    image = np.kron(index, np.ones((SCALE, SCALE), dtype=np.int64))
    for x0, y0, x1, y1 in macro_boxes:
        columns = [np.searchsorted(xs, value, side="right") - 1 for value in (x0, x1)]
        rows = [np.searchsorted(ys, value, side="right") - 1 for value in (y0, y1)]
        left, right = columns[0] * SCALE, min(columns[1] * SCALE, image.shape[1] - 1)
        bottom, top = rows[0] * SCALE, min(rows[1] * SCALE, image.shape[0] - 1)
        image[bottom:top + 1, [left, right]] = WHITE
        image[[bottom, top], left:right + 1] = WHITE
    # ramp below the map, ticks at ratios 0.5, 1.0 and 1.5
    ramp = np.zeros((16, image.shape[1]), dtype=np.int64) + BLACK
    span = min(image.shape[1] - 20, 600)
    ramp[4:12, 10:10 + span] = (np.arange(span) * 150 // span)[None, :]
    for tick in (50, 100, 149):
        ramp[0:4, 10 + tick * span // 150] = WHITE
    write_png(path, np.vstack([ramp, image]), palette())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology and macro LEF files")
    parser.add_argument("--guide", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--settings", required=True, help="Tcl file with the global router's layer adjustments")
    parser.add_argument("--all-layers", required=True)
    parser.add_argument("--m6", required=True)
    args = parser.parse_args()

    try:
        adjustment = {}
        with open(args.settings) as settings:
            for line in settings:
                match = re.match(r"\s*set_global_routing_layer_adjustment\s+(\S+)\s+(\S+)", line)
                if match:
                    adjustment[match.group(1)] = float(match.group(2))
        if set(adjustment) != set(LAYERS):
            raise Failure(f"{args.settings}: adjustments needed for {' '.join(LAYERS)}, found {' '.join(sorted(adjustment))}")
        dbu, die, gcells, tracks, macros, straps = read_def(args.def_file)
        xs = grid_lines(gcells["X"], die[2])
        ys = grid_lines(gcells["Y"], die[3])
        sizes = macro_sizes(args.lef)
        widths = wire_widths(args.lef)
        blocked = np.zeros((len(ys) - 1, len(xs) - 1), dtype=bool)
        macro_boxes = []
        centres_x = (xs[:-1] + xs[1:]) / 2
        centres_y = (ys[:-1] + ys[1:]) / 2
        for master, x, y, orient in macros:
            if master not in sizes:
                raise Failure(f"no LEF size for {master}")
            width, height = (round(size * dbu) for size in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macro_boxes.append((x, y, x + width, y + height))
            blocked |= ((centres_y[:, None] > y) & (centres_y[:, None] < y + height)
                        & (centres_x[None, :] > x) & (centres_x[None, :] < x + width))
        use = read_guides(args.guide, xs, ys)
        congested = read_congestion(args.congestion, xs, ys, dbu)
        if not congested:
            print("congestion report lists no congested gcell")
    except (Failure, OSError, ValueError) as error:
        print(f"CONGESTION MAP FAIL: {error}", file=sys.stderr)
        return 1

    total_use = {True: np.zeros_like(use["M6"]), False: np.zeros_like(use["M6"])}
    total_capacity = {True: np.zeros_like(use["M6"]), False: np.zeros_like(use["M6"])}
    m6_capacity = None
    for layer in LAYERS:
        tracks_here = np.floor(capacity(tracks, layer, xs, ys, blocked, straps, widths.get(layer, 0))
                               * (1 - adjustment[layer]))
        total_use[layer in HORIZONTAL] += use[layer]
        total_capacity[layer in HORIZONTAL] += tracks_here
        if layer == "M6":
            m6_capacity = tracks_here
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio_all = np.maximum(*[np.where(total_capacity[key] > 0, total_use[key] / total_capacity[key], 0)
                                 for key in (True, False)])
        ratio_m6 = np.where(m6_capacity > 0, use["M6"] / m6_capacity, np.where(use["M6"] > 0, 1.5, 0))

    marks = {}
    for kind, x, y, cap, use in congested:
        marks[(x, y)] = CYAN if kind == "Horizontal" else BLACK
    draw(ratio_all, marks, macro_boxes, xs, ys, args.all_layers)
    draw(ratio_m6, {}, macro_boxes, xs, ys, args.m6)

    over = int((ratio_m6 > 1).sum())
    print(f"gcells {ratio_m6.shape[1]} x {ratio_m6.shape[0]}, congested in the report {len(congested)} "
          f"({sum(1 for c in congested if c[0] == 'Horizontal')} horizontal)")
    print(f"M6 gcell edges over adjusted tracks: {over}, worst use {ratio_m6.max():.2f} of capacity")
    print(f"all layers, gcells whose edges' use is over the adjusted tracks: {int((ratio_all > 1).sum())}, "
          f"worst {ratio_all.max():.2f}")
    print(f"wrote {args.all_layers} and {args.m6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
