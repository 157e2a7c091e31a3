#!/usr/bin/env python3
"""Deliberate test fault: place the first lane-record register file of a DEF in R0, flush with the west core edge, in place."""

import os
import re
import sys


def main():
    path = sys.argv[1]

    # The DEF is rewritten in place, so it must lie inside the working folder and never
    # behind the build link, which leads to the real build.
    if not os.path.realpath(path).startswith(os.getcwd() + os.sep):
        sys.exit(f"{path} lies outside {os.getcwd()}; damage only a copy of the project")
    text = open(path).read()

    rows = [int(x) for x in re.findall(r"^ROW \S+ \S+ (-?\d+) -?\d+ ", text, re.M)]
    if not rows:
        sys.exit(f"{path} has no rows")
    core_x = min(rows)

    # R0 puts the pin edge west, so the pins sit on the core edge itself
    macro = re.compile(r"^(\s*-\s+(\S+)\s+fakeregfile_128x64\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\)\s+)(\w+)", re.M)
    match = macro.search(text)
    if not match:
        sys.exit(f"{path} places no fakeregfile_128x64")
    print(f"{match.group(2)}: x {match.group(3)} {match.group(5)} moved to x {core_x} N")
    text = text[:match.start(3)] + str(core_x) + match.group(4) + "N" + text[match.end(5):]
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
