#!/usr/bin/env python3
"""Deliberate test fault: tie the scan enable of one scan flop low in a netlist, in place."""

import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()

    # first scan flop whose scan enable is a net
    flop = re.compile(r"^(\s*SDF\w+\s+(\\\S+|\w+)\s*\([^;]*?\.SE\()\s*([^()\s]+)\s*(\))", re.M)
    match = flop.search(text)
    if not match:
        sys.exit(f"{path} has no scan flop with a scan enable net")
    print(f"{match.group(2)}: SE moved from {match.group(3)} to 1'b0")
    text = text[:match.start(3)] + "1'b0" + text[match.end(3):]
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
