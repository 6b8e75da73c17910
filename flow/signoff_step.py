#!/usr/bin/env python3
"""One step of make signoff: run it, keep its log, write its status line."""

import argparse
import os
import re
import subprocess
import sys
import time

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*$", re.MULTILINE)
FAILURE = re.compile(r"^(FAIL|FATAL|Error|\[ERROR|make: \*\*\*).*$|^.*error:.*$", re.MULTILINE)
RESULT = re.compile(r"^(pass\b|scan shift|reset: |reset fan-out: |check_|flat_timing: |core_clk skew|cfg_clk offset|"
                    r"ir_sum|slvt_share|setup |hold |all ).*$", re.MULTILINE)


def read_status(folder, step):
    path = os.path.join(folder, f"{step}.status")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return handle.read().strip()


def write_status(path, state, step, text):
    line = f"{state} {step}: {text}"
    with open(path + ".new", "w") as handle:
        handle.write(line + "\n")
    os.replace(path + ".new", path)
    print(line, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--needs", default="", help="steps that must have passed")
    parser.add_argument("--after", default="", help="steps that must have run, whatever their result")
    parser.add_argument("--verdict", action="store_true", help="judge by the sign-off verdict line")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    status = os.path.join(options.folder, f"{options.step}.status")
    log = os.path.join(options.folder, f"{options.step}.log")
    if not command:
        write_status(status, "FAIL", options.step, "no command given")
        return

    # A step whose inputs are missing is not run, and counts as failed
    for need in options.needs.split():
        state = read_status(options.folder, need)
        if state is None or not state.startswith("PASS "):
            write_status(status, "FAIL", options.step, f"not run, {need} did not pass")
            return
    for need in options.after.split():
        state = read_status(options.folder, need)
        if state is None or ": not run" in state:
            write_status(status, "FAIL", options.step, f"not run, {need} did not run")
            return

    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n\n")
        handle.flush()
        try:
            exit_code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            handle.write(f"cannot start: {error}\n")
            exit_code = 127
    minutes = (time.time() - started) / 60
    with open(log, errors="replace") as handle:
        text = handle.read()
    where = f"({minutes:.1f} min, {log})"

    if options.verdict:
        found = list(VERDICT.finditer(text))
        verdicts = [match.group(1) for match in found]
        lines = [match.group(0).strip() for match in found]
        if not found:
            write_status(status, "FAIL", options.step, f"exit {exit_code}, no verdict {where}")
        elif verdicts[-1] == "PASS" and exit_code == 0:
            write_status(status, "PASS", options.step, f"{lines[-1]} {where}")
        elif verdicts[-1] == "OPEN" and exit_code == 0:
            write_status(status, "OPEN", options.step, f"{lines[-1]} {where}")
        else:
            write_status(status, "FAIL", options.step, f"{lines[-1]} (exit {exit_code}) {where}")
        return

    if exit_code == 0:
        results = [match.group(0) for match in RESULT.finditer(text)]
        last = results[-1].strip() if results else "done"
        write_status(status, "PASS", options.step, f"{last} {where}")
    else:
        failures = [match.group(0) for match in FAILURE.finditer(text)]
        lines = [line for line in text.splitlines() if line.strip()]
        first = failures[0] if failures else (lines[-1] if lines else "no output")
        write_status(status, "FAIL", options.step, f"{first.strip()} (exit {exit_code}) {where}")


if __name__ == "__main__":
    sys.exit(main())
