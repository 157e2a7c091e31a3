#!/usr/bin/env python3
"""Deliberate test fault: mirror the first lane-record register file of a DEF, in place, so that its pins face away from its flops."""

import os
import re
import sys

MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "W": "FW", "FW": "W", "E": "FE", "FE": "E"}


def main():
    path = sys.argv[1]

    # The DEF is rewritten in place, so it must lie inside the working folder and never
    # behind the build link, which leads to the real build.
    if not os.path.realpath(path).startswith(os.getcwd() + os.sep):
        sys.exit(f"{path} lies outside {os.getcwd()}; damage only a copy of the project")
    text = open(path).read()

    macro = re.compile(r"^(\s*-\s+(\S+)\s+fakeregfile_128x64\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)", re.M)
    match = macro.search(text)
    if not match:
        sys.exit(f"{path} places no fakeregfile_128x64")
    turned = MIRRORED[match.group(3)]
    print(f"{match.group(2)}: {match.group(3)} turned to {turned}")
    text = text[:match.start(3)] + turned + text[match.end(3):]
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
