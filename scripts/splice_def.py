#!/usr/bin/env python3
"""Splice routes into a DEF: take the listed nets' routes from a scratch DEF, and cut the dead
branches off nets that lost pins, keeping the rest of their wiring as it was."""
import argparse
import math
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def fail(message):
    print(f"SPLICE FAIL: {message}")
    sys.exit(1)


def read_tech(path):
    """Layer widths (DEF units) and the two metals of each via, from the technology LEF."""
    widths, vias, areas, units = {}, {}, {}, 1000
    layer = via = layer_of_via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif words[0] == "AREA" and layer:
            areas[layer] = float(words[1]) * units * units
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "LAYER":
            layer_of_via = words[1].rstrip(";")
        elif via and words[0] == "RECT" and layer_of_via.startswith("M"):
            box = tuple(round(float(value) * units) for value in words[1:5])
            vias[via].append((layer_of_via, box))
        elif via and words[0] == "END" and words[1:2] == [via]:
            via = None
    for layer in widths:
        areas.setdefault(layer, 0.0)
    return widths, {name: metals for name, metals in vias.items() if len(metals) == 2}, areas


def via_shapes(metals, x, y):
    return [("rect", layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in metals]


def net_entries(lines):
    """Start and end line of every entry of the NETS section, by net name."""
    entries, start = {}, None
    section = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        if start is None:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                start, name = index, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index + 1)
            start = None
    return entries


def split_entry(text):
    """Head of an entry (connections and attributes) and its routing statements."""
    body = text.rstrip().rstrip(";").rstrip()
    if "+ ROUTED" not in body:
        return body, []
    head, routing = body.split("+ ROUTED", 1)
    return head.rstrip(), [part.strip() for part in re.split(r"\bNEW\b", routing)]


