#!/usr/bin/env python3
"""Power targets of a part against a reference, from sign-off runs of both.

Standard-cell power is power_mw less macro_power_mw of a run's report.json; standard-cell
leakage is the leakage of every instance in power/instances.tsv that is not a register file.
A reference that is no longer built is given by its recorded figures instead.
"""
import argparse
import json
import sys
import tomllib


def fail(msg):
    sys.exit("power targets: FAIL " + msg)


def figures(folder):
    try:
        with open(f"{folder}/report.json") as f:
            report = json.load(f)
    except (OSError, ValueError) as e:
        fail(f"no readable report in {folder}: {e}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or str(power.get("status")).lower() != "pass":
        fail(f"the power check of {folder} did not run or did not pass")
    values = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        if not isinstance(values.get(key), (int, float)):
            fail(f"{folder}/report.json has no {key}")
    leakage = 0.0
    rows = 0
    try:
        with open(f"{folder}/power/instances.tsv") as f:
            head = f.readline().rstrip("\n").split("\t")
            if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{folder}/power/instances.tsv: unexpected header")
            for n, line in enumerate(f, 2):
                parts = line.rstrip("\n").split("\t")
                if len(parts) != 6:
                    fail(f"{folder}/power/instances.tsv:{n}: unread line")
                if not parts[1].startswith("fakeregfile"):
                    leakage += float(parts[4])
                rows += 1
    except OSError as e:
        fail(str(e))
    if rows == 0:
        fail(f"{folder}/power/instances.tsv has no instance")
    return {
        "power": values["power_mw"],
        "macro": values["macro_power_mw"],
        "cells": values["power_mw"] - values["macro_power_mw"],
        "cell_leakage": leakage * 1e3,
    }


def recorded(path):
    try:
        with open(path, "rb") as f:
            values = tomllib.load(f)
    except (OSError, ValueError) as e:
        fail(f"no readable figures in {path}: {e}")
    for key in ("cells_virus_mw", "macro_virus_mw", "cell_leakage_virus_mw", "cells_typical_mw"):
        if not isinstance(values.get(key), (int, float)) or isinstance(values.get(key), bool):
            fail(f"{path} has no {key}")
    virus = {"cells": values["cells_virus_mw"], "macro": values["macro_virus_mw"],
             "cell_leakage": values["cell_leakage_virus_mw"]}
    return virus, {"cells": values["cells_typical_mw"]}


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--reference", help="the reference's virus run")
    ap.add_argument("--part", required=True, help="the part's virus run")
    ap.add_argument("--reference-typical", help="the reference's typical run")
    ap.add_argument("--reference-figures", help="the reference's recorded figures, in place of its two runs")
    ap.add_argument("--part-typical", required=True, help="the part's typical run")
    ap.add_argument("--saving", type=float, required=True, help="least saving of standard-cell power, %%")
    ap.add_argument("--leakage-saving", type=float, help="least saving of standard-cell leakage, %%; without it the leakage is shown only")
    args = ap.parse_args()

    if args.reference_figures:
        if args.reference or args.reference_typical:
            fail("give the reference's runs or its recorded figures, not both")
        ref, ref_typ = recorded(args.reference_figures)
    elif args.reference and args.reference_typical:
        ref, ref_typ = figures(args.reference), figures(args.reference_typical)
    else:
        fail("no reference given")
    part, part_typ = figures(args.part), figures(args.part_typical)

    rows = [
        ("standard cells, virus", ref["cells"], part["cells"], args.saving),
        ("standard cells, typical", ref_typ["cells"], part_typ["cells"], args.saving),
        ("standard-cell leakage, virus", ref["cell_leakage"], part["cell_leakage"], args.leakage_saving),
    ]
    failed = 0
    print("target\treference mW\tpart mW\tsaving %\tleast %\tresult")
    for name, before, after, least in rows:
        saving = 100.0 * (before - after) / before
        if least is None:
            print(f"{name}\t{before:.3f}\t{after:.3f}\t{saving:.1f}\t-\tshown only")
            continue
        ok = saving >= least
        failed += not ok
        print(f"{name}\t{before:.3f}\t{after:.3f}\t{saving:.1f}\t{least:.0f}\t{'pass' if ok else 'FAIL'}")
    macro_ok = part["macro"] >= ref["macro"] - 0.005
    failed += not macro_ok
    print(f"register files, virus\t{ref['macro']:.3f}\t{part['macro']:.3f}\t-\t-\t{'pass' if macro_ok else 'FAIL'}")
    if failed:
        sys.exit(f"power targets: FAIL {failed} targets unmet")
    print("power targets: PASS")


if __name__ == "__main__":
    main()
