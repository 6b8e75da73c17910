#!/usr/bin/env python3
"""Sort the setup or hold endpoints of a sign-off timing run by path class.

Reads the per-endpoint slack rows that the sign-off command leaves in
timing/MODE/CORNER/sta.tsv (kind, side, check, flag, slack in ns, endpoint,
startpoint) and prints, for each path class, how many endpoints miss, their
worst slack and their total, and how many lie within the margin given.
Fails when the file has no slack rows or a row that it cannot read.
"""
import argparse
import collections
import re
import sys

# Classes in the order they are tried: the first whose pattern matches the
# startpoint or endpoint names the path
CLASSES = [
    ("link and offload hops", r"^u_cluster(\d)/(lw|le|ol)_(out|in)_", "cluster to cluster"),
    ("spine taps", r"^u_tap\d", "tap registers"),
    ("clock domain crossing", r"^u_axil_slave|^u_command_sequencer|cfg_", "cfg_clk side"),
    ("memory access", r"u_ram(/|$)", "SRAM pins"),
    ("accumulate loop", r"\.(accumulator|product_sum|product_carry|clear_s4)\[?", "MAC pipeline"),
    ("switch", r"^u_switch\.|(west|east)_(input|output)\[", "per-slot switch and links"),
    ("PE datapath", r"^pe\[\d\]\.u_pe\.", "register file, ALU, operands"),
]
PORT_CLASS = "port paths"


def port(name):
    return "/" not in name and "." not in name


def classify(start, end):
    names = (start, end)
    if any(port(name) for name in names):
        # Ports of the top, or of the cluster
        return PORT_CLASS
    for label, pattern, _ in CLASSES:
        if any(re.search(pattern, name) for name in names):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tsv", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--check", default="setup", choices=["setup", "hold"])
    parser.add_argument("--margin", type=float, default=0.030, help="ns; endpoints below it are counted as near")
    parser.add_argument("--examples", type=int, default=2, help="worst endpoints printed per class")
    args = parser.parse_args()

    side = "max" if args.check == "setup" else "min"
    rows = []
    with open(args.tsv) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"path_classes: {args.tsv}:{number}: a slack row of {len(fields)} fields, 7 expected")
            _, row_side, check, _, slack, end, start = fields
            if row_side != side or check not in ("setup", "hold"):
                continue
            try:
                rows.append((float(slack), start, end))
            except ValueError:
                sys.exit(f"path_classes: {args.tsv}:{number}: slack '{slack}' is no number")
    if not rows:
        sys.exit(f"path_classes: {args.tsv} has no {args.check} slack rows")

    classes = collections.defaultdict(list)
    for slack, start, end in rows:
        classes[classify(start, end)].append((slack, start, end))
    print(f"{args.check} endpoints: {len(rows)}, worst {min(r[0] for r in rows) * 1000:.1f} ps; "
          f"missing {sum(r[0] < 0 for r in rows)}, under {args.margin * 1000:.0f} ps {sum(r[0] < args.margin for r in rows)}")
    print(f"{'class':24} {'miss':>5} {'worst ps':>9} {'total ps':>9} {'near':>5}")
    for label in sorted(classes, key=lambda name: min(r[0] for r in classes[name])):
        entries = sorted(classes[label])
        missing = [r for r in entries if r[0] < 0]
        near = [r for r in entries if r[0] < args.margin]
        print(f"{label:24} {len(missing):5} {entries[0][0] * 1000:9.1f} {sum(r[0] for r in missing) * 1000:9.1f} {len(near):5}")
        for slack, start, end in entries[:args.examples]:
            if slack < args.margin:
                print(f"    {slack * 1000:7.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
