#!/usr/bin/env python3
"""M6 crossings of the central channel's edges per pin band against the band's adjusted capacity."""

import argparse
import re
import sys

# The global route keeps this share of a layer's free tracks (flow/route_settings.tcl, M6).
M6_ADJUSTMENT = 0.1
BANDS = ("south read", "south write", "south control", "tier gap", "north read", "north write", "north control")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bands", help="the band report of the global route stage (6_groute.m6_bands.txt)")
    args = parser.parse_args()

    try:
        lines = [line for line in open(args.bands).read().splitlines() if not line.startswith("#")]
    except OSError as error:
        print(f"M6-BUDGET FAIL: no band report ({error})")
        return 1
    if not lines or not lines[0].split()[:3] == ["band", "y0_um", "y1_um"]:
        print(f"M6-BUDGET FAIL: {args.bands} has no band table")
        return 1

    seen = {}
    for line in lines[1:]:
        match = re.match(r"^(.+?)\s+([\d.]+)\s+([\d.]+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+\d+%$", line)
        if not match:
            print(f"M6-BUDGET FAIL: line not understood: {line}")
            return 1
        name = match.group(1).strip()
        free, west, east = (int(match.group(index)) for index in (5, 6, 7))
        seen[name] = (free, west, east)

    missing = [name for name in BANDS if name not in seen]
    if missing:
        print(f"M6-BUDGET FAIL: bands missing from the report: {', '.join(missing)}")
        return 1

    failures = 0
    for name in BANDS:
        free, west, east = seen[name]
        budget = int(free * (1 - M6_ADJUSTMENT))
        for edge, count in (("west", west), ("east", east)):
            if count > budget:
                print(f"M6-BUDGET FAIL: {name} band, {edge} edge: {count} crossings, budget {budget} of {free} free tracks")
                failures += 1
    totals = [sum(seen[name][index] for name in BANDS) for index in (1, 2)]
    if failures:
        return 1
    print(f"M6-BUDGET PASS: every band within its adjusted M6 capacity, {totals[0]} crossings west and {totals[1]} east")
    return 0


if __name__ == "__main__":
    sys.exit(main())
