#!/usr/bin/env python3
"""Deliberate test fault: swap lvt logic cells of a netlist to slvt, in place, until slvt reaches a share."""

import argparse
import math
import re

CELL = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L|SL|SRAM)(\s+(?:\\\S+|\w+)\s*\()", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# flops, latches and clock gates keep their threshold, as in the flow
KEPT = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--share", type=float, default=26.0, help="slvt share to reach, in percent")
    args = parser.parse_args()
    text = open(args.netlist).read()

    cells = [match for match in CELL.finditer(text) if not PHYSICAL.match(match.group(2))]
    slvt = sum(1 for match in cells if match.group(3) == "SL")
    wanted = math.ceil(args.share / 100 * len(cells)) - slvt
    swapped = [match for match in cells if match.group(3) == "L" and not KEPT.match(match.group(2))][:max(wanted, 0)]
    if len(swapped) < wanted:
        raise SystemExit(f"{args.netlist} has too few lvt logic cells to reach {args.share:g}% slvt")

    for match in reversed(swapped):
        text = text[:match.start(3)] + "SL" + text[match.end(3):]
    open(args.netlist, "w").write(text)
    print(f"{len(swapped)} of {len(cells)} cells swapped to slvt, {slvt + len(swapped)} slvt in all")


if __name__ == "__main__":
    main()
