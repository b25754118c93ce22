#!/usr/bin/env python3
"""Copy of the LEF abstract with an M8 obstruction, VSS on M6, an output made an input and a port moved."""

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
changes = 0


def pin_block(name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no pin {name} in {source}")
    return match


def replace_pin(name, edit):
    global text, changes
    match = pin_block(name)
    text = text[:match.start()] + edit(match.group(0)) + text[match.end():]
    changes += 1


def shift_east(block):
    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0 + 0.144:.3f} {y0:.3f} {x1 + 0.144:.3f} {y1:.3f} ;"
    return re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", move, block)


replace_pin("VSS", lambda block: block.replace("LAYER M7 ;", "LAYER M6 ;"))
replace_pin("m_axis_tvalid", lambda block: block.replace("DIRECTION OUTPUT ;", "DIRECTION INPUT ;"))
replace_pin("s_axis_tdata[7]", shift_east)
text, count = re.subn(r"^  OBS\n", "  OBS\n    LAYER M8 ;\n     RECT  0 0 10 10 ;\n", text, count=1, flags=re.M)
if count != 1 or changes != 3:
    sys.exit(f"could not break {source}")
Path(target).write_text(text)
print(f"wrote {target} with an M8 obstruction, VSS on M6, m_axis_tvalid as an input and s_axis_tdata[7] moved east")
