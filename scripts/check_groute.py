#!/usr/bin/env python3
"""Routability of one global route: the router's own verdict, gcell edges over adjusted capacity, free tracks."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the stage that ran the global route")
    parser.add_argument("--congestion", required=True, nargs="+",
                        help="congestion report of each global route that the stage ran")
    parser.add_argument("--max-edges", type=int, required=True, help="gcell edges over adjusted capacity allowed")
    parser.add_argument("--name", required=True, help="stage name for the messages")
    args = parser.parse_args()

    failures = []
    try:
        log = open(args.log).read()
    except OSError as error:
        print(f"GROUTE FAIL {args.name}: no log ({error})")
        return 1
    reports = {}
    for path in args.congestion:
        try:
            reports[path] = open(path).read()
        except OSError as error:
            print(f"GROUTE FAIL {args.name}: no congestion report ({error})")
            return 1

    # The router must neither stop nor finish with overflow let through.
    if not re.search(r"\[(INFO|WARNING) GRT-\d+\]", log):
        failures.append("the log shows no global route")
    if re.search(r"\[ERROR GRT-\d+\]", log):
        failures.append("the router stopped with an error")
    if "Global routing finished with congestion" in log:
        failures.append("the router finished with overflow let through")
    short = re.findall(r"\[WARNING GRT-9014\] (\d+) gcell edges have more wires than free tracks", log)
    if short:
        failures.append(f"{short[-1]} gcell edges have more wires than free tracks")

    # Every entry of a report is one gcell edge over its adjusted capacity.
    counts = []
    for path, report in reports.items():
        entries = re.findall(r"^violation type: (\w+) congestion", report, re.M)
        lines = [line for line in report.splitlines() if line.strip()]
        known = sum(1 for line in lines if re.match(r"\s*(violation type|srcs|comment|bbox)", line))
        if known != len(lines):
            failures.append(f"{path}: {len(lines) - known} lines not understood")
        if len(entries) > args.max_edges:
            failures.append(f"{path}: {len(entries)} gcell edges over adjusted capacity, at most {args.max_edges} allowed")
        counts.append(str(len(entries)))

    if failures:
        for failure in failures:
            print(f"GROUTE FAIL {args.name}: {failure}")
        return 1
    print(f"GROUTE PASS {args.name}: {', '.join(counts)} gcell edges over adjusted capacity "
          f"(at most {args.max_edges}), each with a free track, no overflow let through")
    return 0


if __name__ == "__main__":
    sys.exit(main())
