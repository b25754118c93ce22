#!/usr/bin/env python3
"""Spare cell groups of a layout: count, area, reach, clocks and tie-offs."""

import argparse
import collections
import re
import sys

# cells of a group and the function each one gives
GROUP = {
    "inv_0": "INVx1", "inv_1": "INVx2", "nand2_0": "NAND2x1", "nand2_1": "NAND2x2",
    "nor2_0": "NOR2x1", "nor2_1": "NOR2x2", "xor2_0": "XOR2x1", "aoi21_0": "AOI21x1",
    "oai21_0": "OAI21x1", "ao22_0": "AO22x[12]", "sdfh_0": "SDFHx1", "tielo_0": "TIELOx1",
}
# every piece of a group has a tie cell of its own: tielo_0, tielo_1 and so on
TIE = re.compile(r"^tielo_\d+$")


def kind(cell):
    """The master pattern of a group's cell, or None."""
    return "TIELOx1" if TIE.match(cell) else GROUP.get(cell)
REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")
SPARE = re.compile(r"^spare_(g\d+)_(\w+)$")
OUTPUT_PINS = {"Y", "QN", "GCLK", "L", "H", "Q"}


def fail(message):
    print(f"SPARES FAIL: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    """Components with their places, and the pins of every regular net."""
    components = {}
    nets = {}
    units = None
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                statement = ""
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                raise ValueError(f"{path}: cannot read '{' '.join(words[:6])}'")
            if section == "components":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                if not match:
                    raise ValueError(f"{path}: component {words[1]} has no place")
                components[words[1]] = (words[2], int(match.group(2)), int(match.group(3)))
            else:
                head = " ".join(words[2:]).split(" + ")[0]
                nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
    if units is None or not components or not nets:
        raise ValueError(f"{path}: no units, components or nets")
    return units, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach-um", type=float, default=15.0)
    parser.add_argument("--leaf-um", type=float, default=3.0)
    parser.add_argument("--spread-um", type=float, default=6.0)
    parser.add_argument("--tie-pins", type=int, default=25)
    parser.add_argument("--min-groups", type=int, default=1)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        units, components, nets = read_def(args.def_path)
    except (OSError, ValueError) as error:
        fail(str(error))

    def centre(name):
        master, x, y = components[name]
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        return x / units + width / 2, y / units + height / 2

    # pins of each instance, and the driver of each net
    pins = collections.defaultdict(dict)
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins[inst][pin] = net
            if inst == "PIN" or pin in OUTPUT_PINS:
                driver[net] = (inst, pin)

    def clock_root(net):
        for _ in range(64):
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    return pin
            if net not in driver:
                return None
            inst, _ = driver[net]
            upstream = pins[inst].get("A") or pins[inst].get("CLK")
            if upstream is None:
                return None
            net = upstream
        return None

    # groups and their cells
    groups = collections.defaultdict(dict)
    for name, (master, _, _) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        group, cell = match.groups()
        if kind(cell) is None or not re.fullmatch(kind(cell) + "_ASAP7_75t_L", master):
            fail(f"{name} is a {master}, not a spare cell of the group")
        groups[group][cell] = name
    if len(groups) < args.min_groups:
        fail(f"{len(groups)} spare groups, expected at least {args.min_groups}")

    functions = collections.Counter()
    area = 0.0
    for group in groups.values():
        for cell, name in group.items():
            functions[kind(cell).replace("x[12]", "")] += 1
            width, height = sizes[components[name][0]]
            area += width * height

    # tie-offs: every input but the clock on a tie net, outputs open
    faults = []
    tie_load = {}
    for group_name, group in sorted(groups.items()):
        ties = [name for cell, name in group.items() if TIE.match(cell) and "L" in pins[name]]
        if not ties:
            faults.append(f"{group_name} has no tie cell driving a net")
            continue
        tie_nets = {pins[tie]["L"] for tie in ties}
        for tie in ties:
            tie_load[tie] = sum(1 for inst, pin in nets[pins[tie]["L"]] if inst != tie)
        for cell, name in group.items():
            if TIE.match(cell):
                continue
            for pin, net in pins[name].items():
                if pin in OUTPUT_PINS:
                    faults.append(f"{name} output {pin} drives {net}")
                elif pin != "CLK" and net not in tie_nets:
                    faults.append(f"{name} input {pin} is on {net}, not on a tie net of its group")
            expected_inputs = {"INVx1": 1, "INVx2": 1, "NAND2x1": 2, "NAND2x2": 2, "NOR2x1": 2, "NOR2x2": 2,
                               "XOR2x1": 2, "AOI21x1": 3, "OAI21x1": 3, "AO22x[12]": 4, "SDFHx1": 3}[kind(cell)]
            tied = sum(1 for pin, net in pins[name].items() if pin not in OUTPUT_PINS and pin != "CLK")
            if tied != expected_inputs:
                faults.append(f"{name} has {tied} tied inputs, expected {expected_inputs}")
    worst_tie = max(tie_load.items(), key=lambda item: item[1]) if tie_load else ("none", 0)
    if worst_tie[1] > args.tie_pins:
        faults.append(f"tie cell {worst_tie[0]} drives {worst_tie[1]} pins, over {args.tie_pins}")

    # spread of each group about its centre (centre of its cells' bounding box)
    group_centre = {}
    worst_spread = (0.0, "none")
    for group_name, group in groups.items():
        boxes = []
        for name in group.values():
            master, x, y = components[name]
            width, height = sizes[master]
            boxes.append((x / units, y / units, x / units + width, y / units + height))
        gx = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        gy = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        group_centre[group_name] = (gx, gy)
        for name in group.values():
            cx, cy = centre(name)
            worst_spread = max(worst_spread, (abs(cx - gx) + abs(cy - gy), name))
    if worst_spread[0] > args.spread_um:
        faults.append(f"{worst_spread[1]} lies {worst_spread[0]:.2f} um from its group's centre, "
                      f"over {args.spread_um} um")

    # registers of the design and their clock domains
    flops = []
    domain_of_net = {}
    for name, (master, _, _) in components.items():
        if not REGISTER.match(master) or SPARE.match(name):
            continue
        net = pins[name].get("CLK")
        if net is None:
            fail(f"register {name} has no clock net")
        if net not in domain_of_net:
            domain_of_net[net] = clock_root(net)
        if domain_of_net[net] is None:
            fail(f"clock net {net} of {name} leads to no clock port")
        flops.append((name, *centre(name), domain_of_net[net]))
    if not flops:
        fail("no registers found")

    # spare flops: on a leaf of a domain, beside that leaf's other sinks
    group_domain = {}
    without_flop = []
    worst_leaf = (0.0, "none")
    for group_name, group in sorted(groups.items()):
        flop = group.get("sdfh_0")
        if flop is None:
            without_flop.append(group_name)
            continue
        net = pins[flop].get("CLK")
        if net is None or not net.startswith("clknet_leaf_"):
            faults.append(f"{flop} clock pin is on {net}, not on a leaf net")
            continue
        root = clock_root(net)
        if root not in ("core_clk", "hub_clk"):
            faults.append(f"{flop} leaf {net} leads to {root}, not to a clock port")
            continue
        group_domain[group_name] = root
        fx, fy = centre(flop)
        sinks = [centre(inst) for inst, pin in nets[net]
                 if inst != flop and inst != "PIN" and pin == "CLK" and REGISTER.match(components[inst][0])]
        if not sinks:
            faults.append(f"{flop} is the only register on {net}")
            continue
        distance = min(abs(fx - sx) + abs(fy - sy) for sx, sy in sinks)
        worst_leaf = max(worst_leaf, (distance, flop))
        gx, gy = group_centre[group_name]
        if not any(d == root and abs(x - gx) + abs(y - gy) <= args.reach_um for _, x, y, d in flops):
            faults.append(f"{flop} is clocked by {root}, but no {root} register lies within reach of its group")
    if worst_leaf[0] > args.leaf_um:
        faults.append(f"{worst_leaf[1]} lies {worst_leaf[0]:.2f} um from its leaf's nearest sink, over {args.leaf_um} um")

    # Reach: a group serves a register of its own clock domain, and a group
    # without a flop serves either, since only its gates are of use.
    whole = [name for name, group in groups.items()
             if set(group) >= set(GROUP) - {"sdfh_0", "tielo_0"} and any(TIE.match(cell) for cell in group)]
    bins = collections.defaultdict(list)
    size = args.reach_um
    for name in whole:
        gx, gy = group_centre[name]
        bins[int(gx // size), int(gy // size)].append(name)
    worst = (0.0, "none")
    beyond = []
    for name, x, y, domain in flops:
        best = float("inf")
        for i in range(int(x // size) - 1, int(x // size) + 2):
            for j in range(int(y // size) - 1, int(y // size) + 2):
                for group_name in bins[i, j]:
                    if group_domain.get(group_name, domain) != domain:
                        continue
                    gx, gy = group_centre[group_name]
                    best = min(best, abs(x - gx) + abs(y - gy))
        worst = max(worst, (best, name))
        if best > args.reach_um:
            beyond.append(name)
    if beyond:
        faults.insert(0, f"{len(beyond)} flops beyond {args.reach_um} um of a whole group, "
                         f"worst {worst[1]} at {worst[0]:.2f} um")

    domains = collections.Counter(group_domain.values())
    print(f"groups {len(groups)} ({domains['core_clk']} core_clk, {domains['hub_clk']} hub_clk, "
          f"{len(without_flop)} without a flop)")
    print("cells " + ", ".join(f"{function} {count}" for function, count in sorted(functions.items()))
          + f", {sum(functions.values())} in all")
    print(f"area_um2 {area:.2f}")
    print(f"flops {len(flops)}, worst reach {worst[0]:.2f} um ({worst[1]}), limit {args.reach_um} um")
    print(f"worst spare flop to its leaf's nearest sink {worst_leaf[0]:.2f} um ({worst_leaf[1]}), limit {args.leaf_um} um")
    print(f"worst tie load {worst_tie[1]} pins ({worst_tie[0]}), limit {args.tie_pins}")
    print(f"worst cell to group centre {worst_spread[0]:.2f} um ({worst_spread[1]}), limit {args.spread_um} um")
    if without_flop:
        print("groups without a flop: " + " ".join(without_flop))
    for fault in faults[1:20]:
        print(f"  {fault}")
    if faults:
        fail(faults[0] + (f" and {len(faults) - 1} more" if len(faults) > 1 else ""))
    print(f"SPARES PASS: {len(groups)} groups, {sum(functions.values())} cells, {area:.1f} um2, "
          f"every flop within {worst[0]:.2f} um of a group")


if __name__ == "__main__":
    main()
