#!/usr/bin/env python3
"""Write the ECO's design description: design.json with its RTL, bench and model taken from the patched copy."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("source", help="folder that holds the patched rtl/, tb/ and model/")
parser.add_argument("--add-test", help="a test of the patched bench, run after the test named by --in-run")
parser.add_argument("--in-run", help="the run whose simulation also takes the added test")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)


def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "model"):
        moved_path = os.path.join(arguments.source, path)
        if not os.path.exists(moved_path):
            raise SystemExit(f"design.py: {moved_path} is missing")
        return moved_path
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# Sign-off takes at most twelve runs, and the base has twelve, so the added test shares a simulation.
if arguments.add_test:
    host = f"+test={arguments.in_run}"
    plusargs = design["bench"]["plusargs"]
    hosts = [index for index, entry in enumerate(plusargs) if host in entry.split()]
    if len(hosts) != 1:
        raise SystemExit(f"design.py: {len(hosts)} runs hold {host}")
    plusargs[hosts[0]] = " ".join(f"{part}+{arguments.add_test}" if part == host else part
                                  for part in plusargs[hosts[0]].split())
print(json.dumps(design, indent=2))
