#!/usr/bin/env python3
"""Write the ECO's design description: design.json with its RTL, bench and model taken from the patched copy."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("source", help="folder that holds the patched rtl/, tb/ and model/")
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
print(json.dumps(design, indent=2))
