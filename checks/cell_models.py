#!/usr/bin/env python3
"""Models of the LVT and SLVT cells, which the kit lacks, as wrappers of its RVT models."""

import argparse
import collections
import glob
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+([\w$]+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    sys.exit(f"FAIL {os.path.basename(sys.argv[0])}: {message}")


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    with open(path) as handle:
        return handle.read()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def kit_files(folder):
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not paths:
        fail(f"no cell models in {folder}")
    empty = os.path.join(folder, "empty.v")
    return paths + ([empty] if os.path.isfile(empty) else [])


# Ports in order, the direction of each, and the kind of state a cell holds
def read_models(paths):
    models = {}
    for path in paths:
        text = strip_comments(read_text(path))
        for match in MODULE.finditer(text):
            name, header, body = match.groups()
            order = [port.strip() for port in (header or "").split(",") if port.strip()]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for port in declaration.group(5).split(","):
                    directions[port.strip()] = declaration.group(1)
            if "altos_dff" in body:
                kind = "flop"
            elif "altos_latch" in body and "GCLK" not in order:
                kind = "latch"
            else:
                kind = "other"
            models[name] = {"order": order, "directions": directions, "kind": kind}
    return models


def read_netlist(path):
    modules = {}
    for match in MODULE.finditer(read_text(path)):
        name, header, body = match.groups()
        ports = []
        for declaration in DECLARATION.finditer(body):
            width = None
            if declaration.group(2):
                width = (int(declaration.group(3)), int(declaration.group(4)))
            for port in declaration.group(5).split(","):
                ports.append((declaration.group(1), port.strip(), width))
        instances = {}
        for instance in INSTANCE.finditer(body):
            master, instance_name = instance.groups()
            if master not in KEYWORDS:
                instances[instance_name.lstrip("\\")] = master
        modules[name] = {"ports": ports, "instances": instances}
    if not modules:
        fail(f"no module in {path}")
    return modules


def model_of(master, models):
    if master in models:
        return models[master]
    flavour = FLAVOUR.search(master)
    if flavour:
        return models.get(master[:flavour.start()] + "_ASAP7_75t_R")
    return None


def wrapper(master, model):
    target = FLAVOUR.sub("_ASAP7_75t_R", master)
    order = model["order"]
    if not order:
        return f"module {master};\nendmodule\n"
    lines = [f"module {master} ({', '.join(order)});"]
    for port in order:
        lines.append(f"  {model['directions'][port]} {port};")
    connections = ", ".join(f".{port}({port})" for port in order)
    lines.append(f"  {target} model ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# cells.v holds a wrapper for each master that neither the kit, the netlists
# nor the macro models define
def write_cells(out, masters, models, defined):
    wrappers = []
    for master in sorted(masters):
        if master in models or master in defined:
            continue
        model = model_of(master, models)
        if model is None:
            fail(f"no model for {master}")
        wrappers.append(wrapper(master, model))
    cells = os.path.join(out, "cells.v")
    with open(cells, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "".join(wrappers))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--netlist", action="append", default=[])
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    files = kit_files(arguments.models)
    models = read_models(files)
    defined = set(read_models(arguments.macro_models)) if arguments.macro_models else set()
    masters = collections.Counter()
    for path in arguments.netlist:
        modules = read_netlist(path)
        defined.update(modules)
        for module in modules.values():
            masters.update(module["instances"].values())
    cells = write_cells(arguments.out, masters, models, defined)
    with open(os.path.join(arguments.out, "cells.f"), "w") as handle:
        handle.write("".join(f"-v {path}\n" for path in files) + f"{cells}\n")


if __name__ == "__main__":
    main()
