#!/usr/bin/env python3
"""Standard-cell power of several sign-off power runs side by side, without a target."""
import argparse
import sys

from power_targets import figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run with a passed power check")
    args = parser.parse_args()
    rows = []
    for item in args.runs:
        label, sep, folder = item.partition("=")
        if not sep:
            sys.exit(f"power compare: FAIL {item} is not LABEL=FOLDER")
        rows.append((label, figures(folder)))
    base = rows[0][1]
    print(f"{'run':<28} {'power_mw':>9} {'cells_mw':>9} {'change':>8} {'leak_uw':>8}")
    for label, values in rows:
        change = values["cells"] - base["cells"]
        print(f"{label:<28} {values['power']:9.3f} {values['cells']:9.3f} {change:+8.3f} {values['cell_leakage'] * 1e3:8.2f}")
    print(f"power compare: {len(rows)} runs read")


if __name__ == "__main__":
    main()
