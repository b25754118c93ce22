#!/usr/bin/env python3
"""Mutants drawn in the RTL lines that ECO 2's patch adds or changes, each run against the patched bench."""
import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json of the patched copy")
parser.add_argument("--patch", required=True, help="the RTL patch")
parser.add_argument("--out", required=True)
parser.add_argument("--count", type=int, default=24)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--jobs", type=int, default=3, help="mutants built and run at once")
parser.add_argument("--cpus", default="0-2", help="CPU list for taskset")
parser.add_argument("--build-threads", type=int, default=2)
parser.add_argument("--first", nargs="*", default=[], help="runs to try ahead of the others, by name")
parser.add_argument("--verilator", default="verilator")
parser.add_argument("--build-timeout", type=float, default=1800.0)
parser.add_argument("--cflags", default="", help="C++ options of the bench build, such as -O0")
parser.add_argument("--run-timeout", type=float, help="seconds for one run; the design's bench seconds by default")
parser.add_argument("--reuse", help="an earlier output folder whose benches are taken where their inputs match")
parser.add_argument("--points", nargs="*", default=[], help="these points (P001 and so on) in place of the draw")
parser.add_argument("--list", action="store_true", help="write the mutation points and the draw, then stop")
arguments = parser.parse_args()

ROOT = Path.cwd()
OUT = Path(arguments.out)
TAG = "ECO2-MUTANTS"


class CheckError(Exception):
    pass


def fail(message):
    print(f"{TAG} ERROR: {message}", flush=True)
    sys.exit(1)


# design description

design = json.loads(Path(arguments.design).read_text())
rtl_paths = [Path(path) for path in design["files"]]
bench = design["bench"]
bench_paths = [Path(path) for path in bench["files"]]
macro_paths = sorted(Path("macros").glob("*.sv"))
period_ns = design["clocks"][0]["period_ns"]
run_timeout = arguments.run_timeout or float(bench.get("seconds") or 40)
for path in rtl_paths + bench_paths + macro_paths:
    if not path.is_file():
        fail(f"{path} is missing")
for paths in (rtl_paths, bench_paths):
    if len({path.name for path in paths}) != len(paths):
        fail("two source files share a name")

runs = [(",".join(argument.lstrip("+") for argument in plusargs.split()), plusargs.split())
        for plusargs in bench["plusargs"]]
for name in arguments.first:
    if name not in [run_name for run_name, _ in runs]:
        fail(f"no run named {name} in {arguments.design}")
runs.sort(key=lambda run: arguments.first.index(run[0]) if run[0] in arguments.first else len(arguments.first))


# patch: the added or changed lines of each file, with their numbers in the patched copy

def added_lines(patch_path):
    lines = Path(patch_path).read_text().splitlines()
    added = {}
    position = 0
    while position < len(lines):
        line = lines[position]
        if line.startswith("--- ") and position + 1 < len(lines) and lines[position + 1].startswith("+++ "):
            target = lines[position + 1][4:].split("\t")[0].strip()
            current = target.split("/", 1)[1]
            added.setdefault(current, [])
            position += 2
            continue
        hunk = re.match(r"@@ -\d+(?:,(\d+))? \+(\d+)(?:,(\d+))? @@", line)
        if not hunk:
            if line.startswith("@@"):
                fail(f"unparsed hunk header in {patch_path}: {line}")
            position += 1
            continue
        old_left = int(hunk.group(1) if hunk.group(1) is not None else 1)
        new_left = int(hunk.group(3) if hunk.group(3) is not None else 1)
        number = int(hunk.group(2))
        removed = set()
        plus = []
        position += 1
        while old_left > 0 or new_left > 0:
            if position >= len(lines):
                fail(f"{patch_path} ends inside a hunk")
            body = lines[position]
            position += 1
            if body.startswith("\\"):
                continue
            if body.startswith("-"):
                removed.add(re.sub(r"\s+", "", body[1:]))
                old_left -= 1
            elif body.startswith("+"):
                plus.append((number, body[1:]))
                number += 1
                new_left -= 1
            elif body.startswith(" ") or body == "":
                number += 1
                old_left -= 1
                new_left -= 1
            else:
                fail(f"unparsed line in {patch_path}: {body}")
        # a line that only moved or was realigned inside its hunk is not new logic
        for number_text in plus:
            realigned = re.sub(r"\s+", "", number_text[1]) in removed
            added[current].append((number_text[0], number_text[1], realigned))
    return added


# source model

