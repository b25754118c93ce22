#!/usr/bin/env python3
"""Normalised summary of a LEF abstract, written as a reference or compared with one."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

OPENING = re.compile(r"(MACRO|PIN)\s+\S+|UNITS|PORT|OBS|END(\s+\S+)?")


def fail(message):
    print(f"LEF-ABSTRACT FAIL: {message}")
    sys.exit(1)


def statements(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    result = []
    pending = ""
    # Block openings and END lines carry no semicolon, so they stand on a line of their own.
    for line in text.splitlines():
        line = line.strip()
        if not line:
            continue
        if not pending.strip() and OPENING.fullmatch(line):
            result.append(line.split())
            continue
        pending += " " + line
        while ";" in pending:
            head, pending = pending.split(";", 1)
            result.append(head.split())
    if pending.strip():
        fail(f"unterminated statement '{pending.strip()}' in {path}")
    return result


def units(value, scale):
    number = float(value) * scale
    if abs(number - round(number)) > 1e-6:
        fail(f"coordinate {value} is off the {scale} per um grid")
    return round(number)


# One line per fact: the macro's header, each pin's properties and shapes, and the
# obstructions per layer, every rectangle in database units.
def summarise(path):
    scale = None
    macro = None
    lines = []
    context = []
    layer = None
    for words in statements(path):
        keyword = words[0]
        where = context[-1] if context else None
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS"):
            continue
        if keyword == "DATABASE" and where is None:
            scale = int(float(words[2]))
            lines.append(f"units {scale}")
            continue
        if keyword == "MACRO":
            if macro is not None:
                fail(f"{path} holds more than one macro")
            macro = words[1]
            context.append(("macro", macro))
            lines.append(f"macro name {macro}")
            continue
        if keyword == "END":
            if len(words) == 2 and words[1] == "UNITS":
                continue
            if len(words) == 2 and words[1] == "LIBRARY":
                if context:
                    fail(f"END LIBRARY inside {context[-1]} in {path}")
                context.append(("done", None))
                continue
            if not context:
                fail(f"unmatched END in {path}")
            kind, name = context.pop()
            if len(words) == 2 and kind in ("macro", "pin") and words[1] != name:
                fail(f"END {words[1]} closes {kind} {name} in {path}")
            layer = None
            continue
        if scale is None:
            fail(f"{path} gives no DATABASE MICRONS before its shapes")
        if keyword == "PIN":
            context.append(("pin", words[1]))
            continue
        if keyword in ("PORT", "OBS"):
            context.append((keyword.lower(), where[1] if where else None))
            layer = None
            continue
        if keyword == "LAYER":
            layer = words[1]
            if len(words) > 2:
                fail(f"unread LAYER options {' '.join(words[2:])} in {path}")
            continue
        if keyword == "RECT":
            if len(words) != 5 or layer is None:
                fail(f"unread RECT {' '.join(words[1:])} in {path}")
            x1, y1, x2, y2 = (units(value, scale) for value in words[1:])
            rect = f"{layer} {min(x1, x2)} {min(y1, y2)} {max(x1, x2)} {max(y1, y2)}"
            if where[0] == "port":
                lines.append(f"pin {where[1]} shape {rect}")
            elif where[0] == "obs":
                lines.append(f"obs {rect}")
            else:
                fail(f"RECT outside a port or OBS in {path}")
            continue
        if keyword == "SIZE":
            lines.append(f"size {units(words[1], scale)} {units(words[3], scale)}")
            continue
        # Any other statement is kept word for word under its pin or the macro.
        owner = f"pin {where[1]}" if where and where[0] in ("pin", "port") else "macro"
        if where and where[0] in ("port", "obs"):
            fail(f"unread {keyword} in a {where[0]} of {path}")
        lines.append(f"{owner} {' '.join(words)}")
    if macro is None or context != [("done", None)]:
        fail(f"{path} has no complete macro and END LIBRARY")
    return sorted(set(lines), key=natural), len(lines) - len(set(lines))


def natural(line):
    return [(0, int(word), "") if re.fullmatch(r"-?\d+", word) else (1, 0, word) for word in line.split()]


def digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()[:16]


def describe(lines):
    pins = {line.split()[1] for line in lines if line.startswith("pin ")}
    obstructions = {}
    for line in lines:
        if line.startswith("obs "):
            obstructions[line.split()[1]] = obstructions.get(line.split()[1], 0) + 1
    size = next((line for line in lines if line.startswith("size ")), "size ? ?").split()[1:]
    layers = " ".join(f"{layer} {count}" for layer, count in sorted(obstructions.items()))
    return f"{len(pins)} pins, size {size[0]} x {size[1]}, obstructions per layer: {layers}"


def write(arguments):
    lines, repeated = summarise(arguments.lef)
    if repeated:
        fail(f"{arguments.lef} repeats {repeated} shapes or statements")
    header = [f"# generated by scripts/abstract_summary.py from the LEF abstract of {arguments.release}",
              f"# {describe(lines)}, digest {digest(lines)}"]
    Path(arguments.output).write_text("\n".join(header + lines) + "\n")
    print(f"wrote {arguments.output}: {len(lines)} lines, digest {digest(lines)}")


def read_reference(path):
    text = Path(path).read_text().splitlines()
    match = re.match(r"# generated by .* from the LEF abstract of (.+)$", text[0]) if text else None
    if not match:
        fail(f"{path} does not name its release on the first line")
    lines = [line for line in text if line and not line.startswith("#")]
    if not lines:
        fail(f"{path} holds no summary")
    return match.group(1), lines


def key(line):
    words = line.split()
    return (words[0], words[1] if words[0] == "pin" else "")


def compare(arguments):
    release, reference = read_reference(arguments.reference)
    current, repeated = summarise(arguments.lef)
    print(f"{release}: {describe(reference)}, digest {digest(reference)}")
    print(f"{arguments.lef}: {describe(current)}, digest {digest(current)}")
    differences = []
    if repeated:
        differences.append(f"{arguments.lef} repeats {repeated} shapes or statements")
    old, new = set(reference), set(current)
    for line in sorted(old ^ new, key=lambda line: (key(line), line in new, natural(line))):
        side = f"only in {release}" if line in old else "only in the new abstract"
        differences.append(f"{line}: {side}")
    pins = {key(line) for line in old ^ new if line.startswith("pin ")}
    for difference in differences:
        print(f"LEF-ABSTRACT DIFFERENCE: {difference}")
    summary = f"{len(differences)} differences from {release} on {len(pins)} pins"
    if differences and arguments.require_equal:
        fail(f"{summary}, and the abstract must equal it")
    if differences:
        print(f"LEF-ABSTRACT DIFFERS: {summary}; each one needs a note for the top")
    else:
        print(f"LEF-ABSTRACT EQUAL: {arguments.lef} equals the abstract of {release}")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
writer = commands.add_parser("write")
writer.add_argument("--lef", required=True)
writer.add_argument("--release", required=True)
writer.add_argument("-o", "--output", required=True)
checker = commands.add_parser("compare")
checker.add_argument("--lef", required=True)
checker.add_argument("--reference", required=True)
checker.add_argument("--require-equal", action="store_true")
arguments = parser.parse_args()
{"write": write, "compare": compare}[arguments.command](arguments)
