#!/usr/bin/env python3
"""Runs the bench of a patched source copy unchanged and with each hand mutant, and shows which runs catch it."""

import argparse
import concurrent.futures
import glob
import json
import os
import shutil
import subprocess
import sys
import time

UNMUTATED = "unmutated"


def relocate(path, source, copy):
    root = os.path.normpath(source)
    if path.startswith(root + os.sep):
        inside = os.path.relpath(path, root)
    elif not os.path.isabs(path) and os.path.isfile(os.path.join(source, path)):
        inside = path
    else:
        raise ValueError(f"{path} is not in {source}")
    return os.path.join(copy, inside)


def design_of(source, copy):
    with open(os.path.join(source, "design.json")) as stream:
        design = json.load(stream)
    design["files"] = [relocate(path, source, copy) for path in design["files"]]
    design["inc"] = [relocate(path, source, copy) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [relocate(path, source, copy) for path in bench["files"]]
    bench["inc"] = [relocate(path, source, copy) for path in bench.get("inc", [])]
    if "model" in design:
        design["model"] = relocate(design["model"], source, copy)
    return design


def label_of(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()) or "default"


class Variant:
    def __init__(self, name, patch, folder):
        self.name = name
        self.patch = patch
        self.folder = folder
        self.copy = os.path.join(folder, "src")
        self.summary = ""
        self.error = ""
        self.outcomes = {}
        self.seconds = 0.0

    def fail(self, message):
        self.error = message
        return self


def prepare(variant, source):
    if os.path.exists(variant.folder):
        shutil.rmtree(variant.folder)
    os.makedirs(variant.folder)
    shutil.copytree(source, variant.copy, symlinks=True)

    if variant.patch:
        with open(variant.patch) as stream:
            variant.summary = stream.readline().strip()
        if variant.summary.startswith(("---", "diff ")):
            variant.summary = ""
        log = os.path.join(variant.folder, "patch.log")
        with open(log, "w") as output:
            result = subprocess.run(
                ["patch", "-d", variant.copy, "-p1", "--fuzz=0", "--forward", "--no-backup-if-mismatch",
                 "--reject-file=-", "-i", os.path.abspath(variant.patch)],
                stdin=subprocess.DEVNULL, stdout=output, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            with open(log) as stream:
                variant.fail("patch does not apply: " + " | ".join(line.strip() for line in stream if line.strip()))
            return

    design = design_of(source, variant.copy)
    with open(os.path.join(variant.copy, "design.json"), "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


def build(variant, build_threads, options):
    with open(os.path.join(variant.copy, "design.json")) as stream:
        design = json.load(stream)
    bench = design["bench"]
    if options.bench_top:
        bench = dict(bench, top=options.bench_top, files=options.bench_file, inc=[])
    cells = sorted(glob.glob(os.path.join(variant.copy, "tb", "cells", "*.sv")))
    if not cells:
        return variant.fail(f"no cell models in {variant.copy}/tb/cells")

    # the folder of every design file is an include folder, as rtl/ is for the release bench
    folders = []
    for path in design["inc"] + bench["inc"] + [os.path.dirname(path) for path in design["files"]]:
        if path not in folders:
            folders.append(path)

    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--top-module", bench["top"], "--Mdir", os.path.join(variant.folder, "obj"), "-o", "bench",
               "-j", str(build_threads), "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1"]
    command += ["-I" + folder for folder in folders] + ["+define+" + define for define in options.define]
    command += cells + design["files"] + bench["files"]

    log = os.path.join(variant.folder, "build.log")
    with open(log, "w") as output:
        result = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log, errors="replace") as stream:
            first = next((line.strip() for line in stream if line.startswith("%Error")), "no %Error line")
        return variant.fail(f"build failed, see {log}: {first[:120]}")
    return variant


def verdict(log, returncode):
    with open(log, errors="replace") as stream:
        lines = [line.rstrip("\n") for line in stream]
    marks = [index for index, line in enumerate(lines) if line == "BENCH PASS" or line.startswith("BENCH FAIL")]
    if not marks:
        return "error", "no verdict line"

    # only the simulator's own report lines, which start with "- ", may follow the verdict
    last = marks[-1]
    trailing = [line for line in lines[last + 1:] if line.strip() and not line.startswith("- ")]
    if trailing:
        return "error", f"output after the verdict: {trailing[0][:80]}"
    if lines[last].startswith("BENCH FAIL"):
        return "fail", lines[last]
    if returncode != 0:
        return "error", f"BENCH PASS with exit code {returncode}"
    return "pass", lines[last]


def run(variant, runs, period_ns, timeout):
    binary = os.path.join(variant.folder, "obj", "bench")
    for plusargs in runs:
        label = label_of(plusargs)
        log = os.path.join(variant.folder, f"run.{label}.log")
        command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period_ns}"]
        with open(log, "w") as output:
            try:
                result = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=timeout)
            except subprocess.TimeoutExpired:
                variant.outcomes[label] = ("hang", f"no end within {timeout} s")
                continue
        variant.outcomes[label] = verdict(log, result.returncode)
    return variant


def judge(variant, runs, period_ns, build_threads, options):
    start = time.monotonic()
    if not variant.error:
        build(variant, build_threads, options)
    if not variant.error:
        run(variant, runs, period_ns, options.timeout)
    variant.seconds = time.monotonic() - start
    return variant