def parse_statement(statement, widths, vias):
    """Shapes of one routing statement, each ('rect', layer, box); a via gives one on each metal."""
    tokens = re.findall(r"\([^)]*\)|\S+", statement)
    layer = tokens[0]
    if layer not in widths:
        fail(f"unknown layer in '{statement}'")
    half = widths[layer] // 2
    shapes, points = [], []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            match = POINT.fullmatch(token)
            if not match:
                fail(f"unread point in '{statement}'")
            x = points[-1][0] if match.group(1) == "*" else int(match.group(1))
            y = points[-1][1] if match.group(2) == "*" else int(match.group(2))
            extension = half if match.group(3) is None else int(match.group(3))
            points.append((x, y, extension))
        elif token == "RECT":
            box = [int(value) for value in tokens[index + 1].strip("()").split()]
            x, y = points[-1][:2]
            shapes.append(("rect", layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
            index += 1
        elif token in vias:
            x, y = points[-1][:2]
            shapes += via_shapes(vias[token], x, y)
            bottom, top = (metal for metal, _ in vias[token])
            layer = top if layer == bottom else bottom
            half = widths[layer] // 2
            points = [(x, y, half)]
        else:
            fail(f"unread word '{token}' in '{statement}'")
        index += 1
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        if y1 == y2:
            left, right = sorted(((x1, e1), (x2, e2)))
            shapes.append(("rect", layer, (left[0] - left[1], y1 - half, right[0] + right[1], y1 + half)))
        elif x1 == x2:
            low, high = sorted(((y1, e1), (y2, e2)))
            shapes.append(("rect", layer, (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])))
        else:
            fail(f"diagonal wire in '{statement}'")
    return shapes


def touches(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def shape_meets(shape, layer, box):
    """Whether a shape lies on a layer and meets a box there."""
    return shape[1] == layer and touches(shape[2], box)


def shared_layers(first, second):
    """Layers on which two statements' shapes meet."""
    return {one[1] for one in first for other in second if one[1] == other[1] and touches(one[2], other[2])}


def trim(statement, shapes, others, widths, areas):
    """A straight wire cut back to the span between its outermost contacts with the other shapes."""
    match = re.fullmatch(r"(M\d+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", statement.strip())
    if not match:
        return statement
    layer, x1, y1 = match.group(1), int(match.group(2)), int(match.group(3))
    x2 = x1 if match.group(4) == "*" else int(match.group(4))
    y2 = y1 if match.group(5) == "*" else int(match.group(5))
    horizontal = y1 == y2
    box = shapes[0][2]
    start, end = sorted((x1, x2) if horizontal else (y1, y2))

    # each contact counts at the other shape's centre, held to the wire's own span
    contacts = []
    for other in others:
        if other[1] == layer and touches(box, other[2]):
            centre = (other[2][0] + other[2][2]) // 2 if horizontal else (other[2][1] + other[2][3]) // 2
            contacts.append(min(max(centre, start), end))
    if not contacts:
        return statement
    low, high = min(contacts), max(contacts)
    if (low, high) == (start, end):
        return statement

    # Too short a wire for the layer's minimum area becomes a patch of that area, as the router's own.
    width = widths[layer]
    length = math.ceil(areas[layer] / width)
    if high - low + width < length:
        middle = (low + high) // 2
        half_length, half_width = (length + 1) // 2, width // 2
        if horizontal:
            return f"{layer} ( {middle} {y1} ) RECT ( {-half_length} {-half_width} {half_length} {half_width} )"
        return f"{layer} ( {x1} {middle} ) RECT ( {-half_width} {-half_length} {half_width} {half_length} )"
    if (low, high) == (start, end):
        return statement
    start, end = low, high
    if horizontal:
        return f"{layer} ( {start} {y1} ) ( {end} * )"
    return f"{layer} ( {x1} {start} ) ( * {end} )"


def prune(name, statements, pins, widths, vias, areas):
    """Cut the branches that led to the pins a net lost: from each lost pin, drop shapes back to the
    first junction or remaining pin. Every other shape, min-area patches too, stays."""
    shapes = [parse_statement(statement, widths, vias) for statement in statements]
    count = len(shapes)
    links = [{} for _ in range(count)]
    for one in range(count):
        for other in range(one + 1, count):
            for layer in shared_layers(shapes[one], shapes[other]):
                links[one].setdefault(layer, set()).add(other)
                links[other].setdefault(layer, set()).add(one)
    neighbours = [set().union(*index_links.values()) for index_links in links]

    def meets(index, kind, layer=None):
        return any(shape_meets(shape, pin_layer, box) for shape in shapes[index]
                   for pin_kind, _, pin_layer, box in pins
                   if pin_kind == kind and layer in (None, pin_layer))

    def dead(index):
        """A wire with one neighbour at most, or a via left open on one of its metals."""
        if meets(index, "lost"):
            return True
        if meets(index, "keep"):
            return False
        layers = {shape[1] for shape in shapes[index]}
        if len(layers) == 1:
            return len(neighbours[index] & kept) <= 1
        return any(not (links[index].get(layer, set()) & kept) and not meets(index, "keep", layer)
                   for layer in layers)

    kept = set(range(count))
    stack = [index for index in range(count) if meets(index, "lost")]
    if not stack:
        fail(f"{name}: no wire reaches the pins it lost")
    while stack:
        index = stack.pop()
        if index in kept and dead(index):
            kept.discard(index)
            stack.extend(neighbours[index] & kept)

    # A wire that ran on past the junction where a cut branch left it is cut back to its last contact.
    statements = list(statements)
    cut = set(range(count)) - kept
    for index in sorted(kept):
        if neighbours[index] & cut:
            trimmed = trim(statements[index], shapes[index],
                           [shape for other in neighbours[index] & kept for shape in shapes[other]]
                           + [("rect", layer, box) for kind, _, layer, box in pins if kind == "keep"],
                           widths, areas)
            if trimmed != statements[index]:
                statements[index] = trimmed
                shapes[index] = parse_statement(trimmed, widths, vias)
    neighbours = [set() for _ in range(count)]
    for one in sorted(kept):
        for other in sorted(kept):
            if one < other and shared_layers(shapes[one], shapes[other]):
                neighbours[one].add(other)
                neighbours[other].add(one)

    # the wire that is left must join every remaining pin, in one piece
    reached = set()
    for pin in sorted({pin for kind, pin, _, _ in pins if kind == "keep"}):
        hits = {index for index in kept for shape in shapes[index] for kind, other, layer, box in pins
                if other == pin and shape_meets(shape, layer, box)}
        if not hits:
            fail(f"{name}: no wire is left at pin {pin}")
        reached.add(min(hits))
    seen, stack = set(), [min(reached)]
    while stack:
        index = stack.pop()
        if index in seen:
            continue
        seen.add(index)
        stack.extend(neighbours[index] & kept - seen)
    if not reached <= seen:
        fail(f"{name}: the wire left does not join every remaining pin")
    if seen != kept:
        apart = "; ".join(statements[index] for index in sorted(kept - seen))
        fail(f"{name}: {len(kept - seen)} routing statements are left apart from the net: {apart}")
    return [statements[index] for index in range(count) if index in kept], count - len(kept)


def join_entry(head, statements):
    if not statements:
        return head + " ;\n"
    lines = [head, "      + ROUTED " + statements[0]]
    lines += ["      NEW " + statement for statement in statements[1:]]
    return "\n".join(lines) + " ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, help="the design with its edits, old wiring in place")
    parser.add_argument("--routed", help="scratch DEF whose listed nets were routed")
    parser.add_argument("--nets", help="nets whose routes come from the scratch DEF, one a line")
    parser.add_argument("--prune", help="pin shapes of nets that lost pins: net, keep or lost, pin, layer, x1, y1, x2, y2")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    widths, vias, areas = read_tech(arguments.tech)
    lines = open(arguments.edited).read().splitlines(keepends=True)
    entries = net_entries(lines)
    replaced = {}

    if arguments.nets:
        routed_lines = open(arguments.routed).read().splitlines(keepends=True)
        routed_entries = net_entries(routed_lines)
        for name in open(arguments.nets).read().split():
            if name not in entries or name not in routed_entries:
                fail(f"net {name} is missing from a DEF")
            start, end = routed_entries[name]
            text = "".join(routed_lines[start:end])
            if "+ ROUTED" not in text:
                fail(f"net {name} has no route in {arguments.routed}")
            if split_entry(text)[0].split() != split_entry("".join(lines[slice(*entries[name])]))[0].split():
                fail(f"net {name} joins other pins in the two DEFs")
            replaced[name] = text
        print(f"splice: {len(replaced)} routed nets taken from {arguments.routed}")

    if arguments.prune:
        terminals = {}
        for line in open(arguments.prune):
            if line.strip() and not line.startswith("#"):
                name, kind, pin, layer, *box = line.split()
                if kind not in ("keep", "lost") or len(box) != 4:
                    fail(f"unread pin line '{line.strip()}'")
                terminals.setdefault(name, []).append((kind, pin, layer, tuple(int(value) for value in box)))
        for name, pins in sorted(terminals.items()):
            if name not in entries:
                fail(f"net {name} to prune is missing")
            head, statements = split_entry("".join(lines[slice(*entries[name])]))
            kept, dropped = prune(name, statements, pins, widths, vias, areas)
            replaced[name] = join_entry(head, kept)
            print(f"splice: {name} keeps {len(kept)} of {len(statements)} routing statements, "
                  f"{dropped} cut with the pins it lost")

    starts = {entries[name][0]: name for name in replaced}
    with open(arguments.out, "w") as out:
        index = 0
        while index < len(lines):
            if index in starts:
                name = starts[index]
                out.write(replaced[name])
                index = entries[name][1]
            else:
                out.write(lines[index])
                index += 1
    print(f"splice: wrote {arguments.out}")


if __name__ == "__main__":
    main()
