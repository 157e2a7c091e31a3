#!/usr/bin/env python3
"""Register-file power of a part against a reference, without the wires that the register files drive."""

import argparse
import csv
import os
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
MACRO_PREFIX = "fakeregfile_"


class CheckError(Exception):
    pass


def macros(run):
    path = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    found = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or tuple(reader.fieldnames) != COLUMNS:
            raise CheckError(f"{path} has the columns {reader.fieldnames}, not {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            if not row["cell"].startswith(MACRO_PREFIX):
                continue
            try:
                found[row["instance"]] = {key: float(row[key]) for key in COLUMNS[2:]}
            except (TypeError, ValueError):
                raise CheckError(f"{path} line {number} is not numeric: {row}")
    if not found:
        raise CheckError(f"{path} lists no register file")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="sign-off run of the reference")
    parser.add_argument("--part", required=True, help="sign-off run of the part")
    parser.add_argument("--tolerance", type=float, default=1e-9, help="allowed shortfall in W per register file")
    args = parser.parse_args()
    try:
        reference = macros(args.reference)
        part = macros(args.part)
        if sorted(reference) != sorted(part):
            raise CheckError(f"register files differ: {sorted(set(reference) ^ set(part))}")
    except CheckError as error:
        print(f"FAIL register-file power: {error}")
        return 1

    failed = 0
    print("register file\treference own mW\tpart own mW\treference wires mW\tpart wires mW\tresult")
    for name in sorted(part):
        own_reference = reference[name]["internal_w"] + reference[name]["leakage_w"]
        own_part = part[name]["internal_w"] + part[name]["leakage_w"]
        ok = own_part >= own_reference - args.tolerance
        failed += not ok
        print(f"{name}\t{1e3 * own_reference:.6f}\t{1e3 * own_part:.6f}\t{1e3 * reference[name]['switching_w']:.6f}\t"
              f"{1e3 * part[name]['switching_w']:.6f}\t{'pass' if ok else 'FAIL'}")
    own = sum(entry["internal_w"] + entry["leakage_w"] for entry in part.values())
    wires = sum(entry["switching_w"] for entry in part.values())
    print(f"part: {1e3 * own:.4f} mW in the register files, {1e3 * wires:.4f} mW in the wires that they drive")
    if failed:
        print(f"FAIL register-file power: {failed} of {len(part)} below the reference")
        return 1
    print(f"PASS register-file power: all {len(part)} at least the reference's, wires aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
