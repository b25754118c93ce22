#!/usr/bin/env python3
"""Scan chains of a stitched netlist: trace them for the shift bench, then judge its run."""

import argparse
import json
import re
import sys
from pathlib import Path

SPARE_FLOP = re.compile(r"^spare_g\d+_sdfh_\d+$")
SPARE_REASON = ("each has D, SI and SE tied low and its output open, is not stitched, "
                "and comes into use only through a metal ECO")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


def fail(message):
    print(f"SCAN-SHIFT FAIL: {message}")
    sys.exit(1)


def plain(name):
    """Instance or net name without Verilog or DEF escapes."""
    return name.lstrip("\\").replace("\\", "")


def read_cell_models(folder):
    """Pin directions of every kit cell, and the polarity of one-input buffers and inverters."""
    cells = {}
    for path in sorted(Path(folder).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            inputs = [pin.strip() for line in re.findall(r"^\s*input\s+([^;]+);", body, re.M)
                      for pin in line.split(",")]
            outputs = [pin.strip() for line in re.findall(r"^\s*output\s+([^;]+);", body, re.M)
                       for pin in line.split(",")]
            function = body.split("// Timing")[0]
            gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|altos_\w+)\s*\(", function, re.M)
            polarity = None
            if len(inputs) == 1 and len(outputs) == 1 and gates in (["buf"], ["not"]):
                polarity = 0 if gates == ["buf"] else 1
            cells[name.replace("_ASAP7_75t_R", "")] = {"inputs": inputs, "outputs": outputs,
                                                       "polarity": polarity}
    if not cells:
        fail(f"no cell models in {folder}")
    return cells


def parse_netlist(path):
    """Instances of the top module as (cell, {pin: net}), and assign aliases."""
    text = Path(path).read_text()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    instances = {}
    aliases = []
    position = 0
    count = len(tokens)
    modules = 0
    while position < count:
        token = tokens[position]
        if token == "module":
            modules += 1
            if modules > 1:
                fail(f"{path} holds more than one module, and only a flat netlist is traced")
        if token in ("module", "input", "output", "wire", "inout", "supply0", "supply1"):
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            position += 1
            continue
        if token == "assign":
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            if "=" not in statement:
                fail(f"unparsed assign at token {position} of {path}")
            split = statement.index("=")
            aliases.append(("".join(statement[:split]), "".join(statement[split + 1:])))
            position = end + 1
            continue
        cell, name = token, tokens[position + 1]
        if tokens[position + 2] != "(":
            fail(f"unparsed statement near {cell} {name} in {path}")
        position += 3
        pins = {}
        depth = 1
        while depth > 0:
            token = tokens[position]
            if token == ".":
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    fail(f"unparsed pin {pin} of {name} in {path}")
                close = position + 3
                while tokens[close] != ")":
                    close += 1
                pins[pin] = "".join(tokens[position + 3:close])
                position = close + 1
                continue
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            position += 1
        if tokens[position] != ";":
            fail(f"no semicolon after instance {name} in {path}")
        position += 1
        instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances, aliases


class Netlist:
    def __init__(self, instances, aliases, cells):
        self.instances = instances
        self.cells = cells
        self.parent = {}
        for left, right in aliases:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            outputs = self.cells[base]["outputs"] if base in self.cells else []
            for pin, net in pins.items():
                if net and pin not in outputs:
                    self.loads.setdefault(self.find(net), []).append((name, pin))
                elif net:
                    self.drivers[self.find(net)] = (name, pin)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def model(self, instance):
        cell = self.instances[instance][0]
        return self.cells.get(re.sub(r"_ASAP7_75t_\w+$", "", cell))

    def follow(self, net):
        """Scan inputs and nets reached from a net through buffers and inverters, with polarity."""
        reached = {}
        scan_inputs = []
        pending = [(self.find(net), 0)]
        while pending:
            current, polarity = pending.pop()
            if current in reached:
                continue
            reached[current] = polarity
            for instance, pin in self.loads.get(current, []):
                model = self.model(instance)
                if model is None:
                    continue
                if pin == "SI":
                    scan_inputs.append((instance, polarity))
                elif model["polarity"] is not None:
                    output = self.instances[instance][1].get(model["outputs"][0])
                    if output:
                        pending.append((self.find(output), polarity ^ model["polarity"]))
        return scan_inputs, reached

    def trace(self, chain):
        """Flops of one chain in shift order, the inversions along it and the fault found, if any."""
        start = f"scan_in[{chain}]"
        end = self.find(f"scan_out[{chain}]")
        flops = []
        inversions = 0
        net = start
        seen = set()
        while True:
            scan_inputs, reached = self.follow(net)
            reaches_end = end in reached
            if len(scan_inputs) > 1:
                names = ", ".join(instance for instance, _ in scan_inputs[:3])
                return flops, inversions, f"net {net} reaches {len(scan_inputs)} scan inputs ({names})"
            if scan_inputs and reaches_end:
                return flops, inversions, f"net {net} reaches both a scan input and scan_out[{chain}]"
            if not scan_inputs:
                if reaches_end:
                    return flops, inversions + reached[end], None
                return flops, inversions, (f"net {net} after flop {len(flops)} reaches no scan input "
                                           f"and not scan_out[{chain}]")
            instance, polarity = scan_inputs[0]
            if instance in seen:
                return flops, inversions, f"flop {instance} is visited twice"
            seen.add(instance)
            flops.append(instance)
            model = self.model(instance)
            outputs = [pin for pin in model["outputs"] if pin in self.instances[instance][1]]
            if len(outputs) != 1 or outputs[0] not in ("Q", "QN"):
                return flops, inversions, f"flop {instance} has outputs {outputs}, not one Q or QN"
            inversions += polarity + (1 if outputs[0] == "QN" else 0)
            net = self.instances[instance][1][outputs[0]]


def spare_flops(netlist):
    """Spare flops, which stay outside the chains: their names, or a fault."""
    spares = sorted(name for name in netlist.instances if SPARE_FLOP.match(name))
    for name in spares:
        cell, pins = netlist.instances[name]
        for pin in ("D", "SI", "SE"):
            driver = netlist.drivers.get(netlist.find(pins.get(pin, "")))
            if driver is None or not netlist.instances[driver[0]][0].startswith("TIELO"):
                return spares, f"spare flop {name} has {pin} on {pins.get(pin)}, not tied low"
        output = pins.get("QN")
        if output and netlist.loads.get(netlist.find(output)):
            return spares, f"spare flop {name} drives {output}"
    return spares, None


def spare_line(spares):
    names = f" ({spares[0]} to {spares[-1]})" if spares else ""
    return f"spare flops outside the chains: {len(spares)}{names}; {SPARE_REASON}"


def read_chain_list(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("chain\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"unparsed line {number} of {path}: {line}")
        chain = chains.setdefault(int(fields[0]), {"clock": fields[2], "flops": []})
        if int(fields[1]) != len(chain["flops"]):
            fail(f"line {number} of {path}: chain {fields[0]} position {fields[1]} out of order")
        chain["flops"].append(plain(fields[3]))
    if not chains:
        fail(f"no chains in {path}")
    return chains


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chain_list(arguments.chains)
    cells = read_cell_models(arguments.cell_models)
    instances, aliases = parse_netlist(arguments.netlist)
    netlist = Netlist(instances, aliases, cells)

    # trace every chain
    summary = []
    plusargs = []
    for chain in sorted(chains):
        listed = chains[chain]["flops"]
        flops, inversions, fault = netlist.trace(chain)
        if fault is None and flops != listed:
            pairs = zip(flops, listed)
            index = next((i for i, (a, b) in enumerate(pairs) if a != b), min(len(flops), len(listed)))
            fault = f"netlist order leaves the chain list at position {index}"
        summary.append({"chain": chain, "clock": chains[chain]["clock"], "listed": len(listed),
                        "traced": len(flops), "inversions": inversions, "fault": fault})
        plusargs += [f"+length{chain}={len(listed)}", f"+invert{chain}={inversions % 2}"]
        print(f"trace: chain {chain}, {chains[chain]['clock']}, {len(listed)} flops listed, {len(flops)} traced, "
              f"{inversions} inversions" + (f", {fault}" if fault else ""))
    # spare flops: in no chain, and no chain reaches one
    spares, fault = spare_flops(netlist)
    if fault:
        fail(fault)
    stitched = set(spares) & {flop for chain in chains.values() for flop in chain["flops"]}
    if stitched:
        fail(f"spare flop {sorted(stitched)[0]} is in the chain list")
    print(spare_line(spares))
    (out / "spares.txt").write_text(spare_line(spares) + "\n")

    (out / "trace.json").write_text(json.dumps(summary, indent=1) + "\n")
    (out / "chains.f").write_text("\n".join(plusargs) + "\n")


def judge(arguments):
    out = Path(arguments.out)
    trace_file = out / "trace.json"
    if not trace_file.exists():
        fail(f"no trace in {out}")
    summary = json.loads(trace_file.read_text())
    log = Path(arguments.log).read_text() if Path(arguments.log).exists() else ""
    results = {}
    for line in log.splitlines():
        match = re.match(r"SCAN chain (\d+): length (\d+), invert (\d+), compared (\d+), wrong (\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    passed = re.search(r"^SCAN-SHIFT PASS: (\d+) chains", log, re.M)

    print(f"{'chain':>5}  {'clock':8}  {'listed':>6}  {'traced':>6}  {'inversions':>10}  {'compared':>8}  "
          f"{'wrong':>5}")
    faults = []
    for entry in summary:
        chain = entry["chain"]
        compared, wrong = results.get(chain, [0, 0, 0, 0])[2:]
        print(f"{chain:>5}  {entry['clock']:8}  {entry['listed']:>6}  {entry['traced']:>6}  "
              f"{entry['inversions']:>10}  {compared:>8}  {wrong:>5}")
        if entry["fault"]:
            faults.append(f"chain {chain} trace: {entry['fault']}")
        if chain not in results:
            faults.append(f"chain {chain} has no result in {arguments.log}")
        elif wrong:
            faults.append(f"chain {chain}: {wrong} of {compared} bits wrong at scan_out[{chain}]")
    if arguments.status != 0:
        faults.append(f"the simulation exited with {arguments.status}")
    if not passed or int(passed.group(1)) != len(summary):
        faults.append("the bench did not pass every chain")
    for line in re.findall(r"^SCAN chain \d+: cycle .*$", log, re.M):
        print(line)
    if (out / "spares.txt").exists():
        print((out / "spares.txt").read_text().strip())
    if faults:
        for fault in faults:
            print(f"SCAN-SHIFT FAIL: {fault}")
        sys.exit(1)
    print(f"SCAN-SHIFT PASS: {len(summary)} chains shift from scan_in to scan_out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--cell-models", required=True)
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)
    listing = commands.add_parser("spares")
    listing.add_argument("--netlist", required=True)
    listing.add_argument("--cell-models", required=True)
    arguments = parser.parse_args()
    for name in ("netlist", "chains"):
        if arguments.command in ("prepare", "spares") and hasattr(arguments, name) \
                and not Path(getattr(arguments, name)).exists():
            fail(f"{getattr(arguments, name)} does not exist")
    if arguments.command == "spares":
        instances, aliases = parse_netlist(arguments.netlist)
        spares, fault = spare_flops(Netlist(instances, aliases, read_cell_models(arguments.cell_models)))
        if fault:
            fail(fault)
        print(spare_line(spares))
    elif arguments.command == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
