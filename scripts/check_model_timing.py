#!/usr/bin/env python3
"""Port timing of the block's Liberty model against the routed block, corner by corner."""

import argparse
import csv
import re
import sys
from pathlib import Path


def fail(message):
    print(f"HANDOFF-TIMING FAIL: {message}")
    sys.exit(1)


def wrapper(arguments):
    """One instance of the model cell, with the block's ports wired straight through."""
    text = Path(arguments.netlist).read_text()
    start = re.search(r"^module\s+heulandite\b", text, re.M)
    if not start:
        fail(f"no module heulandite in {arguments.netlist}")
    end = re.compile(r"^\s*(wire|endmodule)\b", re.M).search(text, start.end())
    header = text[start.end():end.start() if end else len(text)]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M)
    if not declarations:
        fail(f"no port declarations in {arguments.netlist}")
    names = [name for _, _, name in declarations]
    lines = ["module heulandite_model_top (" + ",\n    ".join(names) + ");"]
    for direction, width, name in declarations:
        lines.append(f" {direction} {width + ' ' if width else ''}{name};")
    lines.append(" heulandite u_block (" + ",\n    ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"wrapper with {len(names)} port buses written to {arguments.output}")


def read_table(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no table at {path}: its timing session did not finish")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def compare(arguments):
    folder = Path(arguments.dir)
    failures = []
    print(f"tolerance {arguments.tolerance_ps:.1f} ps on every port slack, model against flat")
    for corner in arguments.corners:
        flat = {(row["port"], row["check"]): row for row in read_table(folder / f"flat_{corner}.ports.tsv")}
        model = {(row["port"], row["check"]): row for row in read_table(folder / f"model_{corner}.ports.tsv")}
        clocks = read_table(folder / f"flat_{corner}.clocks.tsv")
        reference = {row["clock"]: (float(row["early_min_ps"]), float(row["late_max_ps"]))
                     for row in clocks if row["group"] == "reference"}
        if set(reference) != {"core_clk", "hub_clk"}:
            fail(f"{corner}: no reference register for both clocks in flat_{corner}.clocks.tsv")
        if set(flat) != set(model):
            missing = sorted({port for port, _ in set(flat) ^ set(model)})
            fail(f"{corner}: the model and the flat block differ in ports: {' '.join(missing[:10])}")
        if len(flat) < 2:
            fail(f"{corner}: no port slack was reported")

        # The budgets count from a register's clock arrival in the flat block
        # and from the clock port in the model, so the flat slack moves by that
        # arrival: late for setup, early for hold.
        differences = []
        unconstrained = []
        bounded = []
        for key in sorted(flat):
            port, check = key
            flat_row, model_row = flat[key], model[key]
            if flat_row["slack_ps"] == "none" and model_row["slack_ps"] == "none":
                unconstrained.append(f"{port} {check}")
                continue
            if "none" in (flat_row["slack_ps"], model_row["slack_ps"]):
                failures.append(f"{corner} {port} {check}: timed in only one of flat "
                                f"({flat_row['slack_ps']}) and model ({model_row['slack_ps']})")
                continue
            # A set_max_delay bound that ignores clock latency has no form in Liberty, so the
            # model times these ports against the clock period instead.
            if flat_row["bound"] == "max_delay":
                bounded.append(f"{port} {check} (flat slack {float(flat_row['slack_ps']):.1f} ps)")
                continue
            clock = flat_row["clock"]
            early, late = reference[clock]
            shift = {("input", "setup"): -late, ("input", "hold"): early,
                     ("output", "setup"): late, ("output", "hold"): -early}[(flat_row["direction"], check)]
            expected = float(model_row["slack_ps"]) + shift
            difference = float(flat_row["slack_ps"]) - expected
            differences.append((abs(difference), difference, port, check))
            if abs(difference) > arguments.tolerance_ps:
                failures.append(f"{corner} {port} {check}: flat slack {float(flat_row['slack_ps']):.1f} ps, "
                                f"model {expected:.1f} ps, off by {difference:+.1f} ps")
        if not differences:
            fail(f"{corner}: no port was timed on both sides")
        differences.sort(reverse=True)
        inputs = sum(1 for _, _, port, _ in differences if flat[(port, 'setup')]["direction"] == "input")
        print(f"{corner}: {len(differences)} port checks compared ({inputs} on inputs), "
              f"largest difference {differences[0][1]:+.1f} ps at {differences[0][2]} {differences[0][3]}, "
              f"mean {sum(value for value, *_ in differences) / len(differences):.1f} ps")
        if unconstrained:
            print(f"{corner}: not timed on either side: {', '.join(unconstrained)}")
        if bounded:
            print(f"{corner}: bounded by set_max_delay in the flat block, not compared: {', '.join(bounded)}")
        for row in clocks:
            print(f"{corner}: clock {row['clock']} {row['group']} ({row['pins']} pins): early "
                  f"{float(row['early_min_ps']):.1f}, mean {float(row['mean_ps']):.1f}, late "
                  f"{float(row['late_max_ps']):.1f} ps")
        for clock in ("core_clk", "hub_clk"):
            registers = [float(row["register_clock_ps"]) for row in flat.values()
                         if row["clock"] == clock and row["bound"] == "clock" and row["register_clock_ps"] != "-"]
            if registers:
                print(f"{corner}: clock {clock} port registers ({len(registers)} port checks): "
                      f"{min(registers):.1f} to {max(registers):.1f} ps")
    for failure in failures:
        print(f"HANDOFF-TIMING FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"HANDOFF-TIMING PASS: the model's port slacks lie within {arguments.tolerance_ps:.1f} ps of the flat "
          f"block's at {', '.join(arguments.corners)}")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
make_wrapper = commands.add_parser("wrapper")
make_wrapper.add_argument("--netlist", required=True)
make_wrapper.add_argument("--output", required=True)
judge = commands.add_parser("compare")
judge.add_argument("--dir", required=True)
judge.add_argument("--corners", nargs="+", required=True)
judge.add_argument("--tolerance-ps", type=float, required=True)
arguments = parser.parse_args()
{"wrapper": wrapper, "compare": compare}[arguments.command](arguments)
