#!/usr/bin/env python3
"""Content stamp of one flow stage."""

import hashlib
import os
import sys


def usage():
    sys.exit("usage: stamp.py STAMP [FILE ...] [-- NAME=VALUE ...]")


def main(argv):
    if len(argv) < 2:
        usage()
    stamp = argv[1]
    words = argv[2:]
    if "--" in words:
        split = words.index("--")
        files, settings = words[:split], words[split + 1:]
    else:
        files, settings = words, []

    lines = []
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"stamp.py: {name} is missing")
        with open(name, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"{digest}  {name}")
    for setting in settings:
        lines.append(f"setting  {setting}")
    text = "\n".join(lines) + "\n"

    old = ""
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if text == old:
        return

    # Name what changed, so that a rebuild can be traced in the log
    before = set(old.splitlines())
    changed = [line.split("  ", 1)[1] for line in lines if line not in before]
    if old:
        print(f"{stamp}: changed {', '.join(changed) or 'inputs removed'}")
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    temporary = stamp + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, stamp)


if __name__ == "__main__":
    main(sys.argv)
