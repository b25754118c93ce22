#!/usr/bin/env python3
"""Read an equivalence report: the verdict and the compare points that differ, against what the ECO expects."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--differ", nargs="*", help="the compare points that must differ, and no others")
parser.add_argument("--equal", action="store_true", help="the two netlists must be equal")
arguments = parser.parse_args()

try:
    report = json.load(open(arguments.report))
    verdict = report["verdict"]
    comparison = report["comparison"]
    compared = comparison["compare_points_compared"]
    points = sorted({difference["golden"] for difference in comparison.get("differences", [])})
except (OSError, ValueError, KeyError) as error:
    print(f"ECO-POINTS FAIL: {arguments.report} cannot be read ({error})")
    sys.exit(1)

print(f"verdict {verdict}, {compared} compare points compared")
for point in points:
    print(f"differs: {point}")

if arguments.equal:
    if verdict != "EQUIVALENT":
        print(f"ECO-POINTS FAIL: the netlists are not proved equal ({verdict})")
        sys.exit(1)
    print("ECO-POINTS PASS: equal at every compare point")
    sys.exit(0)

if verdict != "NOT-EQUIVALENT" or comparison.get("differences_truncated"):
    print(f"ECO-POINTS FAIL: no complete list of differences ({verdict})")
    sys.exit(1)
expected = sorted(arguments.differ or [])
if points != expected:
    print(f"ECO-POINTS FAIL: the points that differ are {', '.join(points)}, not {', '.join(expected)}")
    sys.exit(1)
print(f"ECO-POINTS PASS: only {', '.join(points)} differ")
