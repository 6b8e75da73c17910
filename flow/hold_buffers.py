#!/usr/bin/env python3
"""Hold buffers of a routed top, counted by the kind of path they sit on."""

import argparse
import collections
import os
import re
import sys

# Tried in this order
CLASSES = [
    "input port to register",
    "register to output port",
    "cfg_clk and core_clk crossing",
    "cluster to tap",
    "tap to cluster",
    "tap to neighbouring tap",
    "tap to tap, same stretch",
    "top control",
]
REGISTER = re.compile(r"DFF|SDF|DLL|DHL|^ICG")
TAP = re.compile(r"^u_tap(\d+)\.")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[^\s\w\\]")
CONSTANT = re.compile(r"\d+'[bBoOdDhH]")


class Unreadable(Exception):
    pass


def kit_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
            for flavour in ("R", "L", "SL")]


def read_lefs(paths):
    directions = {}
    clock_pins = collections.defaultdict(set)
    widths = collections.defaultdict(collections.Counter)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    base = pin.split("[")[0]
                    widths[macro][base] += 1
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                    directions[macro][pin.split("[")[0]] = words[1]
                elif words[0] == "USE" and pin and words[1] == "CLOCK":
                    clock_pins[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions, clock_pins, widths


# Netlist reading

def reference(tokens, position):
    token = tokens[position]
    if CONSTANT.match(token):
        return None, position + 1
    if not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
        raise Unreadable(f"'{token}' is no net")
    name = token.lstrip("\\")
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        name += f"[{tokens[position + 2]}]"
        position += 3
    return name, position + 1


def expression(tokens, position):
    if tokens[position] == ")":
        return [], position
    if tokens[position] != "{":
        net, position = reference(tokens, position)
        return [net], position
    nets = []
    position += 1
    while True:
        net, position = reference(tokens, position)
        nets.append(net)
        if tokens[position] == "}":
            return nets, position + 1
        if tokens[position] != ",":
            raise Unreadable(f"'{tokens[position]}' in a concatenation")
        position += 1


def connections(tokens):
    if len(tokens) < 5 or tokens[2] != "(" or tokens[-2:] != [")", ";"]:
        raise Unreadable("no pin list")
    pins = []
    position, end = 3, len(tokens) - 2
    while position < end:
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise Unreadable("a connection not by pin name")
        pin = tokens[position + 1].lstrip("\\")
        nets, position = expression(tokens, position + 3)
        if tokens[position] != ")":
            raise Unreadable(f"'{tokens[position]}' after pin {pin}")
        position += 1
        if position < end and tokens[position] == ",":
            position += 1
        pins.append((pin, nets))
    return pins


def declared_bits(tokens):
    bits = []
    position = 1
    low = high = None
    if tokens[position] == "[":
        high, low = int(tokens[position + 1]), int(tokens[position + 3])
        position += 5
    for token in tokens[position:]:
        if token in (",", ";"):
            continue
        name = token.lstrip("\\")
        if high is None:
            bits.append(name)
        else:
            bits.extend(f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1))
    return bits


class Netlist:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.names = []
        self.masters = []
        self.kinds = []
        self.pin_inputs = []
        self.pin_outputs = []
        self.driver = {}
        self.loads = collections.defaultdict(list)

    def add(self, name, master, kind, inputs, outputs):
        index = len(self.names)
        self.names.append(name)
        self.masters.append(master)
        self.kinds.append(kind)
        self.pin_inputs.append(inputs)
        self.pin_outputs.append(outputs)
        for pin, net in inputs:
            self.loads[net].append((index, pin))
        for pin, net in outputs:
            if net in self.driver:
                raise Unreadable(f"net {net} has a second driver, {name}/{pin}")
            self.driver[net] = (index, pin)


def add_instance(netlist, tokens, directions, widths):
    master, name = tokens[0].lstrip("\\"), tokens[1].lstrip("\\")
    pins = connections(tokens)
    if not any(nets for _, nets in pins):
        return
    if master not in directions:
        raise Unreadable(f"no LEF macro for cell {master} of {name} (give its LEF with --lef)")
    if "_ASAP7_" not in master:
        kind = "block"
    elif REGISTER.search(master):
        kind = "register"
    else:
        kind = "logic"
    inputs, outputs = [], []
    for pin, nets in pins:
        direction = directions[master].get(pin)
        if direction is None:
            raise Unreadable(f"cell {master} of {name} has no pin {pin}")
        width = widths[master].get(pin, 1)
        # Concatenations list the most significant bit first
        for offset, net in enumerate(nets):
            if net is None:
                continue
            pin_bit = pin if width == 1 and len(nets) == 1 else f"{pin}[{len(nets) - 1 - offset}]"
            (outputs if direction == "OUTPUT" else inputs).append((pin_bit, net))
    netlist.add(name, master, kind, inputs, outputs)


