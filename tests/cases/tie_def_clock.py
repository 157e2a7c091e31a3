#!/usr/bin/env python3
"""Deliberate test fault: move the clock pin of one functional scan flop onto a spare tie net, in a copy of a DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--tie-net", default="spare_g00_low0", help="net of a tie cell that takes the pin")
    args = parser.parse_args()
    text = open(args.def_file).read()

    # the first clock pin of a flop on a net of the clk tree
    pin = re.search(r" \( ((?!spare_g)\S+) CLK \)(?=[^;]*\+ USE CLOCK)", text[text.index("\nNETS"):])
    if pin is None:
        sys.exit(f"{args.def_file} has no flop on a clock net")
    start = text.index("\nNETS") + pin.start()
    text = text[:start] + text[start + len(pin.group(0)):]
    tie = re.search(r"\n\s*- %s\b[^\n]*" % re.escape(args.tie_net), text)
    if tie is None:
        sys.exit(f"{args.def_file} has no net {args.tie_net}")
    text = text[:tie.end()] + pin.group(0) + text[tie.end():]
    open(args.out, "w").write(text)
    print(f"{pin.group(1)}: CLK moved to {args.tie_net}")


if __name__ == "__main__":
    main()