DECLARATION = re.compile(
    r"^\s*(?:(?:input|output|inout)\s+)?(?:logic|wire|reg|bit)\s+(?:signed\s+)?((?:\[[^\]]+\]\s*)*)"
    r"(\w+)\s*((?:\[[^\]]+\]\s*)*)\s*(?:[;,=)]|$)")
CONSTANT = re.compile(r"^\s*(?:localparam|parameter)\s+(int|bit|logic)?\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*=")
PORT = re.compile(r"^\s*(input|output|inout)\b.*?(\w+)\s*(?:\[[^\]]*\]\s*)*[,)]?\s*(?://.*)?$")


def packed_width(dimensions):
    found = re.findall(r"\[([^\]]+)\]", dimensions)
    if not found:
        return "1"
    if len(found) > 1 or ":" not in found[0]:
        return None
    high, low = (part.strip() for part in found[0].split(":", 1))
    if low != "0":
        return None
    if re.fullmatch(r"\d+", high):
        return str(int(high) + 1)
    minus_one = re.fullmatch(r"(\w+)\s*-\s*1", high)
    if minus_one:
        return minus_one.group(1)
    return f"({high}) + 1"


def code_of(line):
    return line.split("//", 1)[0]


class Source:
    def __init__(self, path):
        self.path = path
        self.lines = path.read_text().splitlines()
        self.modules = []
        self.packages = []
        start = None
        for index, line in enumerate(self.lines):
            found = re.match(r"^\s*(module|package)\s+(\w+)", code_of(line))
            if found:
                start = (found.group(2), index)
            ended = re.match(r"^\s*end(module|package)\b", code_of(line))
            if ended and start:
                (self.modules if ended.group(1) == "module" else self.packages).append((start[0], start[1], index))
                start = None

    def module_at(self, index):
        """The module or package around a line, as (name, first line, last line)."""
        for name, start, end in self.modules + self.packages:
            if start <= index <= end:
                return name, start, end
        raise CheckError(f"{self.path}:{index + 1} is outside every module")


sources = {path.name: Source(path) for path in rtl_paths}
module_names = {name for source in sources.values() for name, _, _ in source.modules}

constants = {}
for source in sources.values():
    for line in source.lines:
        found = CONSTANT.match(code_of(line))
        if found:
            kind, dimensions, name = found.groups()
            constants[name] = "32" if kind == "int" or kind is None and not dimensions else packed_width(dimensions)

integer_constants = {}
for source in sources.values():
    for line in source.lines:
        found = re.match(r"^\s*localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", code_of(line))
        if found:
            integer_constants[found.group(1)] = int(found.group(2))

port_directions = {}
for source in sources.values():
    for name, start, end in source.modules:
        directions = {}
        for line in source.lines[start:end + 1]:
            found = PORT.match(code_of(line))
            if found:
                directions[found.group(2)] = found.group(1)
        port_directions[name] = directions


def declaration(source, index, name):
    """Packed width text and unpacked dimensions of the nearest declaration of name above the line."""
    _, start, end = source.module_at(index)
    order = list(range(index, start - 1, -1)) + list(range(index + 1, end + 1))
    for position in order:
        found = DECLARATION.match(code_of(source.lines[position]))
        if found and found.group(2) == name:
            return packed_width(found.group(1)), found.group(3).strip()
    return None, None


def genvars(source, index):
    _, start, _ = source.module_at(index)
    names = set()
    for line in source.lines[start:index + 1]:
        names.update(re.findall(r"\bgenvar\s+(\w+)", code_of(line)))
    return names


# expressions

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<cast>\d+'(?=\())
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|'[01xXzZ]|\d+)
  | (?P<name>[A-Za-z_][\w$]*(?:::[A-Za-z_][\w$]*)?)
  | (?P<op>===|!==|==|!=|<=|>=|&&|\|\||<<<|>>>|<<|>>|~&|~\||~\^|\^~|\+:|-:|[-+*/%~!&|^<>?:()\[\]{},.])