def read_netlist(path, top, directions, widths):
    netlist = Netlist()
    inside = found = closed = False
    statement = []
    start = 0
    assigns = 0
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not statement:
                if not text or text.startswith("//"):
                    continue
                if text == "endmodule":
                    closed = closed or inside
                    inside = False
                    continue
                start = number
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            tokens = TOKEN.findall(joined)
            keyword = tokens[0]
            if keyword == "module":
                inside = tokens[1].lstrip("\\") == top
                found = found or inside
                continue
            if not inside or keyword == "wire":
                continue
            try:
                if keyword in ("input", "output", "inout"):
                    bits = declared_bits(tokens)
                    if keyword != "output":
                        netlist.inputs.update(bits)
                    if keyword != "input":
                        netlist.outputs.update(bits)
                elif keyword == "assign":
                    if len(tokens) < 4 or tokens[-1] != ";":
                        raise Unreadable("an assignment of no single net")
                    target, position = reference(tokens, 1)
                    if tokens[position] != "=":
                        raise Unreadable("an assignment of no single net")
                    source, position = reference(tokens, position + 1)
                    if position != len(tokens) - 1:
                        raise Unreadable("an assignment of no single net")
                    assigns += 1
                    netlist.add(f"assign{assigns}", "assign", "logic",
                                [("A", source)] if source else [], [("Y", target)])
                else:
                    add_instance(netlist, tokens, directions, widths)
            except (Unreadable, IndexError, ValueError) as error:
                detail = str(error) if isinstance(error, Unreadable) else "statement cut short"
                raise Unreadable(f"{path}:{start}: cannot read '{joined[:80]}': {detail}")
    if statement:
        raise Unreadable(f"{path}:{start}: the file ends inside a statement")
    if not found:
        raise Unreadable(f"{path}: no module {top}")
    if not closed:
        raise Unreadable(f"{path}: module {top} has no endmodule")
    for net in netlist.inputs:
        if net in netlist.driver:
            raise Unreadable(f"{path}: input port {net} is driven inside {top}")
    return netlist


# Tracing

def reach(net, terminals, successors, memo):
    # A net met again while its own cone is open is a loop and adds nothing
    if net in memo:
        return memo[net] or frozenset()
    memo[net] = None
    stack = [(net, iter(successors(net)))]
    while stack:
        node, children = stack[-1]
        for child in children:
            if child not in memo:
                memo[child] = None
                stack.append((child, iter(successors(child))))
                break
        else:
            stack.pop()
            found = set(terminals(node))
            for child in successors(node):
                if memo[child]:
                    found |= memo[child]
            memo[node] = frozenset(found)
    return memo[net]


class Endpoints:
    def __init__(self):
        self.index = {}
        self.kind = []
        self.name = []
        self.clock = []
        self.tap = []

    def get(self, kind, name, clock):
        key = (kind, name)
        if key not in self.index:
            self.index[key] = len(self.kind)
            self.kind.append(kind)
            self.name.append(name)
            self.clock.append(clock)
            match = TAP.match(name)
            self.tap.append(int(match.group(1)) if match else None)
        return self.index[key]


def buffered_source(netlist, net):
    # Through single-input cells only, as clock trees are built
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in netlist.inputs:
            return net
        if net not in netlist.driver:
            return None
        index, _ = netlist.driver[net]
        inputs = netlist.pin_inputs[index]
        if netlist.kinds[index] != "logic" or len(inputs) != 1 or len(netlist.pin_outputs[index]) != 1:
            return None
        net = inputs[0][1]
    return None


def clocks(netlist, clock_pins):
    register_clock = {}
    for index, kind in enumerate(netlist.kinds):
        if kind != "register":
            continue
        ports = {buffered_source(netlist, net) for pin, net in netlist.pin_inputs[index]
                 if pin in clock_pins[netlist.masters[index]]}
        ports.discard(None)
        register_clock[index] = "+".join(sorted(ports)) or None
    clock_ports = {clock for clock in register_clock.values() if clock and "+" not in clock}

    block_clock = {}
    for index, kind in enumerate(netlist.kinds):
        if kind != "block":
            continue
        ports = {buffered_source(netlist, net) for _, net in netlist.pin_inputs[index]}
        block_clock[index] = "+".join(sorted(ports & clock_ports)) or None
    return register_clock, block_clock, clock_ports


