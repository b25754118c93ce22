#!/usr/bin/env python3
"""The north-edge pin order file against the ports as placed in the final DEF."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")
FIELDS = ["order", "port", "group", "zone", "clock", "direction"]


def fail(message):
    print(f"HANDOFF-PINS FAIL: {message}")
    sys.exit(1)


def read_order(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#") or line.startswith("order\t"):
            continue
        fields = line.split("\t")
        if len(fields) != len(FIELDS) or not fields[0].isdigit():
            fail(f"unparsed line {number} of {path}: {line}")
        rows.append(dict(zip(FIELDS, fields)))
    if not rows:
        fail(f"no ports in {path}")
    return rows


def read_def(path):
    text = Path(path).read_text()
    die = [int(value) for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        fail(f"no PINS section in {path}")
    pins = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        tokens = TOKEN.findall(entry)
        if "USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        placement = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
        layers = [index for index, token in enumerate(tokens) if token == "LAYER"]
        if len(placement) != 1 or not layers:
            fail(f"port {tokens[0]} has {len(placement)} placements and {len(layers)} shapes in {path}")
        x, y = int(tokens[placement[0] + 2]), int(tokens[placement[0] + 3])
        numbers = [int(value) for value in tokens[layers[0] + 2:] if re.fullmatch(r"-?\d+", value)][:4]
        direction = tokens[tokens.index("DIRECTION") + 1].lower() if "DIRECTION" in tokens else "inout"
        pins[tokens[0]] = {"x": x, "top": y + max(numbers[1], numbers[3]), "layer": tokens[layers[0] + 1],
                           "direction": {"input": "in", "output": "out"}.get(direction, direction)}
    return die, pins


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--order", required=True)
parser.add_argument("--def", dest="def_path", required=True)
arguments = parser.parse_args()

rows = read_order(arguments.order)
die, pins = read_def(arguments.def_path)
failures = []

listed = [row["port"] for row in rows]
duplicates = sorted({port for port in listed if listed.count(port) > 1})
if duplicates:
    failures.append(f"listed more than once: {' '.join(duplicates[:8])}")
if [int(row["order"]) for row in rows] != list(range(len(rows))):
    failures.append("the order column does not run 0, 1, 2 ... down the file")
unlisted = sorted(set(pins) - set(listed))
unknown = sorted(set(listed) - set(pins))
if unlisted:
    failures.append(f"{len(unlisted)} ports of the DEF are not in the order file: {' '.join(unlisted[:8])}")
if unknown:
    failures.append(f"{len(unknown)} ports of the order file are not in the DEF: {' '.join(unknown[:8])}")

previous = None
for row in rows:
    pin = pins.get(row["port"])
    if pin is None:
        continue
    if pin["top"] != die[3]:
        failures.append(f"{row['port']} does not reach the north edge (top at {pin['top']}, edge at {die[3]})")
    if pin["direction"] != row["direction"]:
        failures.append(f"{row['port']} is {pin['direction']} in the DEF and {row['direction']} in the order file")
    if previous and pin["x"] <= pins[previous["port"]]["x"]:
        failures.append(f"{row['port']} (order {row['order']}) lies west of {previous['port']} "
                        f"(order {previous['order']}), which the file puts before it")
    previous = row

for failure in failures:
    print(f"HANDOFF-PINS FAIL: {failure}")
if failures:
    sys.exit(1)
span = (pins[rows[0]["port"]]["x"], pins[rows[-1]["port"]]["x"])
layers = sorted({pin["layer"] for pin in pins.values()})
print(f"{len(rows)} ports on the north edge on {' '.join(layers)}, west to east from x = {span[0]} to {span[1]} "
      "(DEF units)")
print("HANDOFF-PINS PASS: the ports lie in the order of the pin order file")
