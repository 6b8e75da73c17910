#!/usr/bin/env python3
"""Copy of a flat netlist in which the named output ports become wires."""

import re
import sys


def drop_ports(text, names):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports.py: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_ports.py: no port {', '.join(missing)}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports.py: no output declaration of {name}")
    return text


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: drop_ports.py PORT ... < NETLIST > NETLIST")
    sys.stdout.write(drop_ports(sys.stdin.read(), argv[1:]))


if __name__ == "__main__":
    main(sys.argv)
