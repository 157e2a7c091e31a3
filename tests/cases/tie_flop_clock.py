#!/usr/bin/env python3
"""Deliberate test fault: move the clock of one functional scan flop onto a tie net, in a copy of a netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--spares", default=r"spare_g\d+_", help="names of the spare cells, which are left alone")
    args = parser.parse_args()
    text = open(args.netlist).read()
    spare = re.compile(args.spares)

    # a functional tie cell's net if there is one, else a spare group's
    ties = [(match.group(2), match.group(3)) for match in
            re.finditer(r"^\s*(TIE(?:LO|HI)\w*)\s+(\\\S+|\w+)\s*\(\s*\.[HL]\(\s*([^()\s]+)\s*\)\s*\)\s*;", text, re.M)]
    ties.sort(key=lambda tie: bool(spare.match(tie[0])))
    if not ties:
        sys.exit(f"{args.netlist} has no tie cell")
    tie, net = ties[0]

    flop = re.compile(r"^(\s*SDF\w+\s+(\\\S+|\w+)\s*\([^;]*?\.CLK\()\s*([^()\s]+)\s*(\))", re.M)
    for match in flop.finditer(text):
        if not spare.match(match.group(2)):
            break
    else:
        sys.exit(f"{args.netlist} has no functional scan flop")
    # an escaped name ends at white space
    text = text[:match.start(3)] + net + (" " if net.startswith("\\") else "") + text[match.end(3):]
    open(args.out, "w").write(text)
    print(f"{match.group(2)}: CLK moved from {match.group(3)} to {net}, the net of tie cell {tie}")


if __name__ == "__main__":
    main()
