#!/usr/bin/env python3
"""Starting utilization of an outline: synthesized cell area over the core area outside the macros"""

import argparse

from figures import fail, macro_area, read_cell_usage, read_tcl_numbers, standard_cell_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell usage report of the synthesis")
    parser.add_argument("--outline", required=True, help="Tcl file that sets core_width and core_height (um)")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--macro-count", required=True, help="NAME=N,NAME=N")
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--aspect", type=float, nargs=2, default=[1.9, 2.1], help="lowest and highest width over height")
    args = parser.parse_args()

    outline = read_tcl_numbers(args.outline)
    if "core_width" not in outline or "core_height" not in outline:
        fail(f"{args.outline} sets no core_width and core_height (um)")
    width = outline["core_width"]
    height = outline["core_height"]

    cells, _ = read_cell_usage(args.cells)
    cell_area = standard_cell_area(cells)
    macros = macro_area(args.macro_lef, args.macro_count)
    free = width * height - macros
    if free <= 0:
        fail(f"the macros ({macros:.0f} um2) fill the core of {width} x {height} um")
    utilization = cell_area / free
    aspect = width / height

    print(f"core {width:.3f} x {height:.3f} um, macros {macros:.1f} um2, cells {cell_area:.1f} um2")
    print(f"starting utilization {100 * utilization:.2f}% (target {100 * args.target:.1f}%), "
          f"width over height {aspect:.3f}")
    if abs(utilization - args.target) > args.tolerance:
        fail(f"utilization {100 * utilization:.2f}% is off the target {100 * args.target:.1f}% "
             f"by more than {100 * args.tolerance:.1f} points")
    if not args.aspect[0] <= aspect <= args.aspect[1]:
        fail(f"width over height {aspect:.3f} is outside {args.aspect[0]} to {args.aspect[1]}")


if __name__ == "__main__":
    main()
