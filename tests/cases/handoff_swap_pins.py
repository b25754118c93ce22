#!/usr/bin/env python3
"""Copy of the pin order file with m_axis_tdata[40] and m_axis_tdata[41] swapped."""

import sys
from pathlib import Path

source, target = sys.argv[1:3]
lines = Path(source).read_text().splitlines(keepends=True)
rows = {line.split("\t")[1]: index for index, line in enumerate(lines)
        if "\t" in line and not line.startswith(("#", "order\t"))}
if "m_axis_tdata[40]" not in rows or "m_axis_tdata[41]" not in rows:
    sys.exit(f"m_axis_tdata[40] or [41] is not in {source}")
first, second = rows["m_axis_tdata[40]"], rows["m_axis_tdata[41]"]
lines[first] = lines[first].replace("\tm_axis_tdata[40]\t", "\tm_axis_tdata[41]\t")
lines[second] = lines[second].replace("\tm_axis_tdata[41]\t", "\tm_axis_tdata[40]\t")
Path(target).write_text("".join(lines))
print(f"wrote {target} with m_axis_tdata[40] and m_axis_tdata[41] swapped")
