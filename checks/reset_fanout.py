#!/usr/bin/env python3
"""Reset fan-out check of the top's RTL.

A reset synchronizer's stages are cleared as soon as the reset port falls,
between clock edges. Their outputs may reach top-level output ports through
logic, and the D pin of a plain register without reset or enable that
delays them, and nothing else: a register, memory or cluster input that the
logic reaches could capture a half-cleared value.
"""

import argparse
import json
import os
import subprocess
import sys

SEQUENTIAL = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr",
    "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2",
}
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
OUTPUT_PORTS = {"Q", "Y", "RD_DATA", "DATA"}


def elaborate(files, top, blackboxes, json_path):
    script = ["read_verilog -sv " + " ".join(files)]
    for module in blackboxes:
        script.append("blackbox " + module)
    script += ["hierarchy -check -top " + top, "proc", "flatten", "opt_clean",
               "write_json " + json_path]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("reset fan-out: elaboration failed")


def cell_inputs(cell):
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        if directions.get(port) == "input":
            for bit in bits:
                if isinstance(bit, int):
                    yield port, bit


def cell_outputs(cell):
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        if directions.get(port) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    yield port, bit


def register_names(module):
    """Name each cell after the first named net on its outputs."""
    names = {}
    for net, info in module["netnames"].items():
        if info.get("hide_name"):
            continue
        for bit in info["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, net)
    labels = {}
    for name, cell in module["cells"].items():
        label = name
        for _, bit in cell_outputs(cell):
            if bit in names:
                label = names[bit]
                break
        labels[name] = label
    return labels


def check(module, top):
    cells = module["cells"]
    ports = module["ports"]
    labels = register_names(module)
    sinks = {}
    for name, cell in cells.items():
        for port, bit in cell_inputs(cell):
            sinks.setdefault(bit, []).append((name, port))

    output_bits = {}
    for name, port in ports.items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    output_bits.setdefault(bit, []).append(name)

    # stages that the reset clears between edges
    sources = {}
    for name, cell in cells.items():
        if cell["type"] in ASYNC_FLOPS:
            for bit in cell["connections"]["Q"]:
                sources[bit] = labels[name]
    if not sources:
        raise SystemExit("reset fan-out: no asynchronously reset register found in " + top)

    reached_ports = set()
    delay_registers = set()
    violations = []
    seen = set()
    for start, stage in sources.items():
        pending = [(start, True)]
        while pending:
            bit, direct = pending.pop()
            if (bit, direct) in seen:
                continue
            seen.add((bit, direct))
            for port_name in output_bits.get(bit, []):
                reached_ports.add(port_name)
            for name, port in sinks.get(bit, []):
                cell = cells[name]
                kind = cell["type"]
                if kind in ASYNC_FLOPS and port in ("D", "ARST", "AD", "SET", "CLR") and direct:
                    continue
                if kind == "$dff" and port == "D" and direct:
                    delay_registers.add(labels[name])
                    continue
                if kind in SEQUENTIAL or kind.startswith("$mem") or not kind.startswith("$"):
                    violations.append((stage, labels[name], kind, port))
                    continue
                for _, out_bit in cell_outputs(cell):
                    pending.append((out_bit, False))

    return sorted(set(violations)), sorted(reached_ports), sorted(delay_registers)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    json_path = os.path.join(arguments.work, arguments.top + ".json")
    elaborate(arguments.files, arguments.top, arguments.blackbox, json_path)
    with open(json_path) as handle:
        design = json.load(handle)
    if arguments.top not in design.get("modules", {}):
        raise SystemExit("reset fan-out: no module " + arguments.top + " after elaboration")

    violations, reached_ports, delay_registers = check(design["modules"][arguments.top], arguments.top)
    for port in reached_ports:
        print("port gated by a direct stage:", port)
    for register in delay_registers:
        print("delay stage:", register)
    for stage, name, kind, port in violations:
        print(f"FAIL {stage} reaches {kind} {name} pin {port} between clock edges")
    if violations:
        print(f"reset fan-out: FAIL, {len(violations)} register, memory or block pins")
        return 1
    if not delay_registers:
        print("reset fan-out: FAIL, no delayed copy of any synchronizer found")
        return 1
    print("reset fan-out: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