""", re.X)

BINARY = {"?": 1, "||": 2, "&&": 3, "|": 4, "^": 5, "~^": 5, "^~": 5, "&": 6, "==": 7, "!=": 7, "===": 7,
          "!==": 7, "<": 8, "<=": 8, ">": 8, ">=": 8, "<<": 9, ">>": 9, "<<<": 9, ">>>": 9, "+": 10, "-": 10,
          "*": 11, "/": 11, "%": 11}
ONE_BIT = {"||", "&&", "==", "!=", "===", "!==", "<", "<=", ">", ">="}


class Node:
    def __init__(self, kind, start, end, children=(), text="", width=None):
        self.kind = kind
        self.start = start
        self.end = end
        self.children = list(children)
        self.text = text
        self.width = width

    def walk(self):
        """Every node that can take a mutant: not the array of a select, nor the inside of a cast."""
        yield self
        if self.kind == "cast":
            return
        for child in self.children[1:] if self.kind == "select" else self.children:
            yield from child.walk()


class Expression:
    def __init__(self, text, offset, source, index):
        self.source = source
        self.index = index
        self.line_genvars = genvars(source, index)
        self.tokens = []
        position = 0
        while position < len(text):
            found = TOKEN.match(text, position)
            if not found:
                raise CheckError(f"unparsed text {text[position:]!r}")
            if found.lastgroup != "space":
                self.tokens.append((found.lastgroup, found.group(), offset + found.start(), offset + found.end()))
            position = found.end()
        self.position = 0
        self.root = self.parse(0)
        if self.position != len(self.tokens):
            raise CheckError(f"unparsed text after {self.tokens[self.position - 1][1]!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None, None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None or expected is not None and token[1] != expected:
            raise CheckError(f"expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def parse(self, least):
        left = self.unary()
        while True:
            kind, text, _, _ = self.peek()
            if kind != "op" or text not in BINARY or BINARY[text] < least:
                return left
            self.take()
            if text == "?":
                middle = self.parse(1)
                self.take(":")
                right = self.parse(1)
                width = middle.width if middle.width == right.width else None
                left = Node("ternary", left.start, right.end, [left, middle, right], text, width)
                continue
            right = self.parse(BINARY[text] + 1)
            if text in ONE_BIT:
                width = "1"
            elif text in ("<<", ">>", "<<<", ">>>"):
                width = left.width
            else:
                width = left.width if left.width == right.width else None
            left = Node("binary", left.start, right.end, [left, right], text, width)

    def unary(self):
        kind, text, start, _ = self.peek()
        if kind == "op" and text in ("~", "!", "&", "|", "^", "-", "~&", "~|", "~^"):
            self.take()
            operand = self.unary()
            width = operand.width if text in ("~", "-") else "1"
            return Node("unary", start, operand.end, [operand], text, width)
        return self.primary()

    def primary(self):
        kind, text, start, end = self.take()
        if kind == "op" and text == "(":
            inner = self.parse(0)
            _, _, _, close = self.take(")")
            return Node("paren", start, close, [inner], "()", inner.width)
        if kind == "op" and text == "{":
            parts = [self.parse(0)]
            while self.peek()[1] == ",":
                self.take()
                parts.append(self.parse(0))
            _, _, _, close = self.take("}")
            return Node("concat", start, close, parts, "{}", None)
        if kind == "cast":
            self.take("(")
            inner = self.parse(0)
            _, _, _, close = self.take(")")
            return Node("cast", start, close, [inner], text, text[:-1])
        if kind == "number":
            sized = re.match(r"(\d+)'", text)
            width = sized.group(1) if sized else ("32" if text.isdigit() else None)
            return Node("constant", start, end, [], text, width)
        if kind != "name":
            raise CheckError(f"unexpected {text!r}")
        if text in self.line_genvars:
            node = Node("genvar", start, end, [], text, None)
        elif text in constants:
            node = Node("constant", start, end, [], text, constants[text])
        else:
            width, unpacked = declaration(self.source, self.index, text)
            node = Node("signal", start, end, [], text, width)
            node.unpacked = unpacked
        while self.peek()[1] == "[":
            self.take()
            index = self.parse(0)
            part = None
            if self.peek()[1] in ("+:", "-:", ":"):
                self.take()
                part = self.parse(0)
            _, _, _, close = self.take("]")
            if node.kind == "signal" and getattr(node, "unpacked", ""):
                width = node.width
            elif part is None:
                width = "1"
            else:
                width = part.text if part.kind == "constant" else None
            children = [node, index] + ([part] if part else [])
            node = Node("select", start, close, children, node.text, width)
            node.unpacked = ""
        if self.peek()[1] == ".":
            raise CheckError("field selects are not handled")
        return node


# mutation points

CLOCK = re.compile(r"clk|clock")
# The bench holds scan_en low, so scan_en stuck at 0 is the design as it is.
TIED_LOW = {"scan_en"}

# Points that no input can expose, as (file, line, neighbour or None, change, reason). A drawn one
# is replaced by the next point of the draw, and every one is listed with its reason.
UNREAD_KIND = ("Nothing in the patched RTL reads KIND_NOOP. With either bit inverted the bench builds byte for "
               "byte into the binary built without the mutant (--points P085 P086), so no input can tell them apart.")
SET_ASIDE = [
    ("rtl/hl_pkg.sv", "localparam logic [1:0] KIND_NOOP = 2'd3;", None, "constant 2'd3 bit 0 inverted", UNREAD_KIND),
    ("rtl/hl_pkg.sv", "localparam logic [1:0] KIND_NOOP = 2'd3;", None, "constant 2'd3 bit 1 inverted", UNREAD_KIND),
]


def set_aside_reason(point, source):
    """The reason for setting a point aside; a neighbour, where given, is the line above or below."""
    index = point["line"] - 1
    text = " ".join(point["line_text"].split())
    around = {" ".join(source.lines[position].split()) for position in (index - 1, index + 1)
              if 0 <= position < len(source.lines)}
    for file, line, neighbour, change, reason in SET_ASIDE:
        if (file, line, change) == (point["file"], text, point["change"]) and (neighbour is None or neighbour in around):
            return reason
    return ""


def bit_mask(width, bit):
    return f"({width}'(1) << {bit})"


def pick_bit(width, key):
    if width is None:
        return None
    size = int(width) if width.isdigit() else integer_constants.get(width)
    if size is None:
        return None
    return random.Random(f"{arguments.seed}:{key}").randrange(size)


def value_mutants(text, width, key, label, tied_low=False):
    """One bit of a value of the given width inverted, stuck at 0 or stuck at 1."""
    if width == "1":
        changes = [(f"~({text})", f"{label} inverted"), ("1'b1", f"{label} stuck at 1")]
        if not tied_low:
            changes.insert(1, ("1'b0", f"{label} stuck at 0"))
        return changes
    bit = pick_bit(width, key)
    if bit is None:
        return []
    mask = bit_mask(width, bit)
    return [(f"(({text}) ^ {mask})", f"{label} bit {bit} inverted"),
            (f"(({text}) & ~{mask})", f"{label} bit {bit} stuck at 0"),
            (f"(({text}) | {mask})", f"{label} bit {bit} stuck at 1")]


def constant_mutants(node, text):
    if node.kind == "genvar":
        return [(f"({text} ^ 1)", f"index {text} bit 0 inverted")]
    if node.kind == "cast":
        return [(f"({text} ^ 1'b1)", f"constant {text} inverted")]
    literal = re.fullmatch(r"1'[bB]([01])", text)
    if literal:
        return [(f"1'b{1 - int(literal.group(1))}", f"constant {text} inverted")]
    if node.width is None:
        return []
    if node.width.isdigit() and int(node.width) <= 4:
        return [(f"({text} ^ {node.width}'({1 << bit}))", f"constant {text} bit {bit} inverted")
                for bit in range(int(node.width))]
    if node.width == "32":
        return [(f"({text} ^ 1)", f"constant {text} bit 0 inverted")]
    return []


def expression_mutants(expression, skip_root=False):
    """Operators, signals and constants of one expression, as (start, end, replacement, change, kind)."""
    changes = []
    for node in expression.root.walk():
        if skip_root and node is expression.root:
            continue
        key = f"{expression.source.path.name}:{expression.index}:{node.start}:{node.end}"
        text = expression.line[node.start:node.end]
        found = []
        if node.kind in ("signal", "select"):
            if CLOCK.search(node.text) or node.kind == "signal" and node.unpacked:
                continue
            found = [(*change, "signal") for change in
                     value_mutants(text, node.width, key, text, tied_low=node.text in TIED_LOW)]
        elif node.kind in ("binary", "ternary"):
            found = [(*change, "operator") for change in value_mutants(text, node.width, key, f"`{text}`")]
            # Inverting a one-bit equality or exclusive or is inverting one of its operands, drawn there.
            one_bit = all(child.width == "1" for child in node.children)
            if node.text in ("==", "!=", "^") and node.width == "1" and one_bit:
                found = [change for change in found if not change[1].endswith("inverted")]
        elif node.kind == "unary" and node.text != "~":
            found = [(*change, "operator") for change in value_mutants(text, node.width, key, f"`{text}`")]
        elif node.kind in ("constant", "genvar", "cast"):
            found = [(*change, "constant") for change in constant_mutants(node, text)]
        changes += [(node.start, node.end, replacement, change, kind) for replacement, change, kind in found]
    return changes


def reset_branch(source, index):
    """True when the line sits in the then-branch of an if on a reset."""
    for position in range(index - 1, -1, -1):
        code = code_of(source.lines[position])
        if re.search(r"\belse\b", code) or re.search(r"\balways", code):
            return False
        found = re.search(r"\bif\s*\((.*)\)\s*(?:begin)?\s*$", code)
        if found:
            return bool(re.fullmatch(r"\s*!?\s*\w*rst\w*\s*", found.group(1)))
    return False


def in_always_ff(source, index):
    for position in range(index, -1, -1):
        code = code_of(source.lines[position])
        if re.search(r"\balways_ff\b", code):
            return True
        if re.search(r"\b(always_comb|always|assign|endmodule|module)\b", code):
            return False
    return False


def instance_module(source, index):
    _, start, _ = source.module_at(index)
    for position in range(index - 1, start, -1):
        found = re.match(r"^\s*(\w+)\b", code_of(source.lines[position]))
        if found and found.group(1) in module_names:
            return found.group(1)
    raise CheckError("connection outside an instance")


STRUCTURE = [
    r"",
    r"(?:(?:input|output|inout)\s+)?(?:logic|wire|reg|bit|var)\b[^=]*[;,]?",
    r"\w+\s+\w+\s*[;,]",
    r"for\s*\(\s*genvar\b.*\)\s*begin(?:\s*:\s*\w+)?",
    r"if\s*\(\s*\w+\s*\)\s*begin\s*:\s*\w+",
    r"(?:end\s+)?else\s+begin(?:\s*:\s*\w+)?",
    r"end(?:\s*:\s*\w+)?",
    r"begin",
    r"always_ff\s*@\s*\(\s*posedge\s+\w+\s*\)\s*begin",
    r"always_comb\s+begin",
    r"\w+\s*(?:#\s*\()?\s*",
    r"\w+\s+\w+\s*\(",
    r"\)\s*\w+\s*\(",
    r"\)\s*;",
    r"\.\w+\s*\(\s*\w+\s*\)\s*,?",
    r"endmodule",
]


def line_points(source, index, text):
    """Mutation points of one added line, as (start, end, replacement, change, kind)."""
    code = code_of(text)
    points = []

    def parsed(start, end):
        expression = Expression(code[start:end], start, source, index)
        expression.line = code
        return expression

    assign = re.match(r"^(\s*assign\s+)(.+?)(\s*=\s*)(.+?)\s*;\s*$", code)
    blocking = re.match(r"^(\s*)([\w\[\]]+)(\s*=\s*)(.+?)\s*;\s*$", code)
    nonblocking = re.match(r"^(\s*)([\w\[\]]+)(\s*<=\s*)(.+?)\s*;\s*$", code)
    condition = re.match(r"^(\s*(?:end\s+)?(?:else\s+)?if\s*\()(.+)(\)\s*(?:begin)?\s*)$", code)
    connection = re.match(r"^(\s*\.(\w+)\s*\()(.+)(\)\s*,?\s*)$", code)
    constant = re.match(r"^(\s*(?:localparam|parameter)\b[^=]*=\s*)(.+?)\s*;\s*$", code)
    left = None

    if assign or blocking:
        found = assign or blocking
        left = found
        points += expression_mutants(parsed(found.start(4), found.end(4)))
    elif nonblocking and in_always_ff(source, index):
        left = nonblocking
        start, end = nonblocking.start(4), nonblocking.end(4)
        register = nonblocking.group(2)
        width = parsed(nonblocking.start(2), nonblocking.end(2)).root.width
        expression = parsed(start, end)
        key = f"{source.path.name}:{index}:register"
        if expression.root.kind == "constant":
            # a constant value: one bit of it inverted
            value = code[start:end]
            if width == "1" and re.fullmatch(r"1'[bB][01]|'[01]", value):
                points.append((start, end, f"1'b{1 - int(value[-1])}", f"{register} value {value} inverted",
                               "constant"))
            elif re.fullmatch(r"'[01]", value):
                bit = pick_bit(width, key)
                if bit is not None:
                    points.append((start, end, f"(({value}) ^ {bit_mask(width, bit)})",
                                   f"{register} value {value} bit {bit} inverted", "constant"))
            else:
                points += expression_mutants(expression)
        else:
            points += [(start, end, replacement, change, "register") for replacement, change in
                       value_mutants(code[start:end], width, key, f"register {register}")]
            points += expression_mutants(expression, skip_root=True)
        if reset_branch(source, index):
            points.append((start, end, register, f"lost reset of {register}", "reset"))
    elif constant:
        # a named constant's value, such as a packet kind, with every use of it
        points += expression_mutants(parsed(constant.start(2), constant.end(2)))
    elif condition:
        start, end = condition.start(2), condition.end(2)
        expression = parsed(start, end)
        guard = code[start:end]
        if expression.root.width == "1":
            points += [(start, end, f"~({guard})", f"condition `{guard}` inverted", "condition"),
                       (start, end, "1'b0", f"condition `{guard}` stuck at 0", "condition"),
                       (start, end, "1'b1", f"condition `{guard}` stuck at 1", "condition")]
        points += expression_mutants(expression, skip_root=expression.root.width == "1")
    elif connection:
        module = instance_module(source, index)
        port = connection.group(2)
        direction = port_directions.get(module, {}).get(port)
        if direction is None:
            raise CheckError(f"port {port} of {module} has no direction")
        if direction == "input" and not CLOCK.search(port):
            points += [(start, end, replacement, f"{change} at {module}.{port}", kind) for start, end, replacement,
                       change, kind in expression_mutants(parsed(connection.start(3), connection.end(3)))]
    elif not any(re.fullmatch(pattern, code.strip()) for pattern in STRUCTURE):
        raise CheckError("no rule for this line")

    # an index on the left-hand side, such as a bank number
    if left is not None and "[" in left.group(2):
        target = parsed(left.start(2), left.end(2))
        for node in target.root.walk():
            if node.kind in ("constant", "genvar"):
                points += [(node.start, node.end, replacement, f"{change} on the left-hand side", "index")
                           for replacement, change in constant_mutants(node, code[node.start:node.end])]
    return points


# assertions are not part of the mutated design, so every copy is built without them

def strip_assertions(lines, name):
    kept = list(lines)
    index = 0
    while index < len(kept):
        code = code_of(kept[index])
        if re.search(r"\b(assert|assume|cover)\b", code):
            if not re.match(r"^\s*(?:\w+\s*:\s*)?(?:assert|assume|cover)\s+property\b", code):
                raise CheckError(f"{name}:{index + 1}: an assertion that is not a labelled property")
            depth = 0
            while True:
                code = code_of(kept[index])
                ended = False
                for character in code:
                    depth += character == "("
                    depth -= character == ")"
                    if character == ";" and depth == 0:
                        ended = True
                kept[index] = ""
                index += 1
                if ended:
                    break
                if index >= len(kept):
                    raise CheckError(f"{name}: an assertion runs to the end of the file")
            continue
        index += 1
    return kept


def stripped_line_numbers(lines, name):
    kept = strip_assertions(lines, name)
    return {number for number, (before, after) in enumerate(zip(lines, kept)) if before != after}


# catalogue

try:
    added = added_lines(arguments.patch)
    points = []
    for relative, entries in added.items():
        matches = [path for path in rtl_paths if path.as_posix().endswith("/" + relative) or path.as_posix() == relative]
        if len(matches) != 1:
            fail(f"{relative} of the patch is not one file of {arguments.design}")
        source = sources[matches[0].name]
        stripped = stripped_line_numbers(source.lines, relative)
        for number, text, realigned in entries:
            index = number - 1
            if index >= len(source.lines) or source.lines[index] != text:
                fail(f"{matches[0]}:{number} differs from the patch")
            if index in stripped:
                continue
            try:
                found = line_points(source, index, text)
            except CheckError as error:
                fail(f"{relative}:{number}: {error}: {text.strip()}")
            if realigned:
                continue
            seen = set()
            for start, end, replacement, change, kind in found:
                mutated = text[:start] + replacement + text[end:]
                if mutated in seen or mutated == text:
                    continue
                seen.add(mutated)
                point = {"file": relative, "line": number, "kind": kind, "change": change,
                         "original": text[start:end].strip(), "replacement": replacement, "text": mutated,
                         "path": matches[0], "line_text": text}
                point["set_aside"] = set_aside_reason(point, source)
                points.append(point)
except CheckError as error:
    fail(str(error))

if not points:
    fail(f"no mutation point in {arguments.patch}")

for number, point in enumerate(points, 1):
    point["point"] = f"P{number:03d}"

unused = [entry for entry in SET_ASIDE
          if not any(entry[0] == point["file"] and entry[3] == point["change"] and point["set_aside"]
                     for point in points)]
for entry in unused:
    fail(f"the set-aside point {entry[0]} `{entry[1]}` {entry[3]} matches nothing")

# The seed orders every point, and the first ones that are not set aside are drawn.
order = random.Random(arguments.seed).sample(range(len(points)), len(points))
replaced = [index for index in order[:arguments.count] if points[index]["set_aside"]]
chosen = sorted([index for index in order if not points[index]["set_aside"]][:arguments.count])
if arguments.points:
    named = {point["point"]: index for index, point in enumerate(points)}
    for name in arguments.points:
        if name not in named:
            fail(f"no point {name}")
    replaced = []
    chosen = sorted(named[name] for name in set(arguments.points))
mutants = []
for number, point_index in enumerate(chosen, 1):
    mutant = dict(points[point_index])
    mutant["id"] = f"M{number:02d}"
    mutants.append(mutant)

OUT.mkdir(parents=True, exist_ok=True)
with open(OUT / "points.csv", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["point", "file", "line", "kind", "change", "from", "to", "drawn", "set aside"])
    drawn_points = {mutant["point"]: mutant["id"] for mutant in mutants}
    for point in points:
        writer.writerow([point["point"], point["file"], point["line"], point["kind"], point["change"],
                         point["original"], point["replacement"], drawn_points.get(point["point"], ""),
                         point["set_aside"]])

print(f"{len(points)} mutation points on {sum(len(entries) for entries in added.values())} added lines of "
      f"{len(added)} files, {len(mutants)} drawn with seed {arguments.seed}", flush=True)
for index in replaced:
    point = points[index]
    print(f"{TAG} SET ASIDE {point['point']} {point['file']}:{point['line']} {point['change']}: "
          f"{point['set_aside']}", flush=True)
for mutant in mutants:
    print(f"{mutant['id']} {mutant['point']} {mutant['file']}:{mutant['line']} {mutant['change']}", flush=True)
if arguments.list:
    sys.exit(0)

# The bench is copied once, so that every mutant meets the same bench even if its sources are rebuilt.
bench_folder = OUT / "bench"
if bench_folder.exists():
    shutil.rmtree(bench_folder)
bench_folder.mkdir()
bench_copies = []
bench_digest = hashlib.sha256()
for path in bench_paths:
    shutil.copy2(path, bench_folder / path.name)
    bench_copies.append((bench_folder / path.name).resolve())
    bench_digest.update(path.name.encode() + b"\0" + path.read_bytes())
bench_digest = bench_digest.hexdigest()[:12]


# builds and runs

def run_command(command, log, timeout, cwd):
    """Run one command in its own process group, so that a time-out ends all of it."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def judge(returncode, log):
    text = Path(log).read_text(errors="replace")
    lines = text.splitlines()
    verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    failures = [line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line or "%Fatal" in line
                or "Assertion failed" in line]
    if returncode is None:
        return False, f"hung past {run_timeout:.0f} s"
    if failures:
        return False, failures[0].strip()[:200]
    if returncode != 0:
        return False, f"exit {returncode}"
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return False, "no BENCH PASS at the end"
    return True, "BENCH PASS"


