#!/usr/bin/env python3
"""Counts standard cells by threshold flavour in the final netlists of byte_lane and lobsterpot_phy."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(\w+)$")
# Fill, tap and decap cells carry no logic and stay out of the share.
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_\w+$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter"}
MODULE = re.compile(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?\(.*?\);(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", re.S)


class Unreadable(Exception):
    pass


def read_modules(path):
    """{module: Counter of instantiated cell or module names}"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if text.count("endmodule") != len(re.findall(r"\bmodule\b", text)):
        raise Unreadable(f"cannot read {path}: a module without endmodule")
    modules = {}
    for match in MODULE.finditer(text):
        cells = Counter()
        for statement in match.group(2).split(";"):
            if not statement.strip():
                continue
            instance = INSTANCE.match(statement)
            if instance is None or instance.group(1) in KEYWORDS:
                if statement.split()[0] not in KEYWORDS:
                    raise Unreadable(f"cannot read {path}: unreadable statement '{' '.join(statement.split())[:80]}'")
                continue
            cells[instance.group(1)] += 1
        modules[match.group(1)] = cells
    if not modules:
        raise Unreadable(f"cannot read {path}: no module")
    return modules


def flatten(modules, name, seen=()):
    """Leaf cells below module name, nested modules of the same file expanded"""
    if name in seen:
        raise Unreadable(f"module {name} instantiates itself")
    leaves = Counter()
    for cell, count in modules[name].items():
        if cell in modules:
            for leaf, inner in flatten(modules, cell, seen + (name,)).items():
                leaves[leaf] += count * inner
        else:
            leaves[cell] += count
    return leaves


def top_module(modules, path):
    instantiated = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise Unreadable(f"cannot read {path}: {len(tops)} top modules")
    return tops[0]


def classify(leaves, path):
    """Counts by flavour, physical-only cells, and other instances (macros, partitions)"""
    flavours = Counter()
    physical = 0
    others = Counter()
    for cell, count in leaves.items():
        kit = KIT_CELL.match(cell)
        if PHYSICAL_ONLY.match(cell):
            physical += count
        elif kit is None:
            others[cell] += count
        elif kit.group(1) in FLAVOURS:
            flavours[FLAVOURS[kit.group(1)]] += count
        else:
            raise Unreadable(f"cannot read {path}: {cell} has no known threshold flavour")
    if sum(flavours.values()) == 0:
        raise Unreadable(f"cannot read {path}: no standard cell")
    return flavours, physical, others


def share(flavours):
    return 100.0 * flavours["SLVT"] / sum(flavours.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane", help="final Verilog netlist of byte_lane")
    parser.add_argument("top", help="final Verilog netlist of lobsterpot_phy")
    parser.add_argument("--limit", type=float, default=35.0, help="SLVT share limit, percent of cells")
    args = parser.parse_args()

    try:
        lane_modules = read_modules(args.lane)
        lane_name = top_module(lane_modules, args.lane)
        lane, lane_physical, lane_others = classify(flatten(lane_modules, lane_name), args.lane)
        top_modules = read_modules(args.top)
        top_name = top_module(top_modules, args.top)
        top_leaves = flatten(top_modules, top_name)
        copies = top_leaves.pop(lane_name, 0)
        if copies == 0:
            raise Unreadable(f"cannot read {args.top}: no instance of {lane_name}")
        top, top_physical, top_others = classify(top_leaves, args.top)
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1

    block = Counter()
    for name in FLAVOURS.values():
        block[name] = copies * lane[name] + top[name]
    excluded = [f"{copies} {lane_name}"] + [f"{count} {cell}" for cell, count in sorted(top_others.items())]

    rows = [
        (lane_name, lane, lane_physical, ", ".join(f"{n} {c}" for c, n in sorted(lane_others.items())) or "none"),
        (f"{top_name}, own cells", top, top_physical, ", ".join(excluded)),
        (f"block ({copies} lanes and top)", block, copies * lane_physical + top_physical, ""),
    ]
    print(f"{'level':<32}{'RVT':>9}{'LVT':>9}{'SLVT':>9}{'cells':>9}{'SLVT share':>12}{'physical':>10}  excluded")
    for name, counts, physical, others in rows:
        total = sum(counts[flavour] for flavour in FLAVOURS.values())
        print(f"{name:<32}{counts['RVT']:>9,}{counts['LVT']:>9,}{counts['SLVT']:>9,}{total:>9,}"
              f"{share(counts):>11.2f}%{physical:>10,}  {others}")
    if copies * lane_physical + top_physical == 0:
        print("The netlists hold no physical-only cells (fill, tap, decap). Any found are counted apart and left out of the share.")
    else:
        print("Physical-only cells (fill, tap, decap) are counted apart and left out of the share.")

    block_share = share(block)
    verdict = "PASS" if block_share <= args.limit else "FAIL"
    print(f"{verdict}  SLVT share of the block {block_share:.2f}% of {sum(block.values()):,} cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
