#!/usr/bin/env python3
"""Deliberate test fault: cut rst_n off the core reset synchronizer of a netlist, in place."""

import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()

    # The synchronizer flops are set by rst_n. With their set input tied inactive they
    # leave reset on their own after two clocks, so the core is never reset.
    flop = re.compile(r"^(\s*\w+\s+\\?u_reset_sync[./]stage\S*\s*\([^;]*?\.SETN\()\s*([^()\s]+)\s*(\))", re.M)
    found = list(flop.finditer(text))
    if not found:
        sys.exit(f"{path} has no reset synchronizer flop with a set input")
    for match in reversed(found):
        text = text[:match.start(2)] + "1'b1" + text[match.end(2):]
    print(f"{len(found)} synchronizer flops: SETN moved from {found[0].group(2)} to 1'b1")
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
