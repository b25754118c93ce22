#!/usr/bin/env python3
"""M6 crossings of the central channel's edges, by the units at each end of the net."""

import argparse
import collections
import re
import sys

UNITS = ["slot", "crossbar", "engine", "egress", "write data", "page macro",
         "fifo/parser", "control", "clock", "scan", "tie", "unattributed"]

# need per edge of the data flow: read bits, write bits per tier, control
# A read bit crosses either before its slot register (the register sits
# beyond the edge) or after it, so both pairs share the read need.
NEED = {
    "read (page macro > slot, slot > crossbar)": 1024,
    "write (write data > page macro)": 512,
    "control, clock, scan, tie": 48,
}
NEED_TOTAL = 1584

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fake")
TIE = re.compile(r"^TIE(HI|LO)")
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk"}


class Failure(Exception):
    pass


def unit_of_instance(name):
    if name.startswith("u_page_buffer.g_slot["):
        return "page macro" if name.endswith(".u_macro") else "slot"
    if name.startswith("u_page_buffer.g_tier["):
        return "write data"
    prefixes = [
        ("u_crossbar.", "crossbar"),
        ("u_comp_engine.", "engine"),
        ("u_egress.", "egress"),
        ("u_ingress_fifo.", "fifo/parser"),
        ("u_parser.", "fifo/parser"),
        ("u_scoreboard.", "control"),
        ("u_tracker.", "control"),
        ("u_credit_link.", "control"),
        ("u_reset_ctrl.", "control"),
        ("u_page_buffer.", "control"),
    ]
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            return unit
    raise Failure(f"register or macro {name} belongs to no known unit")


def unit_of_port(name):
    base = name.split("[")[0]
    if base in ("core_clk", "hub_clk"):
        return "clock"
    if base.startswith("scan_"):
        return "scan"
    if base.startswith("s_axis_"):
        return "fifo/parser"
    if base.startswith("m_axis_"):
        return "egress"
    if base in ("core_rst_n", "hub_rst_n", "hub_credit_init", "hub_credit_return", "irq_error"):
        return "control"
    raise Failure(f"port {name} belongs to no known unit")


def read_pin_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    if not directions:
        raise Failure("no cell pins read from the LEF files")
    return directions


def def_sections(path):
    sections = {}
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if name is None and words[0] in ("COMPONENTS", "PINS", "NETS"):
                name = words[0]
                lines = []
            elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                sections[name] = " ".join(lines)
                name = None
            elif name is not None:
                lines.append(line.strip())
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise Failure(f"{path} has no {name} section")
    return sections


def plain(name):
    return name.replace("\\", "")


def read_design(path, directions):
    sections = def_sections(path)

    masters = {}
    for record in sections["COMPONENTS"].split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"component record not understood: {record[:80]}")
        masters[plain(words[1])] = words[2]

    port_direction = {}
    for record in sections["PINS"].split(";"):
        words = record.split()
        if not words:
            continue
        match = re.search(r"\+ DIRECTION (\w+)", record)
        if words[0] != "-" or not match:
            raise Failure(f"pin record not understood: {record[:80]}")
        port_direction[plain(words[1])] = match.group(1)

    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    clock_use = set()
    for record in sections["NETS"].split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Failure(f"net record not understood: {record[:80]}")
        net = plain(words[1])
        if re.search(r"\+ USE CLOCK", record):
            clock_use.add(net)
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record):
            owner = plain(owner)
            pin = plain(pin)
            if owner == "PIN":
                if port_direction.get(pin) == "INPUT":
                    drivers[net] = ("port", pin, pin)
                else:
                    loads[net].append(("port", pin, pin))
                continue
            master = masters.get(owner)
            if master is None:
                raise Failure(f"net {net} connects unknown instance {owner}")
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                raise Failure(f"no direction for pin {pin} of {master}")
            if direction == "OUTPUT":
                drivers[net] = ("cell", owner, pin)
                outputs[owner].append(net)
            else:
                loads[net].append(("cell", owner, pin))
                inputs[owner].append(net)
    return masters, drivers, loads, outputs, inputs, clock_use


