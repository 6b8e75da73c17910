#!/usr/bin/env python3
"""Clock leaf and scan chain of each flop that an ECO added, against the layout it started from."""

import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
FLOP = re.compile(r"^(SDF|DFF)")
REPEATER = re.compile(r"^(BUF|INV|HB)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_directions(lef_files):
    """Pin directions of every cell, from the LEF views."""
    directions = {}
    for path in lef_files:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return directions


def read_def(path):
    """Components (name to master), port directions and nets (name to its pins) of a DEF."""
    with open(path) as handle:
        text = handle.read()
    ports = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no PINS section")
    for statement in section.group(1).split(";"):
        found = re.search(r"^\s*-\s+(\S+).*?\+\s+DIRECTION\s+(\S+)", statement, re.S)
        if found:
            ports[found.group(1)] = found.group(2)
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1]] = words[2]
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no NETS section")
    for statement in re.split(r";\s*$", section.group(1), flags=re.M):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = []
        index = 2
        while index + 3 < len(words) + 1 and words[index] == "(":
            if words[index + 3] != ")":
                fail(f"{path}: net {words[1]} has a connection that this check cannot read")
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = pins
    if not components or not nets or not ports:
        fail(f"{path}: no components, ports or nets read")
    return components, ports, nets


class Layout:
    def __init__(self, path, directions):
        self.path = path
        self.components, self.ports, self.nets = read_def(path)
        self.directions = directions
        self.net_of = {}
        self.pins_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.net_of[pin] = net
                self.pins_of.setdefault(pin[0], []).append(pin[1])

    def direction(self, instance, pin):
        master = self.components.get(instance)
        if master is None:
            fail(f"{self.path}: net pin of unknown instance {instance}")
        direction = self.directions.get((master, pin))
        if direction is None:
            fail(f"{self.path}: no direction for pin {pin} of {master}")
        return direction

    def driver(self, net):
        """The port or the cell output that drives a net."""
        drivers = []
        for instance, pin in self.nets[net]:
            if instance == "PIN":
                if self.ports.get(pin) == "INPUT":
                    drivers.append(("PIN", pin))
            elif self.direction(instance, pin) == "OUTPUT":
                drivers.append((instance, pin))
        if len(drivers) != 1:
            fail(f"{self.path}: net {net} has {len(drivers)} drivers")
        return drivers[0]

    def scan_input(self, instance):
        master = self.components[instance]
        return (instance, "D" if LOCKUP.match(master) else "SI")

    def predecessor(self, pin):
        """The chain element or scan input port behind a scan input, through repeaters."""
        for _ in range(100):
            net = self.net_of.get(pin)
            if net is None:
                fail(f"{self.path}: {pin[0]}/{pin[1]} is unconnected")
            instance, output = self.driver(net)
            if instance == "PIN":
                if not output.startswith("scan_in"):
                    fail(f"{self.path}: the scan path into {pin[0]} starts at port {output}")
                return output
            master = self.components[instance]
            if SCAN_FLOP.match(master) or LOCKUP.match(master):
                return instance
            if not REPEATER.match(master):
                fail(f"{self.path}: the scan path into {pin[0]} passes {instance} ({master})")
            inputs = [p for p in self.pins_of[instance] if self.direction(instance, p) == "INPUT"]
            if len(inputs) != 1:
                fail(f"{self.path}: repeater {instance} has {len(inputs)} inputs")
            pin = (instance, inputs[0])
        fail(f"{self.path}: the scan path into {pin[0]} runs through over 100 repeaters")

    def chains(self):
        """Every chain from its scan output back to its scan input, in shift order."""
        outputs = sorted(port for port in self.ports if port.startswith("scan_out"))
        if not outputs:
            fail(f"{self.path}: no scan outputs")
        chains = {}
        for port in outputs:
            elements = []
            element = self.predecessor(("PIN", port))
            while not element.startswith("scan_in"):
                if element in elements or len(elements) > 100000:
                    fail(f"{self.path}: chain of {port} loops at {element}")
                elements.append(element)
                element = self.predecessor(self.scan_input(element))
            chains[port] = (element, elements[::-1])
        return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--layout", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="LEF views of the cells and macros")
    arguments = parser.parse_args()
    for path in [arguments.start, arguments.layout, *arguments.lef]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    directions = read_directions(arguments.lef)
    start = Layout(arguments.start, directions)
    layout = Layout(arguments.layout, directions)

    new_flops = sorted(name for name, master in layout.components.items()
                       if FLOP.match(master) and name not in start.components)
    if not new_flops:
        fail(f"{arguments.layout}: no flop that {arguments.start} lacks")

    # Clock: a net of the start layout that drove flops there, from the same driver
    for flop in new_flops:
        net = layout.net_of.get((flop, "CLK"))
        if net is None:
            fail(f"clock: {flop} has no clock")
        if net not in start.nets:
            fail(f"clock: {flop} is on {net}, which is not in the start layout")
        flops = [instance for instance, pin in start.nets[net]
                 if pin == "CLK" and FLOP.match(start.components.get(instance, ""))]
        if not flops:
            fail(f"clock: {flop} is on {net}, which drove no flop in the start layout")
        if start.driver(net) != layout.driver(net):
            fail(f"clock: {net} is driven by {layout.driver(net)[0]} now and by {start.driver(net)[0]} before")
        print(f"pass clock: {flop} on {net}, a leaf of {len(flops)} flops in the start layout")

    # Chains: the same elements in the same order, with each new flop in one
    before = start.chains()
    after = layout.chains()
    if sorted(before) != sorted(after):
        fail("chains: the scan outputs differ")
    placed = {flop: [] for flop in new_flops}
    for port, (source, elements) in after.items():
        old_source, old_elements = before[port]
        kept = [element for element in elements if element not in placed]
        for flop in new_flops:
            if flop in elements:
                placed[flop].append(port)
        if source != old_source or kept != old_elements:
            changed = next((index for index, pair in enumerate(zip(kept, old_elements)) if pair[0] != pair[1]),
                           min(len(kept), len(old_elements)))
            fail(f"chains: {port} from {source} differs from the start layout at position {changed} "
                 f"(other flops: {len(kept)} now, {len(old_elements)} before)")
    for flop, ports in placed.items():
        if len(ports) != 1:
            fail(f"chains: {flop} is in {len(ports)} chains")
        elements = after[ports[0]][1]
        index = elements.index(flop)
        behind = elements[index - 1] if index > 0 else after[ports[0]][0]
        print(f"pass chain: {flop} in the chain of {ports[0]} after {behind}, "
              f"{len(elements)} elements, the others in their start order")

    print(f"eco flops: all {len(new_flops)} new flops pass")


if __name__ == "__main__":
    main()
