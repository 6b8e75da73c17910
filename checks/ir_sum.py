#!/usr/bin/env python3
"""Static IR drop of the levels added up, rail by rail, from the sign-off reports."""

import argparse
import json
import math
import os
import re
import sys

# ir_drop_pct is the level's worst rail; a figure that names a net, such as
# ir_drop_pct_VDD or VSS/ir_drop_pct, is that rail's own
WORST = "ir_drop_pct"
BY_RAIL = (re.compile(r"^ir_drop_pct[_/:.]([A-Za-z]\w*)$"), re.compile(r"^([A-Za-z]\w*)[_/:.]ir_drop_pct$"))


def fail(message):
    print(f"FAIL ir_sum: {message}")
    sys.exit(1)


def number(value, where):
    # The report gives each figure as a record whose "value" holds the number
    if isinstance(value, dict) and "value" in value:
        value = value["value"]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{where} is {value!r}, not a number")
    return float(value)


def read_level(folder, level):
    path = os.path.join(folder, level, "report.json")
    if not os.path.isfile(path):
        fail(f"no report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        fail(f"{path} has no checks")
    if report.get("top") != level:
        fail(f"{path} is the report of {report.get('top')!r}, not of {level}")
    if "ir" in report.get("not_run", []) or "ir" not in report["checks"]:
        fail(f"{path}: the ir check was not run")
    check = report["checks"]["ir"]
    if not isinstance(check, dict):
        fail(f"{path}: cannot read the ir check")

    # The ir check's own figures first, then the run's
    figures = {}
    for source in (report.get("figures"), check.get("figures")):
        if source is None:
            continue
        if not isinstance(source, dict):
            fail(f"{path}: cannot read a figures table")
        figures.update(source)
    if WORST not in figures:
        fail(f"{path} gives no {WORST}")
    worst = number(figures[WORST], f"{path}: {WORST}")
    rails = {}
    for name, value in figures.items():
        for pattern in BY_RAIL:
            match = pattern.match(name)
            if match:
                rails[match.group(1)] = number(value, f"{path}: {name}")
    print(f"ir_sum: {level}: ir check {check.get('status', 'without status')}, worst rail {worst:.3f}%"
          + "".join(f", {rail} {drop:.3f}%" for rail, drop in sorted(rails.items())))
    return worst, rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder with LEVEL/report.json for each level")
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()

    results = [read_level(arguments.folder, level) for level in arguments.levels]

    # A rail that a level does not name gets that level's worst drop
    rails = sorted(set().union(*(rails for _, rails in results)))
    sums = {rail: sum(rails_of.get(rail, worst) for worst, rails_of in results) for rail in rails}
    if not sums:
        sums["every rail, worst figures"] = sum(worst for worst, _ in results)

    failed = 0
    for rail, total in sums.items():
        parts = " + ".join(f"{rails_of.get(rail, worst):.3f}" for worst, rails_of in results)
        if total > arguments.max_pct:
            print(f"FAIL {rail}: {parts} = {total:.3f}% (at most {arguments.max_pct:g}%)")
            failed += 1
        else:
            print(f"pass {rail}: {parts} = {total:.3f}% (at most {arguments.max_pct:g}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
