#!/usr/bin/env python3
"""Global-route demand of the top by region and layer, from the router's guide file.

Usage: guide_congestion.py ROUTE_GUIDE NORTH_Y WEST_X [DBU]

Each guide box is a run of global-route cells (gcells) on one layer. A box counts one track of
demand in every gcell it covers, so a net's wire counts once per gcell and layer it crosses and a
via stack once per layer it touches. The report gives, for the north strip (y at or above
NORTH_Y um), the west region (x below WEST_X um) and the south (the rest: over the lanes and
the SRAMs, and the pockets and channels between them), the mean
demand in tracks per gcell on each layer, and the share of the region's gcells whose demand on
that layer reaches half of the layer's tracks in a gcell (the 'busy' share). It reports only;
it fails when it cannot read the file or finds no box.
"""
import re
import sys
from collections import defaultdict

# Track pitch of each routing layer in um (the platform's track definitions)
PITCH = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048,
         "M6": 0.064, "M7": 0.064}
REGIONS = ("north", "west", "south")


def fail(text):
    print(f"FAIL  guides  {text}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: guide_congestion.py ROUTE_GUIDE NORTH_Y WEST_X [DBU]")
    path, north_y, west_x = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    dbu = float(sys.argv[4]) if len(sys.argv) == 5 else 1000.0
    box = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d)$")
    demand = defaultdict(int)
    gcell = None
    boxes = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    parsed = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line in "()":
            continue
        match = box.match(line)
        if not match:
            # A net name stands alone on its line
            if " " in line:
                fail(f"{path} line {number} is neither a net name nor a guide box: {line}")
            continue
        x0, y0, x1, y1 = (int(v) for v in match.groups()[:4])
        parsed.append((x0, y0, x1, y1, match.group(5)))
        side = min(x1 - x0, y1 - y0)
        gcell = side if gcell is None else min(gcell, side)
    if not parsed or not gcell:
        fail(f"no guide box in {path}")
    for x0, y0, x1, y1, layer in parsed:
        for i in range(x0 // gcell, (x1 + gcell - 1) // gcell):
            for j in range(y0 // gcell, (y1 + gcell - 1) // gcell):
                demand[(layer, i, j)] += 1
        boxes += 1
    xs = [key[1] for key in demand]
    ys = [key[2] for key in demand]
    span_x = range(min(xs), max(xs) + 1)
    span_y = range(min(ys), max(ys) + 1)

    def region(i, j):
        x, y = (i + 0.5) * gcell / dbu, (j + 0.5) * gcell / dbu
        if y >= north_y:
            return "north"
        if x < west_x:
            return "west"
        return "south"

    cells = defaultdict(list)
    for i in span_x:
        for j in span_y:
            cells[region(i, j)].append((i, j))
    size = gcell / dbu
    print(f"info  guides  {path.split('/')[-1]}: {boxes} boxes, gcell {size:.3f} um, "
          f"north strip from y {north_y} um, west region below x {west_x} um")
    for name in REGIONS:
        if not cells[name]:
            fail(f"region {name} has no gcell")
        parts = []
        for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
            tracks = size / PITCH[layer]
            values = [demand.get((layer, i, j), 0) for i, j in cells[name]]
            mean = sum(values) / len(values)
            busy = sum(1 for value in values if value >= tracks / 2) / len(values)
            parts.append(f"{layer} {mean:4.2f} ({100 * busy:4.1f}%)")
        print(f"info  guides  {name:8s} {len(cells[name]):6d} gcells, tracks per gcell (busy): "
              + ", ".join(parts))


if __name__ == "__main__":
    main()
