#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF, against an upper limit."""

import argparse
import collections
import os
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# Fill, decap and taps carry no logic, and the taps are all RVT
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"FAIL slvt_share: {message}")
    sys.exit(1)


def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        statement = ""
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        fail(f"{path}:{number}: cannot read '{line.strip()}'")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                fail(f"{path}:{number}: cannot read a component")
            masters.append(fields[2])
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if inside:
        fail(f"{path} ends inside its COMPONENTS section")
    if len(masters) != declared:
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def netlist_masters(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("layout", help="a DEF or a flat Verilog netlist")
    arguments = parser.parse_args()

    path = arguments.layout
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    masters = def_masters(path) if path.endswith(".def") else netlist_masters(path)

    counts = collections.Counter()
    for master in masters:
        flavour = FLAVOUR.search(master)
        if not flavour:
            counts["macro"] += 1
        elif PHYSICAL.match(master):
            counts["physical"] += 1
        else:
            counts[flavour.group(1)] += 1
    cells = counts["R"] + counts["L"] + counts["SL"]
    if cells == 0:
        fail(f"{path} has no standard cells")

    share = 100.0 * counts["SL"] / cells
    print(f"slvt_share: {path}: {cells} cells ({counts['R']} RVT, {counts['L']} LVT, {counts['SL']} SLVT), "
          f"left out: macros {counts['macro']}, fill, decap and taps {counts['physical']}")
    if share > arguments.max_pct:
        fail(f"SLVT share {share:.2f}% (at most {arguments.max_pct:g}%)")
    print(f"pass SLVT share {share:.2f}% (at most {arguments.max_pct:g}%)")


if __name__ == "__main__":
    main()
