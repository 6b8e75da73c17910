#!/usr/bin/env python3
"""Inputs of the scan shift testbench for a stitched netlist and its chain lists."""

import argparse
import collections
import os
import re
import shutil

from cell_models import fail, kit_files, model_of, read_models, read_netlist, read_text, write_cells


# Chain list: chain position instance master clock x_um y_um
def read_chains(path):
    chains = collections.defaultdict(list)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        if position != len(chains[chain]):
            fail(f"{path}:{number}: chain {chain} has position {position} where {len(chains[chain])} was due")
        chains[chain].append((fields[2].replace("\\", ""), fields[3]))
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def cell_family(master):
    match = re.match(r"^([A-Za-z]+?)x[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


# Flops and inversion of each chain; a lockup latch adds no cycle
def chain_figures(chains, instances, models, path):
    figures = {}
    for chain, elements in chains.items():
        flops = 0
        inverted = 0
        for name, listed in elements:
            # Repair after stitching may resize a flop or change its flavour,
            # so the cell family must agree and the netlist's cell is used
            master = instances.get(name)
            if master is None or cell_family(master) != cell_family(listed):
                fail(f"{path}: chain {chain} lists {name} as {listed}, the netlist has {master or 'nothing'}")
            model = model_of(master, models)
            if model is None or model["kind"] not in ("flop", "latch"):
                fail(f"chain {chain}: {master} is neither a flop nor a latch of the kit")
            if model["kind"] == "flop":
                outputs = [port for port, direction in model["directions"].items() if direction == "output"]
                if outputs not in (["Q"], ["QN"]):
                    fail(f"chain {chain}: {master} has outputs {outputs}")
                flops += 1
                inverted ^= outputs == ["QN"]
        figures[chain] = (flops, inverted)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", help="hardened block whose chains the top's chains pass through")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-chains")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--high", action="append", default=[])
    parser.add_argument("--testbench", required=True)
    arguments = parser.parse_args()
    if arguments.block and not (arguments.block_netlist and arguments.block_chains):
        fail("--block needs --block-netlist and --block-chains")

    # The stitch stage writes the chain list before its netlist, so a list
    # newer than the netlist comes from a later stitch and may order the
    # flops differently
    pairs = [(arguments.netlist, arguments.chains), (arguments.block_netlist, arguments.block_chains)]
    for netlist, chains in pairs:
        if netlist:
            read_text(netlist)
            read_text(chains)
            if os.path.getmtime(chains) > os.path.getmtime(netlist):
                fail(f"{chains} is newer than {netlist}; rebuild the netlist from the stitched block")

    # Snapshot of the inputs, which other flows may rewrite meanwhile
    os.makedirs(arguments.out, exist_ok=True)
    snapshot = {}
    for key in ("netlist", "chains", "block_netlist", "block_chains"):
        path = getattr(arguments, key)
        if path:
            snapshot[key] = os.path.join(arguments.out, key + os.path.splitext(path)[1])
            shutil.copyfile(path, snapshot[key])

    model_files = kit_files(arguments.models)
    models = read_models(model_files)
    defined = set(read_models(arguments.macro_models)) if arguments.macro_models else set()

    modules = read_netlist(snapshot["netlist"])
    if arguments.top not in modules:
        fail(f"{arguments.netlist} has no module {arguments.top}")
    top = modules[arguments.top]
    figures = chain_figures(read_chains(snapshot["chains"]), top["instances"], models, arguments.chains)
    masters = collections.Counter(top["instances"].values())
    defined.update(modules)

    # Top chains that thread the block's copies in turn
    if arguments.block:
        block_modules = read_netlist(snapshot["block_netlist"])
        if arguments.block not in block_modules:
            fail(f"{arguments.block_netlist} has no module {arguments.block}")
        copies = masters[arguments.block]
        if copies == 0:
            fail(f"{arguments.top} holds no {arguments.block}")
        block = block_modules[arguments.block]
        block_figures = chain_figures(read_chains(snapshot["block_chains"]), block["instances"], models,
                                      arguments.block_chains)
        for chain, (flops, inverted) in block_figures.items():
            own_flops, own_inverted = figures.get(chain, (0, 0))
            figures[chain] = (own_flops + copies * flops, own_inverted ^ (copies * inverted & 1))
        masters.update(block["instances"].values())
        defined.update(block_modules)

    # Ports of the design under test
    ports = {name: (direction, width) for direction, name, width in top["ports"]}
    for name in ("scan_in", "scan_out", *arguments.clock, *arguments.high):
        if name not in ports:
            fail(f"{arguments.top} has no port {name}")
    width = ports["scan_in"][1]
    count = width[0] - width[1] + 1 if width else 1
    if sorted(figures) != list(range(count)):
        fail(f"{count} scan inputs, but the chain lists give chains {sorted(figures)}")

    cells = write_cells(arguments.out, masters, models, defined)

    with open(os.path.join(arguments.out, "scan_shift_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(figures[k][0]) for k in range(count)))
        handle.write("localparam bit INVERTED [CHAINS] = '{%s};\n" % ", ".join(str(figures[k][1]) for k in range(count)))

    connections = []
    for direction, name, _ in top["ports"]:
        if direction != "input":
            continue
        if name in arguments.clock:
            connections.append(f".{name}(clock)")
        elif name in arguments.high:
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{name}('0)")
    connections.append(".scan_out(scan_out)")
    with open(os.path.join(arguments.out, "scan_shift_design.svh"), "w") as handle:
        handle.write(f"{arguments.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{arguments.out}\n")
        handle.write("".join(f"-v {path}\n" for path in model_files))
        handle.write(f"{cells}\n")
        handle.write("".join(f"{path}\n" for path in arguments.macro_models))
        if arguments.block:
            handle.write(f"{snapshot['block_netlist']}\n")
        handle.write(f"{snapshot['netlist']}\n{arguments.testbench}\n")

    for chain in range(count):
        flops, inverted = figures[chain]
        print(f"scan_shift: chain {chain}, {flops} flops, {'inverting' if inverted else 'not inverting'}")


if __name__ == "__main__":
    main()
