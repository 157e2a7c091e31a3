#!/usr/bin/env python3
"""Compares the port traces in the logs of two passed bench runs, clock by clock."""

import argparse
import re
import sys

EQUAL, DIFFERENT, UNUSABLE = 0, 1, 2
FAILED = re.compile(r"^BENCH FAIL|%Error|Assertion failed")


def read_run(path):
    try:
        with open(path, errors="replace") as stream:
            lines = [line.rstrip("\n") for line in stream]
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")

    # The verdict is read as the sign-off reads it, with trace lines left out, because a clock
    # edge at the time of $finish can still print one after the verdict.
    said = [line for line in lines if line.strip() and not line.startswith(("- ", "PORT "))]
    if any(FAILED.search(line) for line in said):
        raise ValueError(f"{path}: the run failed")
    if not said or said[-1] != "BENCH PASS":
        raise ValueError(f"{path}: the run did not end with BENCH PASS")

    traces = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("PORT "):
            continue
        words = line.split()
        if len(words) < 4 or not words[2].isdigit():
            raise ValueError(f"{path}:{number}: unparsed trace line: {line[:100]}")
        traces.setdefault(words[1], []).append((number, line))
    if not traces:
        raise ValueError(f"{path}: no PORT lines, so the run was made without +port_trace")
    return traces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="log of the first run")
    parser.add_argument("other", help="log of the second run")
    args = parser.parse_args()

    try:
        reference = read_run(args.reference)
        other = read_run(args.other)
    except ValueError as error:
        print(f"FAIL trace compare: {error}")
        return UNUSABLE

    # clocks are compared apart, because lines of two clocks at one time can come in either order
    for clock in sorted(set(reference) | set(other)):
        first = reference.get(clock, [])
        second = other.get(clock, [])
        for index in range(max(len(first), len(second))):
            if index >= len(first) or index >= len(second) or first[index][1] != second[index][1]:
                left = f"line {first[index][0]}: {first[index][1]}" if index < len(first) else "end of trace"
                right = f"line {second[index][0]}: {second[index][1]}" if index < len(second) else "end of trace"
                print(f"FAIL trace compare: {clock} traces differ at their line {index + 1}")
                print(f"  {args.reference} {left}")
                print(f"  {args.other} {right}")
                return DIFFERENT

    counts = ", ".join(f"{len(reference[clock])} {clock}" for clock in sorted(reference))
    print(f"PASS trace compare: equal, {sum(len(lines) for lines in reference.values())} lines ({counts})")
    return EQUAL


if __name__ == "__main__":
    sys.exit(main())