class Tracer:
    def __init__(self, design, levels):
        self.masters, self.drivers, self.loads, self.outputs, self.inputs, clock_use = design
        self.levels = levels
        self.clock_nets = self.find_clock_nets(clock_use)

    def kind(self, instance):
        master = self.masters[instance]
        if MACRO.match(master) or SEQUENTIAL.match(master):
            return "end"
        if TIE.match(master):
            return "tie"
        if REPEATER.match(master):
            return "repeater"
        return "logic"

    # clock nets: marked so, or reached from a clock port or a clock gate's
    # output through repeaters
    def find_clock_nets(self, clock_use):
        stack = list(clock_use)
        for net, (kind, owner, pin) in self.drivers.items():
            if kind == "port" and unit_of_port(owner) == "clock":
                stack.append(net)
            elif kind == "cell" and self.masters[owner].startswith("ICG"):
                stack.append(net)
        nets = set()
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            for kind, owner, pin in self.loads.get(net, []):
                if kind == "cell" and self.kind(owner) == "repeater":
                    stack.extend(self.outputs[owner])
        return nets

    def cone(self, net, backward):
        """Registers, macros, ports and tie cells reached from the net, each with
        the pin reached. Repeaters are free, other cells take one level each."""
        depths = {net: 0}
        queue = collections.deque([net])
        ends = set()
        while queue:
            current = queue.popleft()
            depth = depths[current]
            if backward:
                reached = [self.drivers[current]] if current in self.drivers else []
            else:
                reached = self.loads.get(current, [])
            for kind, owner, pin in reached:
                if kind == "port" or self.kind(owner) in ("end", "tie"):
                    ends.add((kind, owner, pin))
                    continue
                step = depth + (self.kind(owner) == "logic")
                if step > self.levels:
                    continue
                for following in self.inputs[owner] if backward else self.outputs[owner]:
                    if following not in depths or step < depths[following]:
                        depths[following] = step
                        if step == depth:
                            queue.appendleft(following)
                        else:
                            queue.append(following)
        return ends

    def slot_of(self, net):
        """Slot of the read registers and macros in the net's fan-in cone."""
        slots = collections.Counter()
        for kind, owner, pin in self.cone(net, backward=True):
            match = re.match(r"u_page_buffer\.g_slot\[(\d+)\]", owner)
            if kind == "cell" and match and self.kind(owner) == "end":
                slots[match.group(1)] += 1
        return pick_slot(slots)

    def driver_units(self, net):
        units = collections.Counter()
        for kind, owner, pin in self.cone(net, backward=True):
            if kind == "port":
                units[unit_of_port(owner)] += 1
            elif self.kind(owner) == "tie":
                units["tie"] += 1
            else:
                units[unit_of_instance(owner)] += 1
        return units

    # Scan and clock pins are kept apart: a net is scan or clock only when
    # every load it reaches is one.
    def load_units(self, net):
        units = collections.Counter()
        special = collections.Counter()
        for kind, owner, pin in self.cone(net, backward=False):
            if kind == "port":
                unit = unit_of_port(owner)
                if unit == "scan":
                    special["scan"] += 1
                else:
                    units[unit] += 1
            elif pin in SCAN_PINS:
                special["scan"] += 1
            elif pin in CLOCK_PINS:
                special["clock"] += 1
            else:
                units[unit_of_instance(owner)] += 1
        return units, special

    def attribute(self, net):
        if net not in self.drivers and net not in self.loads:
            raise Failure(f"crossing net {net} is not in the design")
        if net in self.clock_nets:
            return "clock", "clock", {}, {}
        sources = self.driver_units(net)
        sinks, special = self.load_units(net)
        if not sinks and special:
            if special["scan"] and not special["clock"]:
                return (pick(sources), "scan", sources, special)
            if special["clock"] and not special["scan"]:
                return "clock", "clock", sources, special
        return pick(sources), pick(sinks), sources, sinks


# The unit with the most registers in the cone names the side; ties go to
# the unit earlier in the list.
def pick(units):
    if not units:
        return "unattributed"
    return max(units, key=lambda unit: (units[unit], -UNITS.index(unit)))


def pick_slot(slots):
    if not slots:
        return "-"
    return max(slots, key=lambda slot: (slots[slot], -int(slot)))


