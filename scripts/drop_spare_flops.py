#!/usr/bin/env python3
"""Copy of a gate netlist without its unused spare flops (spare_*, output open), which no compare point
reads: drop_spare_flops.py IN.v OUT.v"""

import re
import sys

INSTANCE = re.compile(r"^\s*(SDF\w+|DFF\w+)\s+(\\?spare_\S+)\s*\((.*?)\);\n", re.M | re.S)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    kept, dropped = [], 0
    position = 0
    for match in INSTANCE.finditer(text):
        output = re.search(r"\.(QN|Q)\(\s*([^()\s]*)\s*\)", match.group(3))
        net = output.group(2) if output else ""
        if net and len(re.findall(r"[(\s]" + re.escape(net) + r"[)\s,]", text)) > 1:
            continue
        kept.append(text[position:match.start()])
        position = match.end()
        dropped += 1
    kept.append(text[position:])
    with open(sys.argv[2], "w") as target:
        target.write("".join(kept))
    print(f"drop_spare_flops: {dropped} unused spare flops left out of {sys.argv[2]}")


if __name__ == "__main__":
    main()
