#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_count.py
# Cell counts and area of a mapped netlist
# ----------------------------------------------------------------------
"""usage: cell_count.py KINDS NETLIST [TEXT...]

KINDS is cell_kinds.txt of the technology set-up (name, kind, area).
Buffers and ties are counted apart, as sign-off counts logic cells.
TEXT lines are printed first, as the run's title.
"""

import collections
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_kinds(path):
    kinds = {}
    with open(path) as stream:
        for line in stream:
            name, kind, area = line.split()
            kinds[name] = (kind, float(area))
    if not kinds:
        sys.exit(f"cell_count: {path} lists no cells")
    return kinds


def read_netlist(path):
    """Instances per master of a flat structural Verilog netlist."""
    masters = collections.Counter()
    with open(path) as stream:
        for line in stream:
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                masters[found.group(1)] += 1
    return masters


def flavour(master):
    found = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return found.group(1) if found else None


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    kinds = read_kinds(sys.argv[1])
    masters = read_netlist(sys.argv[2])
    unknown = sorted(master for master in masters if master not in kinds)
    if unknown:
        sys.exit(f"cell_count: cells without Liberty: {', '.join(unknown[:10])}")
    if not masters:
        sys.exit(f"cell_count: no cell in {sys.argv[2]}")

    count = collections.Counter()
    area = collections.Counter()
    flavours = collections.Counter()
    for master, number in masters.items():
        kind, cell_area = kinds[master]
        count[kind] += number
        area["macro" if kind == "macro" else "cells"] += number * cell_area
        if kind != "macro":
            flavours[flavour(master)] += number
    cells = sum(number for kind, number in count.items() if kind != "macro")
    logic = cells - count["buffer"] - count["tie"]

    for text in sys.argv[3:]:
        print(text)
    print(f"netlist                 {sys.argv[2]}")
    print("")
    print(f"cells                   {cells:8}")
    print(f"buffers                 {count['buffer']:8}")
    print(f"ties                    {count['tie']:8}")
    print(f"logic cells             {logic:8}   (buffers and ties aside)")
    print(f"flops                   {count['flop']:8}")
    print(f"latches                 {count['latch']:8}")
    print(f"clock gates             {count['clock_gate']:8}")
    print(f"macros                  {count['macro']:8}")
    print("")
    print(f"cell area um2           {area['cells']:10.1f}")
    print(f"macro area um2          {area['macro']:10.1f}   (Liberty area)")
    print(f"total area um2          {area['cells'] + area['macro']:10.1f}")
    print("")
    for tag in sorted(flavours):
        print(f"flavour {tag:4}            {flavours[tag]:8}   {100.0 * flavours[tag] / cells:5.1f}%")


if __name__ == "__main__":
    main()