def need_of(pair):
    source, sink = pair
    if pair in (("page macro", "slot"), ("slot", "crossbar")):
        return "read (page macro > slot, slot > crossbar)"
    if pair == ("write data", "page macro"):
        return "write (write data > page macro)"
    if source in ("control", "clock", "tie") or sink in ("control", "clock", "scan"):
        return "control, clock, scan, tie"
    return None


def read_bands(path):
    bands = []
    pattern = re.compile(r"^(.+?)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)%$")
    with open(path) as handle:
        header = handle.readline().split()
        if header[:1] != ["band"]:
            raise Failure(f"{path}: no band table")
        for line in handle:
            match = pattern.match(line.rstrip())
            if not match:
                raise Failure(f"{path}: line not understood: {line.rstrip()}")
            name, tracks, free = match.group(1), int(match.group(4)), int(match.group(5))
            if free == 0:
                raise Failure(f"{path}: band {name} has no free track")
            bands.append((name, tracks, free))
    if not bands:
        raise Failure(f"{path}: no bands")
    return bands


def read_crossings(path):
    crossings = []
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["edge", "band", "y_um", "net"]:
            raise Failure(f"{path}: header not understood")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("west", "east"):
                raise Failure(f"{path}: line not understood: {line.rstrip()}")
            crossings.append((fields[0], fields[1], float(fields[2]), fields[3]))
    if not crossings:
        raise Failure(f"{path}: no crossings")
    return crossings