def classify(sources, sinks, endpoints, clock_ports):
    # One source or sink that fits is enough, as a cone often has several
    kind, name, clock, tap = endpoints.kind, endpoints.name, endpoints.clock, endpoints.tap
    if any(kind[s] == "input" and name[s] not in clock_ports for s in sources):
        return CLASSES[0]
    if any(kind[s] == "output" for s in sinks):
        return CLASSES[1]

    source_clocks = {clock[s] for s in sources if clock[s]}
    sink_clocks = {clock[s] for s in sinks if clock[s]}
    if any(a != b for a in source_clocks for b in sink_clocks):
        return CLASSES[2]

    source_taps = {tap[s] for s in sources if kind[s] == "register" and tap[s] is not None}
    sink_taps = {tap[s] for s in sinks if kind[s] == "register" and tap[s] is not None}
    if sink_taps and any(kind[s] == "block" for s in sources):
        return CLASSES[3]
    if source_taps and any(kind[s] == "block" for s in sinks):
        return CLASSES[4]
    if any(a != b for a in source_taps for b in sink_taps):
        return CLASSES[5]
    if source_taps & sink_taps:
        return CLASSES[6]
    return CLASSES[7]


def count(netlist, clock_pins):
    register_clock, block_clock, clock_ports = clocks(netlist, clock_pins)
    endpoints = Endpoints()

    def endpoint_of(index, pin):
        kind = netlist.kinds[index]
        if kind == "register":
            return endpoints.get("register", netlist.names[index], register_clock[index])
        return endpoints.get("block", f"{netlist.names[index]}/{pin}", block_clock[index])

    def sink_terminals(net):
        found = [endpoint_of(index, pin) for index, pin in netlist.loads.get(net, ())
                 if netlist.kinds[index] != "logic"]
        if net in netlist.outputs:
            found.append(endpoints.get("output", net, None))
        return found

    def sink_successors(net):
        return [out for index, _ in netlist.loads.get(net, ()) if netlist.kinds[index] == "logic"
                for _, out in netlist.pin_outputs[index]]

    def source_terminals(net):
        if net in netlist.inputs:
            return [endpoints.get("input", net, None)]
        if net not in netlist.driver:
            return []
        index, pin = netlist.driver[net]
        return [] if netlist.kinds[index] == "logic" else [endpoint_of(index, pin)]

    def source_successors(net):
        if net not in netlist.driver:
            return []
        index, _ = netlist.driver[net]
        return [] if netlist.kinds[index] != "logic" else [n for _, n in netlist.pin_inputs[index]]

    # Endpoints are registers, block pins and port bits
    buffers = collections.Counter()
    reached = collections.defaultdict(set)
    unconnected = 0
    sink_memo, source_memo = {}, {}
    for index, name in enumerate(netlist.names):
        if not name.startswith("hold"):
            continue
        sources, sinks = set(), set()
        for _, net in netlist.pin_inputs[index]:
            sources |= reach(net, source_terminals, source_successors, source_memo)
        for _, net in netlist.pin_outputs[index]:
            sinks |= reach(net, sink_terminals, sink_successors, sink_memo)
        if not sources or not sinks:
            unconnected += 1
        label = classify(sources, sinks, endpoints, clock_ports)
        buffers[label] += 1
        reached[label] |= sinks

    registers = collections.Counter(clock for clock in register_clock.values())
    return buffers, reached, registers, unconnected


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat gate netlist of the routed top")
    parser.add_argument("--lef", action="append",
                        help="cell and block LEFs; by default the kit's cell LEFs and, if it is there, "
                             "../pea_cluster/pea_cluster.lef from the netlist's folder")
    parser.add_argument("--top", default="pea_top")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        cluster = os.path.join(os.path.dirname(os.path.abspath(arguments.netlist)),
                               "..", "pea_cluster", "pea_cluster.lef")
        lefs = kit_lefs() + ([os.path.normpath(cluster)] if os.path.exists(cluster) else [])
    try:
        directions, clock_pins, widths = read_lefs(lefs)
        netlist = read_netlist(arguments.netlist, arguments.top, directions, widths)
    except OSError as error:
        sys.exit(f"hold_buffers: cannot read {error.filename}: {error.strerror}")
    except Unreadable as error:
        sys.exit(f"hold_buffers: {error}")
    buffers, reached, registers, unconnected = count(netlist, clock_pins)
    total = sum(buffers.values())
    if not total:
        sys.exit(f"hold_buffers: {arguments.netlist}: no hold buffers (instances named hold*) in {arguments.top}")

    # Table
    print(f"{arguments.netlist}: {len(netlist.names)} connected instances in {arguments.top}")
    print("registers by clock: " + ", ".join(
        f"{clock or 'untraced'} {number}" for clock, number in sorted(registers.items(), key=lambda item: str(item[0]))))
    print()
    print(f"{'class':32} {'hold buffers':>12} {'endpoints':>10}")
    for label in CLASSES:
        print(f"{label:32} {buffers[label]:>12} {len(reached[label]):>10}")
    print(f"{'total':32} {total:>12} {len(set().union(*reached.values())):>10}")
    if unconnected:
        print(f"\n{unconnected} hold buffers reach no source or no sink; they count as top control")
    return 0


if __name__ == "__main__":
    sys.exit(main())
