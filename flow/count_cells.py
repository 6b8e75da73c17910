#!/usr/bin/env python3
"""Cell counts of a flat netlist: total, flops, threshold flavours, by PE."""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main(netlist, top):
    counts = collections.Counter()
    by_part = collections.Counter()
    masters = collections.Counter()
    in_top = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = match.groups()
            name = name.lstrip("\\")
            flavour = FLAVOUR.search(master)
            counts["cells"] += 1
            masters[master] += 1
            if not flavour:
                counts["macros"] += 1
                continue
            counts["flavour " + flavour.group(1)] += 1
            if master.startswith(("DFF", "SDF")):
                counts["flops"] += 1
            part = re.match(r"([^.]*\.[^.]*)\.", name)
            by_part[part.group(1) if part and part.group(1).startswith("pe[") else "outside the PEs"] += 1

    standard = counts["cells"] - counts["macros"]
    print(f"cells {counts['cells']}")
    print(f"standard cells {standard}")
    print(f"macros {counts['macros']}")
    print(f"flops {counts['flops']}")
    for flavour in ("R", "L", "SL"):
        share = 100.0 * counts["flavour " + flavour] / max(standard, 1)
        print(f"flavour {flavour} {counts['flavour ' + flavour]} ({share:.1f}%)")
    for part, number in sorted(by_part.items()):
        print(f"part {part} {number}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
