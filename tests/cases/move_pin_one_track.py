#!/usr/bin/env python3
"""Copy of a DEF with s_axis_tdata[6] moved one M5 track east."""

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()

step = re.search(r"^TRACKS X -?\d+ DO \d+ STEP (\d+) LAYER M5 ;", text, re.M)
if not step:
    sys.exit(f"no vertical M5 tracks in {source}")
step = int(step.group(1))

pattern = re.compile(r"(\n    - s_axis_tdata\[6\] .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))", re.S)
text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}", text, 1)
if count != 1:
    sys.exit(f"no placed s_axis_tdata[6] in {source}")
Path(target).write_text(text)
print(f"wrote {target} with s_axis_tdata[6] moved {step} DEF units east")