def write_sources(folder, mutant):
    rtl_folder = folder / "rtl"
    rtl_folder.mkdir(parents=True)
    copies = []
    for path in rtl_paths:
        lines = strip_assertions(sources[path.name].lines, path.name)
        if mutant and path == mutant["path"]:
            lines[mutant["line"] - 1] = mutant["text"]
        copy = rtl_folder / path.name
        copy.write_text("\n".join(lines) + "\n")
        copies.append(copy.resolve())
    if mutant:
        (folder / "change.txt").write_text(f"{mutant['file']}:{mutant['line']}\n"
                                           f"- {sources[mutant['path'].name].lines[mutant['line'] - 1]}\n"
                                           f"+ {mutant['text']}\n")
    return copies


def test(mutant):
    """Build one mutant (None for the design as patched) and run the bench until a run fails."""
    name = mutant["id"] if mutant else "baseline"
    folder = OUT / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    result = {"verdict": "error", "run": "", "detail": "", "runs": {}}
    copies = write_sources(folder, mutant)
    build = ["taskset", "-c", arguments.cpus, arguments.verilator, "--binary", "--timing", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
             "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.build_threads),
             *(["-CFLAGS", arguments.cflags] if arguments.cflags else []),
             "--Mdir", str((folder / "obj").resolve()), "--top-module", bench["top"], "-o", "bench",
             *[str(path) for path in macro_paths], *[str(path) for path in copies],
             *[str(path) for path in bench_copies]]
    (folder / "build.cmd").write_text(" ".join(build) + "\n")

    # the same sources and options give the same bench
    digest = hashlib.sha256(verilator_version.encode())
    for before, part in zip(build[3:], build[4:]):
        path = Path(part)
        if before == "--Mdir":
            part = "obj"
        digest.update(path.read_bytes() if path.suffix == ".sv" and path.is_file() else part.encode())
        digest.update(b"\0")
    digest = digest.hexdigest()
    earlier = Path(arguments.reuse or "") / name
    if arguments.reuse and (earlier / "bench").is_file() and (earlier / "inputs.sha256").is_file() \
            and (earlier / "inputs.sha256").read_text().strip() == digest:
        shutil.copy2(earlier / "bench", folder / "bench")
        (folder / "build.log").write_text(f"bench taken from {earlier}, whose inputs are the same\n")
    else:
        try:
            status = run_command(build, folder / "build.log", arguments.build_timeout, ROOT)
        except OSError as error:
            result["detail"] = f"build did not start: {error}"
            return name, result
        binary = folder / "obj" / "bench"
        if status != 0 or not binary.is_file():
            result["detail"] = "build failed" if status is not None else "build timed out"
            return name, result
        shutil.move(binary, folder / "bench")
        shutil.rmtree(folder / "obj")
    (folder / "inputs.sha256").write_text(digest + "\n")
    (folder / "runs").mkdir()
    passed = []
    for run_name, plusargs in runs:
        command = ["taskset", "-c", arguments.cpus, str((folder / "bench").resolve()), "+verilator+seed+1",
                   *plusargs, f"+period_ns={period_ns}"]
        log = folder / "runs" / f"{run_name}.log"
        (folder / "runs" / f"{run_name}.log.cmd").write_text(" ".join(command) + "\n")
        started = time.time()
        try:
            status = run_command(command, log, run_timeout, ROOT)
            ok, detail = judge(status, log)
        except OSError as error:
            result["detail"] = f"{run_name} could not be run: {error}"
            return name, result
        result["runs"][run_name] = (ok, detail, time.time() - started)
        if not ok:
            result.update(verdict="caught", run=run_name, detail=detail)
            if mutant:
                return name, result
        else:
            passed.append(run_name)
    if mutant:
        result.update(verdict="survived", detail=f"{len(passed)} runs passed")
    elif len(passed) == len(runs):
        result.update(verdict="passed", detail=f"{len(passed)} runs passed")
    else:
        result.update(verdict="error")
    return name, result


