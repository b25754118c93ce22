#!/usr/bin/env python3
"""Copy of a DEF without the spare groups within reach of one register."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--register", required=True)
parser.add_argument("--reach-um", type=float, default=15.0)
args = parser.parse_args()

with open(args.def_in) as text:
    lines = text.readlines()

# The register's corner and the spare cells' corners are close enough to
# centres here, since every cell is one row high and a few um wide.
places = {}
for line in lines:
    match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", line)
    if match:
        places[match.group(1)] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
rx, ry = places[args.register]
groups = set()
for name, (x, y) in places.items():
    match = re.match(r"spare_(g\d+)_", name)
    if match and abs(x - rx) + abs(y - ry) <= args.reach_um + 3:
        groups.add(match.group(1))
if not groups:
    raise SystemExit(f"no spare group near {args.register}")
spare = re.compile(r"spare_(" + "|".join(sorted(groups)) + r")_\w+")

out = []
skipping = False
for line in lines:
    if skipping:
        skipping = not line.rstrip().endswith(";")
        continue
    if re.match(r"\s*- " + spare.pattern + r"\b", line):
        skipping = not line.rstrip().endswith(";")
        continue
    out.append(re.sub(r"\( " + spare.pattern + r" \w+ \)", "", line))
with open(args.def_out, "w") as text:
    text.writelines(out)
print(f"removed groups {' '.join(sorted(groups))} near {args.register}")
