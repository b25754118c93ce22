#!/usr/bin/env python3
"""An SDC in one file, with scan_en's case analysis kept or left out; prints the value that it held."""

import argparse
import re
import sys
from pathlib import Path

LOCAL_SOURCE = re.compile(r"^\s*source \[file join \[file dirname \[file normalize \[info script\]\]\] (\S+)\]\s*$")
SCAN_CASE = re.compile(r"^\s*set_case_analysis ([01]) \[get_ports \{?scan_en\}?\]\s*$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sdc")
parser.add_argument("output")
parser.add_argument("--scan-free", action="store_true")
parser.add_argument("--step", default="SDC")
arguments = parser.parse_args()


# The value goes to stdout for the caller to capture, so a failure goes to stderr.
def fail(message):
    print(f"{arguments.step} FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# A grade's own file reads the shared one beside it, and the copy must not depend on where it lands.
def expand(path, seen):
    if path in seen:
        fail(f"{path} sources itself")
    if not path.is_file():
        fail(f"no SDC at {path}")
    lines = []
    for line in path.read_text().splitlines():
        match = LOCAL_SOURCE.match(line)
        if match:
            lines += expand(path.parent / match.group(1), seen | {path})
        elif "info script" in line:
            fail(f"unread use of the script's own path in {path}: {line.strip()}")
        else:
            lines.append(line)
    return lines


lines = expand(Path(arguments.sdc).resolve(), frozenset())
cases = [SCAN_CASE.match(line).group(1) for line in lines if SCAN_CASE.match(line)]
if len(cases) != 1:
    fail(f"{arguments.sdc} holds scan_en by {len(cases)} case analyses, not exactly one")
if arguments.scan_free:
    lines = [line for line in lines if not SCAN_CASE.match(line)]
Path(arguments.output).write_text("\n".join(lines) + "\n")
print(cases[0])
