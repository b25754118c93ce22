#!/usr/bin/env python3
"""Core outline from the synthesized cell area at the starting utilization"""

import argparse
import math

from figures import ceil_to, macro_area, read_cell_usage, snap, standard_cell_area

ROW_UM = 0.270
SITE_UM = 0.054


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell usage report of the synthesis")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--macro-count", required=True, help="NAME=N,NAME=N")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="width over height")
    parser.add_argument("--min-height", type=float, default=0.0, help="least core height in um")
    parser.add_argument("--fixed", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="an outline already fixed, in um; only the utilization is worked out")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells, _ = read_cell_usage(args.cells)
    cell_area = standard_cell_area(cells)
    macros = macro_area(args.macro_lef, args.macro_count)

    # The utilization counts the cells against the core area outside the macros.
    core_area = macros + cell_area / args.utilization
    height = snap(math.sqrt(core_area / args.aspect), ROW_UM)

    # The macro tiers set a least height; the width then gives way and the aspect falls below the aim.
    height = max(height, ceil_to(args.min_height, ROW_UM))
    width = snap(core_area / height, SITE_UM)
    if args.fixed:
        width, height = args.fixed
    utilization = cell_area / (width * height - macros)

    with open(args.output, "w") as out:
        out.write("# Core outline in um, written by scripts/outline.py from the synthesis report; make outline renews it\n")
        out.write(f"# cell area {cell_area:.1f} um2, macro area {macros:.1f} um2, "
                  f"utilization {100 * utilization:.2f}%, width over height {width / height:.3f}\n")
        out.write(f"set core_width {width:.3f}\n")
        out.write(f"set core_height {height:.3f}\n")
        out.write(f"set cell_area {cell_area:.1f}\n")
        out.write(f"set macro_area {macros:.1f}\n")


if __name__ == "__main__":
    main()
