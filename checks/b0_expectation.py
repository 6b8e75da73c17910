#!/usr/bin/env python3
"""The predicate_b0 run on the A0 RTL against the errors that the model predicts."""

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "model"))

import make_cases
from make_cases import OP_STREAM, OP_OFFLOAD_READ, OP_OFFLOAD_EITHER

CASE = "predicate_b0"
SUFFIXES = (".script.hex", ".ingress.hex", ".egress.hex", ".offload.hex")
ERROR_LINE = re.compile(r"^ERROR at [0-9.]+ ns, core cycle [0-9]+ \([^)]*\): (.*)$")
SUMMARY_LINE = re.compile(r"^%s: ([0-9]+) errors in ([0-9]+) checks$" % CASE)

# The testbench prints its first 30 errors and counts the rest
PRINTED_ERRORS = 30


def fail(message):
    print(f"FAIL b0_expectation: {message}")
    sys.exit(1)


def predicted_errors(a0, b0):
    """The bench's error messages, in the order of the script, where the two expectations differ."""
    messages = []
    egress = 0
    for operation, a, b, c, comment in b0.script:
        if operation == OP_STREAM:
            for index in range(egress, egress + b):
                if a0.egress[index] != b0.egress[index]:
                    (seen, seen_last), (expected, expected_last) = a0.egress[index], b0.egress[index]
                    messages.append(f"egress beat {index} is {seen:032x} last {seen_last}, "
                                    f"expected {expected:032x} last {expected_last}")
            egress += b
        elif operation == OP_OFFLOAD_READ:
            for word in range(a):
                seen, expected = a0.offload_samples[b + word], b0.offload_samples[b + word]
                if seen != expected:
                    messages.append(f"offload word {word} is {0x80000000 | seen:08x}, expected {expected:04x}")
        elif operation == OP_OFFLOAD_EITHER:
            fail(f"{CASE} has an offload of either of two words, which this check cannot predict")
    return messages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="simulator log of the run")
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
    parser.add_argument("--cases", default=os.path.relpath(cases))
    arguments = parser.parse_args()

    # both expectations of one program, the B0 one as committed
    a0 = make_cases.predicate_b0_case("A0")
    b0 = make_cases.predicate_b0_case("B0")
    if a0.script != b0.script or a0.ingress != b0.ingress:
        fail("the A0 and B0 builds of the case differ in their script or ingress beats")
    with tempfile.TemporaryDirectory() as folder:
        b0.save(folder)
        b0_files = {}
        for suffix in SUFFIXES:
            with open(os.path.join(folder, CASE + suffix)) as handle:
                b0_files[suffix] = handle.read()
    for suffix in SUFFIXES:
        path = os.path.join(arguments.cases, CASE + suffix)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as handle:
            if handle.read() != b0_files[suffix]:
                fail(f"{path} differs from what the model writes: run model/make_cases.py")
    expected = predicted_errors(a0, b0)
    if not expected:
        fail(f"the model predicts no difference between A0 and B0 in {CASE}")

    # the run
    if not os.path.isfile(arguments.log):
        fail(f"no log {arguments.log}")
    with open(arguments.log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    if arguments.status != 0:
        fail(f"the simulator exited with {arguments.status} ({arguments.log})")
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if verdicts == ["BENCH PASS"]:
        fail(f"{CASE} passed, so this RTL writes as B0 does, not as A0")
    if verdicts != ["BENCH FAIL"]:
        fail(f"the run gave no single verdict ({len(verdicts)} verdict lines in {arguments.log})")
    summaries = [SUMMARY_LINE.match(line) for line in lines if SUMMARY_LINE.match(line)]
    if len(summaries) != 1:
        fail(f"no error count in {arguments.log}")
    errors = int(summaries[0].group(1))
    seen = [ERROR_LINE.match(line).group(1) for line in lines if ERROR_LINE.match(line)]

    # the same messages in the same order, and no others
    for index, (message, prediction) in enumerate(zip(seen, expected)):
        if message != prediction:
            fail(f"error {index + 1} is '{message}', predicted '{prediction}'")
    if len(seen) != min(len(expected), PRINTED_ERRORS):
        fail(f"{len(seen)} errors printed, predicted {min(len(expected), PRINTED_ERRORS)}")
    if errors != len(expected):
        fail(f"{errors} errors counted, predicted {len(expected)}")
    print(f"pass b0_expectation: {CASE} fails as predicted, {errors} errors from '{expected[0]}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