def result_of(variant, labels, every, hang_caught):
    if variant.error:
        return "error", "ERROR " + variant.error
    outcomes = [variant.outcomes[label][0] for label in labels]
    wrong = ["error"] if variant.name != UNMUTATED and hang_caught else ["error", "hang"]
    bad = [label for label, outcome in zip(labels, outcomes) if outcome in wrong]
    if bad:
        return "error", "ERROR " + "; ".join(f"{label}: {variant.outcomes[label][1]}" for label in bad)
    if variant.name == UNMUTATED:
        if all(outcome == "pass" for outcome in outcomes):
            return "clean", "all pass"
        return "error", "ERROR fails unmutated"
    hits = [outcome == "fail" or outcome == "hang" for outcome in outcomes]
    if all(hits) if every else any(hits):
        return "caught", "caught"
    return "survives", "SURVIVES"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="patched source copy, a folder holding design.json")
    parser.add_argument("patches", nargs="*", help="mutant patches, applied with -p1 to a fresh copy each")
    parser.add_argument("--out", required=True, help="folder for the copies, builds and logs")
    parser.add_argument("--run", action="append", dest="runs", metavar="PLUSARGS",
                        help="plusargs of one run, for example '+test=urgent'; the bench's own runs by default")
    parser.add_argument("--every", action="store_true",
                        help="a mutant is caught only when it fails every one of the runs")
    parser.add_argument("--hang-caught", action="store_true",
                        help="a run that does not end within the time-out catches the mutant")
    parser.add_argument("--timeout", type=float,
                        help="seconds a run may take; the bench's time for all its runs by default")
    parser.add_argument("--period-ns", type=float, help="clock period; the first clock's of design.json by default")
    parser.add_argument("--threads", type=int, default=4, help="threads in all; one build and its runs each")
    parser.add_argument("--bench-top", help="top module of an own testbench that replaces the design's bench")
    parser.add_argument("--bench-file", action="append", default=[], help="file of the own testbench")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="macro for the build")
    args = parser.parse_args()

    if args.threads < 1:
        sys.exit("hand mutants: --threads must be at least 1")
    if not os.path.isfile(os.path.join(args.source, "design.json")):
        sys.exit(f"FAIL hand mutants: no design.json in {args.source}")
    with open(os.path.join(args.source, "design.json")) as stream:
        design = json.load(stream)
    if bool(args.bench_top) != bool(args.bench_file):
        sys.exit("FAIL hand mutants: --bench-top and --bench-file go together")
    runs = args.runs if args.runs is not None else design["bench"]["plusargs"]
    labels = [label_of(plusargs) for plusargs in runs]
    if len(set(labels)) != len(labels):
        sys.exit("FAIL hand mutants: two runs have the same plusargs")
    period_ns = args.period_ns or design["clocks"][0]["period_ns"]
    args.timeout = args.timeout or design["bench"].get("seconds", 60)

    names = [os.path.basename(path).removesuffix(".patch") for path in args.patches]
    if len(set(names)) != len(names) or UNMUTATED in names:
        sys.exit("FAIL hand mutants: mutant names must differ and may not be " + UNMUTATED)
    os.makedirs(args.out, exist_ok=True)
    variants = [Variant(UNMUTATED, None, os.path.join(args.out, UNMUTATED))]
    variants += [Variant(name, path, os.path.join(args.out, name)) for name, path in zip(names, args.patches)]

    # every copy is taken before the first build, because make can rewrite the source copy meanwhile
    for variant in variants:
        try:
            prepare(variant, args.source)
        except (OSError, ValueError, KeyError) as error:
            variant.fail(f"copy failed: {error}")

    print(f"hand mutants: {len(variants) - 1} on {args.source}, {len(runs)} run(s) at {period_ns} ns, "
          f"{'every run' if args.every else 'one run'} must fail, a hang "
          f"{'catches' if args.hang_caught else 'is an error'}", flush=True)
    parallel = min(args.threads, len(variants))
    build_threads = max(1, args.threads // parallel)
    with concurrent.futures.ThreadPoolExecutor(max_workers=parallel) as pool:
        jobs = [pool.submit(judge, variant, runs, period_ns, build_threads, args)
                for variant in variants]
        for job in concurrent.futures.as_completed(jobs):
            variant = job.result()
            print(f"  {variant.name}: done in {variant.seconds:.0f} s", flush=True)

    # table
    results = [result_of(variant, labels, args.every, args.hang_caught) for variant in variants]
    width = max(len(variant.name) for variant in variants)
    columns = [max(len(label), 5) for label in labels]
    print()
    print(" " * width + "  " + "  ".join(label.ljust(column) for label, column in zip(labels, columns)) + "  result")
    for variant, (kind, text) in zip(variants, results):
        cells = []
        for label, column in zip(labels, columns):
            outcome = variant.outcomes.get(label, ("-", ""))[0]
            cells.append((outcome.upper() if outcome == "fail" else outcome).ljust(column))
        print(variant.name.ljust(width) + "  " + "  ".join(cells) + "  " + text)

    print()
    for variant in variants[1:]:
        if variant.summary:
            print(f"{variant.name}: {variant.summary}")
    kinds = [kind for kind, _ in results]
    verdict_line = "PASS" if kinds[0] == "clean" and set(kinds[1:]) <= {"caught"} else "FAIL"
    unmutated = "passes every run" if kinds[0] == "clean" else "in error"
    if len(variants) == 1:
        print(f"{verdict_line} bench on {args.source}: {unmutated}")
    else:
        print(f"{verdict_line} hand mutants: {kinds[1:].count('caught')} caught, {kinds[1:].count('survives')} survive, "
              f"{kinds[1:].count('error')} in error of {len(variants) - 1}; unmutated copy {unmutated}")
    return 0 if verdict_line == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
