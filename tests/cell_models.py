#!/usr/bin/env python3
"""Simulation models of the standard cells that netlists use, generated from the kit's Liberty."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def liberty_files(platform, threshold_voltages, corner):
    files = []
    for family in FAMILIES:
        for vt in threshold_voltages:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*")))
            found = [path for path in found if "FAKE" not in path]
            if not found:
                sys.exit(f"FAIL cell models: no {family} {vt} {corner} Liberty in {platform}")
            files.append(found[0])
    return files


def used_masters(netlists):
    masters = set()
    for path in netlists:
        text = open(path).read()
        masters.update(name for name, _ in INSTANCE.findall(text) if name not in ("module", "assign", "input", "output", "wire"))
    return masters


def declared_modules(paths):
    modules = set()
    for path in paths:
        modules.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--extra", action="append", default=[], help="hand-written models and macro models")
    parser.add_argument("--writer", required=True, help="model writer, to which the output and the Liberty files are appended")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--vt", default="LVT,SLVT")
    args = parser.parse_args()

    for path in args.netlist + args.extra:
        if not os.path.isfile(path):
            sys.exit(f"FAIL cell models: {path} is missing")

    # The clock gate is described by a state table, from which synthesis writes no model, so its
    # model comes from the testbench's own cells among the extra files.
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if os.path.exists(args.out):
        os.remove(args.out)
    # A netlist recovered to rvt takes the rvt models as well.
    threshold_voltages = args.vt.split(",")
    if "RVT" not in threshold_voltages and any(name.endswith("_ASAP7_75t_R") for name in used_masters(args.netlist)):
        threshold_voltages.append("RVT")
    command = shlex.split(args.writer) + [args.out] + liberty_files(args.platform, threshold_voltages, "TT")
    try:
        run = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        sys.exit(f"FAIL cell models: {error}")
    if run.returncode != 0 or not os.path.isfile(args.out):
        sys.exit(f"FAIL cell models: the writer ended with {run.returncode}\n{(run.stdout + run.stderr)[-2000:]}")

    netlist_modules = declared_modules(args.netlist)
    missing = used_masters(args.netlist) - declared_modules([args.out] + args.extra) - netlist_modules
    if missing:
        sys.exit(f"FAIL cell models: no model for {', '.join(sorted(missing))}")
    print(f"cell models: {args.out}")


if __name__ == "__main__":
    main()