try:
    verilator_version = subprocess.run([arguments.verilator, "--version"], capture_output=True, text=True,
                                       check=True).stdout
except (OSError, subprocess.CalledProcessError) as error:
    fail(f"{arguments.verilator} does not run: {error}")

started = time.time()
results = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
    futures = [pool.submit(test, None)] + [pool.submit(test, mutant) for mutant in mutants]
    for future in concurrent.futures.as_completed(futures):
        name, result = future.result()
        results[name] = result
        elapsed = (time.time() - started) / 60
        where = f" by {result['run']}" if result["run"] and name != "baseline" else ""
        print(f"[{elapsed:5.1f} min] {name}: {result['verdict']}{where} ({result['detail']})", flush=True)
minutes = (time.time() - started) / 60

baseline = results["baseline"]
baseline_failures = [(run_name, detail) for run_name, (ok, detail, _) in baseline["runs"].items() if not ok]
if baseline["verdict"] != "passed":
    for mutant in mutants:
        if results[mutant["id"]]["verdict"] != "error":
            results[mutant["id"]].update(verdict="error", detail="not judged: the design as patched fails the bench")

with open(OUT / "mutants.csv", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["mutant", "point", "file", "line", "kind", "change", "from", "to", "verdict", "run", "detail"])
    for mutant in mutants:
        result = results[mutant["id"]]
        writer.writerow([mutant["id"], mutant["point"], mutant["file"], mutant["line"], mutant["kind"],
                         mutant["change"], mutant["original"], mutant["replacement"], result["verdict"],
                         result["run"], result["detail"]])

