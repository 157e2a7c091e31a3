#!/usr/bin/env python3
"""Deliberate test fault: drop the feed points of the north-east VSS bump from a bump file, in place, leaving its comment lines as they were."""

import os
import re
import sys

FIRST = 25.0
PITCH = 50.0
HALF_PAD = 8.0
POINT = re.compile(r'\["(\w+)", (-?[\d.]+), (-?[\d.]+)\]')


def main():
    path = sys.argv[1]

    # The file is rewritten in place, so it must lie inside the working folder and never
    # behind the build link, which leads to the real build.
    if not os.path.realpath(path).startswith(os.getcwd() + os.sep):
        sys.exit(f"{path} lies outside {os.getcwd()}; damage only a copy of the project")
    text = open(path).read()

    line = re.search(r"^sources\.VSS = \[.*\]$", text, re.M)
    if not line:
        sys.exit(f"{path} has no sources.VSS line")
    points = POINT.findall(line.group(0))
    if not points:
        sys.exit(f"{path} lists no VSS source point")
    corner = max(points, key=lambda point: float(point[1]) + float(point[2]))
    x, y = (FIRST + PITCH * round((float(value) - FIRST) / PITCH) for value in corner[1:])
    kept = [point for point in points if abs(float(point[1]) - x) > HALF_PAD or abs(float(point[2]) - y) > HALF_PAD]
    print(f"VSS: {len(points) - len(kept)} of {len(points)} feed points of the bump at ({x:g}, {y:g}) dropped")
    listed = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in kept)
    text = text[:line.start()] + f"sources.VSS = [{listed}]" + text[line.end():]
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
