#!/usr/bin/env python3
"""Where the detailed router's markers lie: counts of a router DRC report by
type, by layer, and by die region (a grid of cells over the die, in um).

usage: drc_markers.py REPORT [--die W H] [--grid NX NY]

The report is the one that detailed_route writes with -output_drc (or
-drc_report_iter_step). Every marker must have a type, sources and a box; an
unread line inside a marker fails the run.
"""
import argparse
import collections
import re
import sys

BOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)\s*$")


def read_markers(path):
    markers = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            if line.startswith("violation type:"):
                if current is not None:
                    raise SystemExit(f"{path}:{number}: marker without a box")
                current = {"type": line.split(":", 1)[1].strip()}
            elif line.strip().startswith("srcs:"):
                if current is None:
                    raise SystemExit(f"{path}:{number}: sources outside a marker")
                current["srcs"] = line.split(":", 1)[1].split()
            elif line.strip().startswith("bbox"):
                match = BOX.match(line)
                if current is None or match is None:
                    raise SystemExit(f"{path}:{number}: unread box line: {line.rstrip()}")
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                current.update(x=(x1 + x2) / 2, y=(y1 + y2) / 2, layer=match.group(5))
                markers.append(current)
                current = None
            else:
                raise SystemExit(f"{path}:{number}: unread line: {line.rstrip()}")
    if current is not None:
        raise SystemExit(f"{path}: last marker without a box")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--die", nargs=2, type=float, default=(184.68, 277.02))
    parser.add_argument("--grid", nargs=2, type=int, default=(6, 9))
    args = parser.parse_args()
    markers = read_markers(args.report)
    if not markers:
        raise SystemExit(f"{args.report}: no markers read")
    print(f"{len(markers)} markers in {args.report}")
    for title, key in (("type", "type"), ("layer", "layer")):
        counts = collections.Counter(marker[key] for marker in markers)
        print(f"by {title}: " + ", ".join(f"{name} {count}" for name, count in counts.most_common()))
    kinds = collections.Counter()
    for marker in markers:
        nets = [src for src in marker.get("srcs", []) if src.startswith("net:")]
        kinds["two nets" if len(nets) >= 2 else "one net" if nets else "no net"] += 1
        if any(src.startswith("inst:") for src in marker.get("srcs", [])):
            kinds["with a cell"] += 1
        if any(src.startswith("obs:") or src.startswith("blockage") for src in marker.get("srcs", [])):
            kinds["with an obstruction"] += 1
    print("by sources: " + ", ".join(f"{name} {count}" for name, count in kinds.most_common()))
    width, height = args.die
    columns, rows = args.grid
    grid = [[0] * columns for _ in range(rows)]
    for marker in markers:
        column = min(columns - 1, max(0, int(marker["x"] / width * columns)))
        row = min(rows - 1, max(0, int(marker["y"] / height * rows)))
        grid[row][column] += 1
    print(f"by region, {columns} x {rows} cells of {width / columns:.1f} x {height / rows:.1f} um, north on top:")
    print("      " + "".join(f"{f'x{column * width / columns:.0f}':>8}" for column in range(columns)))
    for row in reversed(range(rows)):
        print(f"y{row * height / rows:>4.0f} " + "".join(f"{grid[row][column]:>8}" for column in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
