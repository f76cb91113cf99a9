#!/usr/bin/env python3
"""Detailed-router violations of the top by region and layer, from a router report.

Usage: drc_regions.py DRC_REPORT NORTH_Y WEST_X

Reads the violations that the detailed router writes after a pass (-output_drc with
-drc_report_iter_step) and counts them in the north strip (centre at or above NORTH_Y um), the
west region (centre west of WEST_X um) and the south (the rest), by layer and by type, with the
densest 20 um squares. It reports only; it fails when it cannot read the report or meets a
violation without its box.
"""
import re
import sys
from collections import Counter

REGIONS = ("north", "west", "south")


def fail(text):
    print(f"FAIL  drc  {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: drc_regions.py DRC_REPORT NORTH_Y WEST_X")
    path, north_y, west_x = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    kind = None
    boxes = 0
    types = 0
    by_region = Counter()
    by_layer = Counter()
    by_type = Counter()
    squares = Counter()
    box = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
    for number, line in enumerate(text.splitlines(), 1):
        match = re.match(r"\s*violation type: (.*)", line)
        if match:
            if kind is not None:
                fail(f"{path} line {number}: violation before it without a box")
            kind = match.group(1).strip()
            types += 1
            continue
        match = box.search(line)
        if match:
            if kind is None:
                fail(f"{path} line {number}: box without a violation type")
            x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            region = "north" if y >= north_y else "west" if x < west_x else "south"
            by_region[region] += 1
            by_layer[(region, match.group(5))] += 1
            by_type[(region, kind)] += 1
            squares[(int(x // 20) * 20, int(y // 20) * 20)] += 1
            boxes += 1
            kind = None
    if kind is not None or boxes != types:
        fail(f"{path}: {types} violations but {boxes} boxes")
    print(f"info  drc  {path.split('/')[-1]}: {boxes} violations, north strip from y {north_y} um, "
          f"west region below x {west_x} um")
    for region in REGIONS:
        share = 100.0 * by_region[region] / boxes if boxes else 0.0
        layers = ", ".join(f"{layer} {count}" for (name, layer), count
                           in sorted(by_layer.items(), key=lambda item: -item[1]) if name == region)
        kinds = ", ".join(f"{name2} {count}" for (name, name2), count
                          in sorted(by_type.items(), key=lambda item: -item[1])[:50] if name == region)
        print(f"info  drc  {region:6s} {by_region[region]:6d} ({share:4.1f}%)  layers: {layers or '-'}")
        print(f"info  drc  {region:6s} types: {kinds or '-'}")
    for (x, y), count in squares.most_common(5):
        print(f"info  drc  square x {x}-{x + 20} um, y {y}-{y + 20} um: {count}")


if __name__ == "__main__":
    main()
