#!/usr/bin/env python3
"""Read an equivalence report: the verdict and the compare points that differ, against what the ECO expects."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--differ", nargs="*", help="the compare points that must differ, and no others")
parser.add_argument("--equal", action="store_true", help="the two netlists must be equal")
parser.add_argument("--complete", action="store_true", help="only say whether the report is a whole answer")
arguments = parser.parse_args()

try:
    report = json.load(open(arguments.report))
    verdict = report["verdict"]
    comparison = report["comparison"]
    compared = comparison["compare_points_compared"]
    points = sorted({difference["golden"] for difference in comparison.get("differences", [])})
    undecided = report["diagnosis"]["undecided"] if verdict == "NOT-EQUIVALENT" else 0
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"ECO-POINTS FAIL: {arguments.report} cannot be read ({error})")
    sys.exit(1)

# A list of differences is whole only when no point was left undecided.
complete = verdict == "EQUIVALENT" or (verdict == "NOT-EQUIVALENT" and not comparison.get("differences_truncated")
                                      and undecided == 0)
if arguments.complete:
    sys.exit(0 if complete else 1)

print(f"verdict {verdict}, {compared} compare points compared")
for point in points:
    print(f"differs: {point}")

if arguments.equal:
    if verdict != "EQUIVALENT":
        print(f"ECO-POINTS FAIL: the netlists are not proved equal ({verdict})")
        sys.exit(1)
    print("ECO-POINTS PASS: equal at every compare point")
    sys.exit(0)

if not complete or verdict != "NOT-EQUIVALENT":
    print(f"ECO-POINTS FAIL: no complete list of differences ({verdict}, {undecided} points undecided)")
    sys.exit(1)
expected = sorted(arguments.differ or [])
if points != expected:
    print(f"ECO-POINTS FAIL: the points that differ are {', '.join(points)}, not {', '.join(expected)}")
    sys.exit(1)
print(f"ECO-POINTS PASS: only {', '.join(points)} differ")
