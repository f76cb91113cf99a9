#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list.

Usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef

The ECO stage's repair passes read the routed top's SPEF over placement estimates of every net;
a net that an earlier pass added or gave other pins must keep its estimate, so its stale routed
parasitics are left out here. Names are compared without their escape characters, since the
database writes g_slice\\[2\\].u_dfi_pipe and the SPEF g_slice\\[2\\]\\.u_dfi_pipe. Prints how
many listed nets were found in the SPEF and left out.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, listing, target = sys.argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    dropped = set()
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) < 2:
                    sys.exit(f"spef_drop_nets: unparsed line: {line.strip()}")
                name = plain(names.get(fields[1], fields[1]))
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if skipping:
        sys.exit("spef_drop_nets: the SPEF ends inside a dropped net")
    print(f"spef_drop_nets: {len(dropped)} of {len(wanted)} listed nets left out of {source}")


if __name__ == "__main__":
    main()
