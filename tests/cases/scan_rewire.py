#!/usr/bin/env python3
"""Copies a stitched netlist or chains report with one defect for the scan shift check."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")


def read_chain(report, index):
    elements = []
    inside = False
    with open(report) as handle:
        for line in handle:
            if line.startswith("chain "):
                inside = line.split()[1] == str(index)
            elif inside and line.startswith("  "):
                name, master = line.split()
                elements.append((name, master))
    if not elements:
        sys.exit(f"chain {index} not found in {report}")
    return elements


def instance_span(text, name):
    escaped = re.escape("\\" + name + " ")
    match = re.search(rf"^\s*\w+\s+(?:{escaped}|{re.escape(name)})\s*\(.*?\);", text, re.M | re.S)
    if match is None:
        sys.exit(f"instance {name} not found")
    return match.start(), match.end()


def pin_net(block, pin):
    match = re.search(rf"\.{pin}\(\s*(\\\S+ |[^()\s]+)\s*\)", block)
    if match is None:
        sys.exit(f"no pin {pin} in {block[:80]}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["skip", "tie-out", "off-by-one", "drop-chain"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--report", help="chains report that names the chain's elements")
    parser.add_argument("--chain", type=int, default=0)
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()

    # One flop's SI takes its predecessor's SI, so the chain loses a flop
    if arguments.mode == "skip":
        elements = read_chain(arguments.report, arguments.chain)
        pairs = [(before, after) for before, after in zip(elements, elements[1:])
                 if SCAN_FLOP.match(before[1]) and SCAN_FLOP.match(after[1])]
        if not pairs:
            sys.exit(f"chain {arguments.chain} has no two flops in a row")
        before, after = pairs[len(pairs) // 2]
        start, end = instance_span(text, before[0])
        source = pin_net(text[start:end], "SI").group(1)
        start, end = instance_span(text, after[0])
        block = text[start:end]
        match = pin_net(block, "SI")
        block = block[:match.start(1)] + source + block[match.end(1):]
        text = text[:start] + block + text[end:]
        print(f"SI of {after[0]} now takes {source.strip()}, skipping {before[0]}")

    # The chain's output port is driven by a constant
    elif arguments.mode == "tie-out":
        port = re.escape(f"scan_out[{arguments.chain}]")
        match = re.search(rf"\.A\(\s*([^()]+?)\s*\),\s*\.Y\({port}\)", text)
        if match is None:
            sys.exit(f"no buffer drives scan_out[{arguments.chain}]")
        text = text[:match.start(1)] + "1'b0" + text[match.end(1):]
        print(f"scan_out[{arguments.chain}] now driven from 1'b0")

    # Report: the chain's length one flop too long
    elif arguments.mode == "off-by-one":
        pattern = rf"^(chain {arguments.chain} .* flops )(\d+)"
        match = re.search(pattern, text, re.M)
        if match is None:
            sys.exit(f"chain {arguments.chain} not found")
        text = text[:match.start(2)] + str(int(match.group(2)) + 1) + text[match.end(2):]
        print(f"chain {arguments.chain} reported with {int(match.group(2)) + 1} flops")

    # Report: the chain and its elements left out
    else:
        match = re.search(rf"^chain {arguments.chain} .*?(?=^chain |^total )", text, re.M | re.S)
        if match is None:
            sys.exit(f"chain {arguments.chain} not found")
        text = text[:match.start()] + text[match.end():]
        print(f"chain {arguments.chain} left out of the report")

    with open(arguments.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
