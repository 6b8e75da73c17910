#!/usr/bin/env python3
"""Copy a cell library with the clock gates' arc conditions removed.

The kit's ICG cells put a 'when' condition on the clock arc. The timer then
passes no rising edge through a gate whose test enable is held at 1, so in
scan shift every register behind a gate looks unclocked. The copy, made at
run time in the build folder, keeps every table and drops only those
conditions.
"""
import gzip
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        lines = handle.read().split("\n")
    kept = []
    in_gate = False
    dropped = 0
    for line in lines:
        cell = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
        if cell:
            in_gate = cell.group(1).startswith("ICG")
        if in_gate and re.match(r"\s*(when|sdf_cond)\s*:", line):
            dropped += 1
            continue
        kept.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(kept))
    print(f"{target}: {dropped} clock-gate conditions dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