def congested_gcells(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            if "violation type" in line:
                count += 1
    return count


def table(out, title, rows, columns, counts):
    out.append("")
    out.append(title)
    width = max(14, max(len(row) for row in rows) + 1)
    out.append(f"{'':{width}}" + "".join(f"{column:>9}" for column in columns))
    for row in rows:
        values = [counts.get((row, column), 0) for column in columns]
        if any(values):
            out.append(f"{row:{width}}" + "".join(f"{value:>9}" for value in values))
    sums = [sum(counts.get((row, column), 0) for row in rows) for column in columns]
    out.append(f"{'total':{width}}" + "".join(f"{value:>9}" for value in sums))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--bands", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--levels", type=int, default=8)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    try:
        bands = read_bands(args.bands)
        crossings = read_crossings(args.crossings)
        congested = congested_gcells(args.congestion)
        design = read_design(args.def_file, read_pin_directions(args.lef))
        tracer = Tracer(design, args.levels)

        def cone(units):
            return ",".join(f"{unit}:{count}" for unit, count in sorted(units.items()))

        labels = {}
        listing = open(args.nets, "w")
        listing.write("edge\tband\ty_um\tnet\tdriver\tload\tdriver_cone\tload_cone\n")
        for edge, band, y, net in crossings:
            if net not in labels:
                labels[net] = tracer.attribute(net)
            source, sink, sources, sinks = labels[net]
            listing.write(f"{edge}\t{band}\t{y:.3f}\t{net}\t{source}\t{sink}\t{cone(sources)}\t{cone(sinks)}\n")
        listing.close()
    except (Failure, OSError) as error:
        print(f"CROSSINGS FAIL: {error}", file=sys.stderr)
        return 1

    band_names = [name for name, _, _ in bands] + ["outside"]
    columns = [f"{edge[0].upper()} {short(name)}" for edge in ("west", "east") for name in band_names]
    by_driver = collections.Counter()
    by_load = collections.Counter()
    by_pair = collections.Counter()
    per_edge = collections.Counter()
    unattributed = collections.Counter()
    by_slot = collections.Counter()
    for edge, band, y, net in crossings:
        source, sink, _, _ = labels[net]
        if need_of((source, sink)) == "read (page macro > slot, slot > crossbar)":
            by_slot[(tracer.slot_of(net), edge)] += 1
        column = f"{edge[0].upper()} {short(band)}"
        by_driver[(source, column)] += 1
        by_load[(sink, column)] += 1
        by_pair[((source, sink), edge)] += 1
        per_edge[(band, edge)] += 1
        if "unattributed" in (source, sink):
            unattributed[edge] += 1

    out = []
    out.append(f"congested gcells (violations in the congestion report): {congested}")
    out.append(f"crossings west / east: {sum(per_edge[(b, 'west')] for b in band_names)} / "
               f"{sum(per_edge[(b, 'east')] for b in band_names)}, need {NEED_TOTAL} per edge")
    out.append(f"unattributed crossings west / east: {unattributed['west']} / {unattributed['east']}"
               f" (cones traced through {args.levels} logic levels, repeaters free)")
    out.append("")
    out.append(f"{'band':14} {'tracks':>7} {'free':>6} {'west':>6} {'east':>6} {'worst':>6}")
    for name, tracks, free in bands:
        west, east = per_edge[(name, "west")], per_edge[(name, "east")]
        out.append(f"{name:14} {tracks:>7} {free:>6} {west:>6} {east:>6} {100.0 * max(west, east) / free:>5.0f}%")
    out.append(f"{'outside':14} {'':>7} {'':>6} {per_edge[('outside', 'west')]:>6} {per_edge[('outside', 'east')]:>6}")

    by_group = collections.Counter()
    for edge, band, y, net in crossings:
        source, sink, _, _ = labels[net]
        group = need_of((source, sink))
        row = group.split(" (")[0] if group else f"{source} > {sink}"
        by_group[(row, f"{edge[0].upper()} {short(band)}")] += 1
    rows = [group.split(" (")[0] for group in NEED]
    rows += sorted({row for row, _ in by_group} - set(rows),
                   key=lambda row: (-sum(count for (name, _), count in by_group.items() if name == row), row))
    table(out, "by need group and band (pairs outside the groups have no need)", rows, columns, by_group)

    table(out, "by driver unit", UNITS, columns, by_driver)
    table(out, "by load unit", UNITS, columns, by_load)

    out.append("")
    out.append("unit pairs (driver > load) per edge against the need")
    out.append(f"{'pair':42} {'west':>6} {'east':>6} {'need':>6} {'over W':>7} {'over E':>7}")
    groups = collections.defaultdict(lambda: collections.Counter())
    pairs = sorted({pair for pair, _ in by_pair},
                   key=lambda pair: (-(by_pair[(pair, "west")] + by_pair[(pair, "east")]), pair))
    for pair in pairs:
        group = need_of(pair)
        west, east = by_pair[(pair, "west")], by_pair[(pair, "east")]
        if group is None:
            need = 0
            out.append(f"{pair[0] + ' > ' + pair[1]:42} {west:>6} {east:>6} {need:>6} {west - need:>+7} {east - need:>+7}")
        else:
            groups[group]["west"] += west
            groups[group]["east"] += east
    for group, need in NEED.items():
        west, east = groups[group]["west"], groups[group]["east"]
        out.append(f"{group:42} {west:>6} {east:>6} {need:>6} {west - need:>+7} {east - need:>+7}")
    west = sum(by_pair[(pair, "west")] for pair in pairs)
    east = sum(by_pair[(pair, "east")] for pair in pairs)
    out.append(f"{'total':42} {west:>6} {east:>6} {NEED_TOTAL:>6} {west - NEED_TOTAL:>+7} {east - NEED_TOTAL:>+7}")
    out.append("")
    out.append("pairs within the need groups")
    for pair in pairs:
        if need_of(pair) is not None:
            out.append(f"  {pair[0] + ' > ' + pair[1]:40} {by_pair[(pair, 'west')]:>6} {by_pair[(pair, 'east')]:>6}")

    out.append("")
    out.append("read crossings by slot (slot register or its macro on the driver side)")
    out.append(f"{'slot':6}" + "".join(f"{edge:>7}" for edge in ("west", "east")))
    for slot in sorted({slot for slot, _ in by_slot}):
        out.append(f"{slot:6}" + "".join(f"{by_slot[(slot, edge)]:>7}" for edge in ("west", "east")))

    text = "\n".join(out) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    print(text, end="")
    if unattributed["west"] or unattributed["east"]:
        print(f"CROSSINGS FAIL: {unattributed['west'] + unattributed['east']} crossings not attributed to a unit",
              file=sys.stderr)
        return 1
    return 0


def short(band):
    return {"south read": "SR", "south write": "SW", "south control": "SC", "tier gap": "gap",
            "north read": "NR", "north write": "NW", "north control": "NC", "outside": "out"}.get(band, band)


if __name__ == "__main__":
    sys.exit(main())
