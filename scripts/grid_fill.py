#!/usr/bin/env python3
"""Grid fill of a routed DEF: free M5 tracks of the channels carry VDD or VSS between M6 straps."""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")

# M5 rules of the technology (DEF units): width, spacing to a narrow and to a wide shape,
# end-to-end spacing, and the end-of-line keep-out that reaches the next track.
WIDTH = 24
SPACING = 24
WIDE_SPACING = 72
END_SPACING = 48
END_KEEPOUT = 60
# the via's M5 pad reaches 27 past the strap's centre; the wire ends a little beyond it
END_PAST_VIA = 40
# vias stay this far inside a strap's ends, which may or may not be extended
STRAP_END = 250


def fail(message):
    print(f"GRID-FILL FAIL: {message}")
    sys.exit(1)


def read_tech(path):
    """The M5 pad of each fixed via of the technology LEF, in DEF units."""
    pads, via, layer, units = {}, None, None, 1000
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
        elif via and words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif via and words[0] == "RECT" and layer == "M5":
            pads[via] = tuple(round(float(value) * units) for value in words[1:5])
        elif via and words[0] == "END":
            via = None
    return pads


def sections(path):
    """The lines of each DEF section that this script reads, and the whole text."""
    lines = open(path).read().split("\n")
    found, name = defaultdict(list), None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if name is None and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            name = words[0]
            continue
        if name and words[:2] == ["END", name]:
            name = None
            continue
        if name:
            found[name].append(line)
        elif words[0] in ("DIEAREA", "TRACKS", "UNITS"):
            found[words[0]].append(line)
    return lines, found


def generated_pads(lines, pads):
    """M5 pads of the vias that the DEF defines, by RECT or by via rule."""
    for line in " ".join(lines).split(";"):
        words = line.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        match = re.search(r"\+ RECT M5 \(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
        if match:
            pads[name] = tuple(int(value) for value in match.groups())
            continue
        if "+ LAYERS M5 " not in line:
            continue
        number = lambda key, count: [int(value) for value in re.search(key + r"((?:\s+-?\d+){%d})" % count, line).group(1).split()]
        cut_x, cut_y = number(r"\+ CUTSIZE", 2)
        space_x, space_y = number(r"\+ CUTSPACING", 2)
        enclosure = number(r"\+ ENCLOSURE", 4)
        rows, columns = number(r"\+ ROWCOL", 2)
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2 + enclosure[0]
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2 + enclosure[1]
        pads[name] = (-half_x, -half_y, half_x, half_y)


def wire_shapes(lines, pads, width_of):
    """M5 rectangles of routed wiring: segments, via pads and patches."""
    shapes = []
    for line in lines:
        match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\s*(\d+)?\s*(.*)$", line)
        if not match:
            continue
        layer, width, rest = match.group(1), match.group(2), match.group(3)
        rest = re.sub(r"\+ SHAPE \S+|\+ MASK \d+|MASK \d+", "", rest)
        points = []
        last = None
        for point in POINT.finditer(rest):
            x = last[0] if point.group(1) == "*" else int(point.group(1))
            y = last[1] if point.group(2) == "*" else int(point.group(2))
            extension = point.group(3)
            last = (x, y)
            points.append((x, y, extension))
        tail = POINT.sub("", rest).split()
        if layer == "M5" and "RECT" not in tail and len(points) >= 2:
            half = (int(width) if width and int(width) > 0 else width_of) // 2
            for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
                e0 = half if e0 is None or e0 == "*" else int(e0)
                e1 = half if e1 is None or e1 == "*" else int(e1)
                if x0 == x1:
                    low, high = sorted(((y0, e0), (y1, e1)))
                    shapes.append((x0 - half, low[0] - low[1], x0 + half, high[0] + high[1]))
                else:
                    low, high = sorted(((x0, e0), (x1, e1)))
                    shapes.append((low[0] - low[1], y0 - half, high[0] + high[1], y0 + half))
        if "RECT" in tail and points:
            if layer == "M5":
                numbers = [int(value) for value in re.findall(r"-?\d+", rest.split("RECT", 1)[1])[:4]]
                x, y = points[0][:2]
                shapes.append((x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]))
            continue
        vias = [word for word in tail if word in pads or word.upper().startswith("VIA")]
        for via in vias:
            if via in pads and points:
                x, y = points[-1][:2]
                box = pads[via]
                shapes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
    return shapes