caught = sum(results[mutant["id"]]["verdict"] == "caught" for mutant in mutants)
survivors = [mutant for mutant in mutants if results[mutant["id"]]["verdict"] == "survived"]
errors = [mutant for mutant in mutants if results[mutant["id"]]["verdict"] == "error"]
lines = []
if baseline["verdict"] != "passed":
    detail = "; ".join(f"{run_name}: {detail}" for run_name, detail in baseline_failures) or baseline["detail"]
    lines.append(f"{TAG} ERROR baseline: the design as patched does not pass the bench ({detail})")
for mutant in survivors:
    lines.append(f"{TAG} SURVIVOR {mutant['id']} {mutant['file']}:{mutant['line']} {mutant['change']}")
for mutant in errors:
    lines.append(f"{TAG} ERROR {mutant['id']} {mutant['file']}:{mutant['line']} {mutant['change']}: "
                 f"{results[mutant['id']]['detail']}")
verdict = "PASS" if caught == len(mutants) and baseline["verdict"] == "passed" else "FAIL"
lines.append(f"{TAG} {verdict}: {caught} of {len(mutants)} caught, {len(survivors)} survived, {len(errors)} errors "
             f"(seed {arguments.seed}, {len(points)} points, {len(replaced)} drawn set aside, {len(runs)} runs, "
             f"bench {bench_digest}, {minutes:.1f} min)")
(OUT / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)
sys.exit(0 if verdict == "PASS" else 1)
