#!/usr/bin/env python3
"""Supply pins of the hand-off LEF under the bump pads, and hand-off SDC files that read no other file."""

import argparse
import math
import re
import sys
import tomllib

LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# feed points stand on strap centres, which the LEF gives to the nanometre
TOLERANCE = 0.001

# bump array over the block: first pad centre, pitch and pad size in um
FIRST = 25.0
PITCH = 50.0
PAD = 16.0

# commands that read a file, at the start of a command or of a bracketed one
READS = re.compile(r"(?:^|[;\[])\s*(source|read_\w+|open|exec|load|glob|file|include)\b")
ABSOLUTE = re.compile(r"(?:^|[\s{\"\[=])(~?/[^\s}\]\";]*)")
ENVIRONMENT = re.compile(r"\$(?:::)?env\(")


class CheckError(Exception):
    pass


def read_macro(path, macro):
    """Direction, use and the rectangles of each layer of every pin of the macro."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no macro {macro}")
    body = match.group(1)
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    if not size:
        raise CheckError(f"{path}: macro {macro} has no SIZE")
    pins = {}
    for name, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"\bDIRECTION\s+(\w+)", block)
        use = re.search(r"\bUSE\s+(\w+)", block)
        shapes = {}
        layer = None
        words = block.replace(";", " ; ").split()
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            elif word == "RECT":
                end = words.index(";", index)
                try:
                    x0, y0, x1, y1 = (float(value) for value in words[end - 4:end])
                except ValueError:
                    raise CheckError(f"{path}: pin {name} has an unreadable RECT: {' '.join(words[index:end])}")
                if layer is None:
                    raise CheckError(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": shapes,
        }
    return (float(size.group(1)), float(size.group(2))), pins


def read_sources(path):
    try:
        with open(path, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise CheckError(f"{path} has no power.sources ({type(error).__name__}: {error})")
    if not isinstance(sources, dict) or set(sources) != set(SUPPLIES):
        raise CheckError(f"{path} gives sources for {', '.join(sorted(sources)) or 'no net'}, not for {', '.join(SUPPLIES)}")
    for net, points in sources.items():
        for point in points:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and all(isinstance(value, (int, float)) for value in point[1:])):
                raise CheckError(f"{path}: {net} source {point!r} is not [layer, x, y]")
    return sources


# The pads are found from the feed points alone. Each point must lie under the pad of the array
# nearest to it, on that pad's net, and every pad of the array must feed at least one point.
def read_bumps(path, width, height):
    sources = read_sources(path)
    columns = max(0, math.ceil((width - FIRST) / PITCH))
    rows = max(0, math.ceil((height - FIRST) / PITCH))
    half = PAD / 2
    fed = {}
    problems = []
    for net, points in sources.items():
        for layer, x, y in points:
            column = round((x - FIRST) / PITCH)
            row = round((y - FIRST) / PITCH)
            bump_x = FIRST + column * PITCH
            bump_y = FIRST + row * PITCH
            if not (0 <= column < columns and 0 <= row < rows) or abs(x - bump_x) > half or abs(y - bump_y) > half:
                problems.append(f"{net} source point ({x:g}, {y:g}) lies under no bump pad")
                continue
            owner = "VDD" if (row + column) % 2 == 0 else "VSS"
            if owner != net:
                problems.append(f"{net} source point ({x:g}, {y:g}) lies under the {owner} bump ({bump_x:g}, {bump_y:g})")
                continue
            fed[(column, row)] = fed.get((column, row), 0) + 1
    bumps = []
    for column in range(columns):
        for row in range(rows):
            x = FIRST + column * PITCH
            y = FIRST + row * PITCH
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            if (column, row) not in fed:
                problems.append(f"bump ({x:g}, {y:g}) {net} feeds no source point")
            bumps.append((x, y, net))
    return bumps, sources, problems


def check_lef(lef, macro, bumps_file):
    (width, height), pins = read_macro(lef, macro)
    bumps, sources, failures = read_bumps(bumps_file, width, height)
    lines = []

    for net, use in SUPPLIES.items():
        pin = pins.get(net)
        if pin is None:
            failures.append(f"{net} is no pin of {macro}")
            continue
        if pin["use"] != use:
            failures.append(f"pin {net} has USE {pin['use']}, not {use}")
        if pin["direction"] != "INOUT":
            failures.append(f"pin {net} has DIRECTION {pin['direction']}, not INOUT")
        if not pin["shapes"].get(LAYER):
            failures.append(f"pin {net} has no shape on {LAYER}")

    # every bump pad covers the centre line of a strap of its own net along the pad's whole height
    half = PAD / 2
    for x, y, net in bumps:
        if not (half <= x <= width - half and half <= y <= height - half):
            failures.append(f"bump ({x:g}, {y:g}) {net}: pad is not inside the {width:g} x {height:g} um block")
            continue
        straps = [
            shape for shape in pins.get(net, {}).get("shapes", {}).get(LAYER, [])
            if x - half <= (shape[0] + shape[2]) / 2 <= x + half and shape[1] <= y - half and shape[3] >= y + half
        ]
        if not straps:
            failures.append(f"bump ({x:g}, {y:g}) {net}: no {LAYER} shape of pin {net} under the {PAD:g} um pad")
        else:
            lines.append(f"bump ({x:g}, {y:g}) {net}: {len(straps)} {LAYER} straps of pin {net} under the pad")

    # the sign-off's IR analysis fed the grid at these points, so each must be on a pin shape
    for net in SUPPLIES:
        points = sources.get(net, [])
        if not points:
            failures.append(f"{bumps_file} gives no source point for {net}")
        shapes = pins.get(net, {}).get("shapes", {})
        missing = [
            (layer, x, y) for layer, x, y in points
            if not any(x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE
                       for x0, y0, x1, y1 in shapes.get(layer, []))
        ]
        if missing:
            layer, x, y = missing[0]
            failures.append(f"{len(missing)} of {len(points)} {net} source points lie on no shape of pin {net}, "
                            f"first ({x:g}, {y:g}) on {layer}")
        elif points:
            lines.append(f"{net}: all {len(points)} source points of the sign-off lie on {LAYER} shapes of pin {net}")

    return lines, failures, len(bumps)


def check_sdc(path):
    failures = []
    commands = 0
    with open(path) as handle:
        text = handle.read()
    # join continued lines, so that each command is one line
    for number, line in enumerate(text.replace("\\\n", " ").split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        commands += 1
        reads = READS.search(line)
        if reads:
            failures.append(f"command {commands} ({reads.group(1)}) reads another file: {line[:80]}")
        absolute = ABSOLUTE.search(line)
        if absolute:
            failures.append(f"command {commands} names an absolute path {absolute.group(1)}: {line[:80]}")
        if ENVIRONMENT.search(line):
            failures.append(f"command {commands} reads the environment: {line[:80]}")
    if commands == 0:
        failures.append("holds no command")
    return commands, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="hand-off LEF")
    parser.add_argument("--macro", required=True, help="block name in the LEF")
    parser.add_argument("--bumps", required=True, help="bump array of the sign-off (signoff/*_bumps.toml)")
    parser.add_argument("--sdc", action="append", default=[], help="hand-off SDC file; may be repeated")
    args = parser.parse_args()

    failed = False
    try:
        lines, failures, count = check_lef(args.lef, args.macro, args.bumps)
    except (CheckError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        lines, failures, count = [], [f"unreadable: {error}"], 0
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL lef {args.lef}: {failure}")
    if failures:
        failed = True
    else:
        print(f"PASS lef {args.lef}: VDD and VSS are {LAYER} pins under all {count} bump pads")

    if not args.sdc:
        print("FAIL sdc: no SDC file given")
        failed = True
    for path in args.sdc:
        try:
            commands, failures = check_sdc(path)
        except (OSError, UnicodeDecodeError) as error:
            commands, failures = 0, [str(error)]
        for failure in failures:
            print(f"FAIL sdc {path}: {failure}")
        if failures:
            failed = True
        else:
            print(f"PASS sdc {path}: {commands} commands, none reads a file, the environment or an absolute path")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