def special_straps(lines):
    """M6 straps of VDD and VSS (horizontal, wider than a wire), by net, without their end extensions."""
    straps, net = defaultdict(list), None
    for line in lines:
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
        match = re.search(r"\bM6\s+(\d+)\s+\+ SHAPE STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
        if match and int(match.group(1)) > WIDTH:
            width = int(match.group(1))
            x0, y0 = int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            if y0 == y1 and x0 != x1:
                straps[net].append((min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2))
    return straps


def pin_shapes(lines):
    """M5 shapes of the ports."""
    shapes, boxes = [], []
    for line in lines:
        words = line.split()
        if words[:1] == ["-"]:
            boxes = []
        match = re.search(r"\+ LAYER M5 \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            boxes.append(tuple(int(value) for value in match.groups()))
        match = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
        if match and boxes:
            x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
            for x0, y0, x1, y1 in boxes:
                corners = [(x0, y0), (x1, y1)]
                if orientation in ("S", "FS"):
                    corners = [(-a, -b) if orientation == "S" else (a, -b) for a, b in corners]
                elif orientation == "FN":
                    corners = [(-a, b) for a, b in corners]
                elif orientation != "N":
                    corners = [(b, a) for a, b in corners]
                xs = sorted(a for a, _ in corners)
                ys = sorted(b for _, b in corners)
                shapes.append((x + xs[0], y + ys[0], x + xs[1], y + ys[1]))
    return shapes


def macro_columns(lines, widths):
    """x spans of the page-buffer macros, merged where two abut."""
    spans = []
    for line in lines:
        match = re.match(r"\s*- \S+ (fakeram7_256x256) .*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            x = int(match.group(2))
            spans.append([x, x + widths[match.group(1)]])
    spans.sort()
    merged = []
    for span in spans:
        if merged and span[0] <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], span[1])
        else:
            merged.append(span)
    return merged


def free_runs(blocked, low, high):
    """Free intervals of [low, high] outside the blocked ones."""
    runs, start = [], low
    for y0, y1 in sorted(blocked):
        if y0 > start:
            runs.append((start, min(y0, high)))
        start = max(start, y1)
        if start >= high:
            break
    if start < high:
        runs.append((start, high))
    return [run for run in runs if run[1] > run[0]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--macro-width-um", type=float, default=33.25)
    parser.add_argument("--port-band-um", type=float, default=8.0, help="distance kept from the north edge")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pads = read_tech(arguments.tech)
    lines, found = sections(arguments.def_path)
    units = int(found["UNITS"][0].split()[3])
    die = [int(value) for value in re.findall(r"-?\d+", found["DIEAREA"][0])]
    track = next((line.split() for line in found["TRACKS"] if line.split()[1] == "X" and line.split()[-2] == "M5"), None)
    if track is None:
        fail("no vertical M5 tracks in the DEF")
    origin, count, step = int(track[2]), int(track[4]), int(track[6])
    generated_pads(found["VIAS"], pads)

    blockers = wire_shapes(found["NETS"], pads, WIDTH) + wire_shapes(found["SPECIALNETS"], pads, WIDTH) + pin_shapes(found["PINS"])
    straps = special_straps(found["SPECIALNETS"])
    if not straps.get("VDD") or not straps.get("VSS"):
        fail("no M6 straps of VDD and VSS")
    columns = macro_columns(found["COMPONENTS"], {"fakeram7_256x256": round(arguments.macro_width_um * units)})
    if len(columns) < 2:
        fail("no page-buffer macro columns")
    channels = [(columns[index][1], columns[index + 1][0]) for index in range(len(columns) - 1)]
    top = die[3] - round(arguments.port_band_um * units)
    bottom = die[1]

    # blocked y intervals of each track in the channels
    tracks = [origin + index * step for index in range(count)]
    tracks = [x for x in tracks if any(x0 + WIDE_SPACING <= x <= x1 - WIDE_SPACING for x0, x1 in channels)]
    wanted = set(tracks)
    blocked = defaultdict(list)
    corners = defaultdict(list)
    for x0, y0, x1, y1 in blockers:
        spacing = WIDE_SPACING if min(x1 - x0, y1 - y0) > WIDTH + 1 else SPACING
        reach = max(spacing, END_SPACING)
        first = (x0 - spacing - WIDTH // 2 - step - origin) // step
        last = (x1 + spacing + WIDTH // 2 + step - origin) // step + 1
        for index in range(max(first, 0), min(last, count - 1) + 1):
            x = origin + index * step
            if x not in wanted:
                continue
            if x + WIDTH // 2 > x0 - spacing and x - WIDTH // 2 < x1 + spacing:
                blocked[x].append((y0 - reach, y1 + reach))
            elif x + WIDTH // 2 > x0 - spacing - step and x - WIDTH // 2 < x1 + spacing + step:
                corners[x].extend((y0, y1))

    # Runs between straps of one net. Neighbouring tracks take different nets, so that
    # no two vias of one net sit on one strap closer than the cut spacing.
    segments = {"VDD": [], "VSS": []}
    vias = {"VDD": [], "VSS": []}
    for x in tracks:
        net = ("VDD", "VSS")[(x - origin) // step % 2]
        ends_clear = lambda y: all(abs(y - corner) > END_KEEPOUT for corner in corners[x])
        for low, high in free_runs(blocked[x], bottom, top):
            centres = sorted((y0 + y1) // 2 for x0, y0, x1, y1 in straps[net]
                             if x0 + STRAP_END <= x <= x1 - STRAP_END and low <= (y0 + y1) // 2 - END_PAST_VIA
                             and (y0 + y1) // 2 + END_PAST_VIA <= high)
            while centres and not ends_clear(centres[0] - END_PAST_VIA):
                centres.pop(0)
            while centres and not ends_clear(centres[-1] + END_PAST_VIA):
                centres.pop()
            if len(centres) >= 2:
                segments[net].append((x, centres[0] - END_PAST_VIA, centres[-1] + END_PAST_VIA))
                vias[net].extend((x, y) for y in centres)

    if not segments["VDD"] or not segments["VSS"]:
        fail("no free track takes a wire of both nets")

    # new lines of each supply net's entry
    added = {}
    for net in ("VDD", "VSS"):
        added[net] = [f"      NEW M5 {WIDTH} + SHAPE STRIPE ( {x} {y0} ) ( {x} {y1} )" for x, y0, y1 in segments[net]]
        added[net] += [f"      NEW M5 0 + SHAPE STRIPE ( {x} {y} ) VIA56" for x, y in vias[net]]

    out, inside, net = [], False, None
    for line in lines:
        words = line.split()
        if words[:1] == ["SPECIALNETS"]:
            inside = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            inside = False
        if inside and words[:1] == ["-"]:
            net = words[1]
        if inside and net in added and line.rstrip().endswith(";"):
            body = line.rstrip()[:-1].rstrip()
            out.append(body)
            out.extend(added.pop(net))
            out.append("      ;")
            continue
        out.append(line)
    if added:
        fail(f"no special net entry for {', '.join(added)}")
    open(arguments.out, "w").write("\n".join(out))

    for net in ("VDD", "VSS"):
        length = sum(y1 - y0 for _, y0, y1 in segments[net]) / units
        print(f"grid fill {net}: {len(segments[net])} M5 wires, {length:.1f} um, {len(vias[net])} vias to M6")
    print(f"grid fill: {len(tracks)} M5 tracks in {len(channels)} channels, up to y = {top / units:.2f} um")


if __name__ == "__main__":
    main()
