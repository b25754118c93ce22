#!/usr/bin/env python3
"""M6 and M7 use per gcell row at the central channel's edges and across the tier gap, from global-route guides."""

import argparse
import re
import sys

import numpy as np

# Net-to-strap clearance added to a strap's half width, as in the M6 band count of the global route stage
CLEARANCE_NM = 72


def read_def(path):
    """Tracks, straps on M6 and M7, and the page-buffer macros' origins."""
    tracks = {}
    straps = {"M6": [], "M7": []}
    macros = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("TRACKS"):
                match = re.match(r"TRACKS ([XY]) (\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
                axis, start, count, step, layer = match.groups()
                if layer in ("M6", "M7"):
                    tracks[(layer, axis)] = int(start) + int(step) * np.arange(int(count))
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("END SPECIALNETS"):
                section = None
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "special":
                match = re.search(r"(M6|M7) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    layer, width = match.group(1), int(match.group(2))
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    straps[layer].append((width, x0, y0, x1, y1))
            elif section == "components" and " fakeram7_256x256 " in line:
                match = re.search(r"\( (\d+) (\d+) \)", line)
                macros.append((int(match.group(1)), int(match.group(2))))
    if ("M6", "Y") not in tracks or ("M7", "X") not in tracks:
        sys.exit(f"{path}: no M6 or M7 tracks")
    if not macros:
        sys.exit(f"{path}: no page-buffer macros")
    return tracks, straps, macros


def free_tracks(positions, straps, along, gcell, count, width_nm):
    """Free tracks per gcell: a track is taken where a strap lies within its clearance."""
    taken = np.zeros(len(positions), bool)
    for width, x0, y0, x1, y1 in straps:
        low, high = (min(y0, y1), max(y0, y1)) if along == "x" else (min(x0, x1), max(x0, x1))
        half = width / 2 + width_nm / 2 + CLEARANCE_NM
        taken |= (positions > low - half) & (positions < high + half)
    free = np.zeros(count, int)
    cells = positions // gcell
    for cell, busy in zip(cells, taken):
        if cell < count and not busy:
            free[cell] += 1
    return free


def read_guides(path, gcell, rows, columns):
    """Gcell edges that each net's M6 (east-west) and M7 (north-south) guides cross."""
    m6 = np.zeros((rows, columns - 1), int)
    m7 = np.zeros((rows - 1, columns), int)
    net_m6 = set()
    net_m7 = set()

    def flush():
        for row, column in net_m6:
            m6[row, column] += 1
        for row, column in net_m7:
            m7[row, column] += 1
        net_m6.clear()
        net_m7.clear()

    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                flush()
                continue
            if len(fields) != 5 or fields[4] not in ("M6", "M7"):
                continue
            x0, y0, x1, y1 = (int(value) // gcell for value in fields[:4])
            x1 -= 1
            y1 -= 1
            if fields[4] == "M6":
                for row in range(y0, y1 + 1):
                    for column in range(x0, x1):
                        net_m6.add((row, column))
            else:
                for column in range(x0, x1 + 1):
                    for row in range(y0, y1):
                        net_m7.add((row, column))
    flush()
    return m6, m7


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--gcell", type=int, default=570, help="gcell size in DEF units")
    parser.add_argument("--macro-size", type=float, nargs=2, default=[33.25, 84.0], metavar=("W", "H"))
    parser.add_argument("--adjustment", type=float, default=0.1, help="global-route capacity adjustment on M6 and M7")
    parser.add_argument("--turn", type=int, default=4, help="gcell columns on each side of a channel edge read for M7")
    parser.add_argument("--rows", help="write every gcell row to this file")
    args = parser.parse_args()

    tracks, straps, macros = read_def(args.def_file)
    gcell = args.gcell
    die_x = int(tracks[("M7", "X")][-1]) + 64
    die_y = int(tracks[("M6", "Y")][-1]) + 64
    rows = die_y // gcell + 1
    columns = die_x // gcell + 1
    m6_free = free_tracks(tracks[("M6", "Y")], straps["M6"], "x", gcell, rows, 64)
    m7_free = free_tracks(tracks[("M7", "X")], straps["M7"], "y", gcell, columns, 64)
    m6, m7 = read_guides(args.guide, gcell, rows, columns)
    if not m6.any() or not m7.any():
        sys.exit(f"{args.guide}: no M6 or M7 guide spans two gcells")

    # macro columns, the widest channel between them, and the tier gap
    width = int(args.macro_size[0] * 1000)
    height = int(args.macro_size[1] * 1000)
    spans = []
    for x, _ in sorted(macros):
        if spans and x <= spans[-1][1] + 1:
            spans[-1][1] = max(spans[-1][1], x + width)
        else:
            spans.append([x, x + width])
    channels = [(spans[i][1], spans[i + 1][0]) for i in range(len(spans) - 1)]
    west, east = max(channels, key=lambda channel: channel[1] - channel[0])
    tiers = sorted({y for _, y in macros})
    gap = (tiers[0] + height, tiers[-1])
    edges = {"west": west // gcell, "east": east // gcell}
    print(f"central channel {west / 1000:.2f} to {east / 1000:.2f} um, tier gap {gap[0] / 1000:.2f} to "
          f"{gap[1] / 1000:.2f} um, gcell {gcell / 1000:.2f} um, {rows} rows")

    def capacity(free):
        return np.floor(free * (1 - args.adjustment)).astype(int)

    # every row: M6 across each edge, M7 in the turn columns beside it
    lines = ["row y_um m6_free m6_cap m6_west m6_east m7_cap_west m7_west m7_cap_east m7_east m6_row_max m6_row_over"]
    records = []
    for row in range(rows):
        record = {"row": row, "y": (row + 0.5) * gcell / 1000, "m6_free": m6_free[row],
                  "m6_cap": capacity(m6_free[row])}
        for side, column in edges.items():
            record[f"m6_{side}"] = m6[row, column - 1:column + 1].max()
            window = slice(max(column - args.turn, 0), min(column + args.turn + 1, columns))
            record[f"m7_{side}"] = m7[min(row, rows - 2), window].sum()
            record[f"m7_cap_{side}"] = capacity(m7_free[window]).sum()
        record["m6_max"] = m6[row].max()
        record["m6_over"] = int((m6[row] > record["m6_cap"]).sum())
        records.append(record)
        lines.append(f"{row} {record['y']:.2f} {record['m6_free']} {record['m6_cap']} {record['m6_west']} "
                     f"{record['m6_east']} {record['m7_cap_west']} {record['m7_west']} {record['m7_cap_east']} "
                     f"{record['m7_east']} {record['m6_max']} {record['m6_over']}")
    if args.rows:
        with open(args.rows, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # pin bands of each tier and the tier gap
    bands = []
    for name, y in (("south", tiers[0]), ("north", tiers[-1])):
        bands += [(f"{name} read", y + 340, y + 37080), (f"{name} write", y + 37080, y + 76780),
                  (f"{name} control", y + 76780, y + height)]
        if name == "south":
            bands.append(("tier gap", gap[0], gap[1]))
    print(f"{'band':14s} {'rows':>5s} {'M6 free':>8s} {'M6 cap':>7s} {'M6 west':>8s} {'M6 east':>8s} {'of cap':>7s} "
          f"{'rows over':>9s} {'M7 of cap':>9s} {'M7 rows over':>12s}")
    for name, low, high in bands:
        chosen = [r for r in records if low <= r["y"] * 1000 < high]
        cap = sum(r["m6_cap"] for r in chosen)
        west_use = sum(r["m6_west"] for r in chosen)
        east_use = sum(r["m6_east"] for r in chosen)
        over = sum(1 for r in chosen if max(r["m6_west"], r["m6_east"]) > r["m6_cap"])
        m7_share = max(max(r["m7_west"] / max(r["m7_cap_west"], 1), r["m7_east"] / max(r["m7_cap_east"], 1))
                       for r in chosen)
        m7_over = sum(1 for r in chosen if r["m7_west"] > r["m7_cap_west"] or r["m7_east"] > r["m7_cap_east"])
        print(f"{name:14s} {len(chosen):5d} {sum(r['m6_free'] for r in chosen):8d} {cap:7d} {west_use:8d} "
              f"{east_use:8d} {max(west_use, east_use) / max(cap, 1):7.0%} {over:9d} {m7_share:9.0%} {m7_over:12d}")

    # rows of the tier gap along the whole width
    print("tier gap rows, M6 along the gap and M7 across it")
    print(f"{'y um':>7s} {'M6 free':>8s} {'M6 cap':>7s} {'M6 max':>7s} {'M6 mean':>8s} {'edges over':>10s} {'M7 max':>7s}")
    for record in records:
        if gap[0] - 2 * gcell <= record["y"] * 1000 < gap[1] + 2 * gcell:
            row = record["row"]
            print(f"{record['y']:7.2f} {record['m6_free']:8d} {record['m6_cap']:7d} {m6[row].max():7d} "
                  f"{m6[row].mean():8.1f} {record['m6_over']:10d} {m7[min(row, rows - 2)].max():7d}")


if __name__ == "__main__":
    main()
