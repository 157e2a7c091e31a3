#!/usr/bin/env python3
"""Slack, start, end and units of the paths in the layout tool's path reports."""

import argparse
import collections
import json
import pathlib
import re
import sys

KEY = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner): (.+)$")
CONTINUED = re.compile(r"^\s+\(.*\)$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
PIN = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+[v^]\s+(\S+)\s+\([^)]+\)$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
VALUE = re.compile(r"^\s*(?:-?[\d.]+\s+)?-?[\d.]+\s+(?:[v^]\s+)?([A-Za-z].*)$")
MESSAGE = re.compile(r"^\[(WARNING|INFO) ")
GROUP = re.compile(r"^\S+ group (.+)$")
END = re.compile(r"^(\S+) \([^)]+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
END_HEADER = re.compile(r"^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$")


class ReportError(Exception):
    pass


def label(path):
    parts = pathlib.Path(path).with_suffix("").parts
    if len(parts) < 3:
        raise ReportError(f"{path} is not in a MODE/CORNER folder")
    return "/".join(parts[-3:])


def read_units(path):
    units = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"no units beside the report: {error}")
    if not lines or lines[0].split("\t") != ["pin", "unit", "by", "fanin", "fanout"]:
        raise ReportError(f"{path}: not a units table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ReportError(f"{path}:{number}: expected 5 fields, found {len(fields)}")
        units[fields[0]] = fields[1]
    return units


def read_paths(path):
    paths = []
    current = None
    section = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        where = f"{path}:{number}"
        key = KEY.match(line)
        if key:
            name, value = key.groups()
            if name in ("Startpoint", "Endpoint"):
                value = value.split()[0]
            if name == "Startpoint":
                current = {"start": value, "pins": [], "slack": None}
                paths.append(current)
                section = "header"
            elif current is None or section != "header":
                raise ReportError(f"{where}: {name} outside a path header")
            current[name] = value
        elif not line.strip() or MESSAGE.match(line) or re.fullmatch(r"-+", line) or line == "No paths found.":
            continue
        elif current is None:
            raise ReportError(f"{where}: unparsed line outside a path: {line.strip()}")
        elif CONTINUED.match(line) and section == "header":
            continue
        elif HEADER.match(line):
            section = "arrival"
        elif PIN.match(line):
            fanout, _, pin = PIN.match(line).groups()
            if section == "arrival":
                current["pins"].append((pin, fanout is not None))
        elif SLACK.match(line):
            current["slack"] = float(SLACK.match(line).group(1))
            section = None
        elif VALUE.match(line):
            if VALUE.match(line).group(1) == "data arrival time" and section == "arrival":
                section = "required"
        else:
            raise ReportError(f"{where}: unparsed line: {line.strip()}")
    for number, found in enumerate(paths, 1):
        missing = [name for name in ("Endpoint", "Path Group", "Path Type", "slack") if found.get(name) is None]
        if missing:
            raise ReportError(f"{path}: path {number} lacks {', '.join(missing)}")
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def path_units(found, units, where):
    pins = found["pins"]
    start = found["start"]
    first = next((at for at, (pin, _) in enumerate(pins) if pin == start or pin.rsplit("/", 1)[0] == start), None)
    if first is None:
        raise ReportError(f"{where}: the path from {start} never reaches its startpoint")
    chain = []
    for pin, driven in pins[first:]:
        if pin not in units:
            if driven:
                raise ReportError(f"{where}: {pin} on the path from {start} has no unit")
            continue
        unit = units[pin]
        if unit != "-" and (not chain or chain[-1] != unit):
            chain.append(unit)
    return chain


def read_ends(path, margin):
    ends = collections.OrderedDict()
    group = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or MESSAGE.match(line) or re.fullmatch(r"-+", line) or END_HEADER.match(line):
            continue
        if line == "No paths found.":
            continue
        if GROUP.match(line):
            group = GROUP.match(line).group(1)
            continue
        end = END.match(line)
        if not end or group is None:
            raise ReportError(f"{where}: unparsed line: {line.strip()}")
        pin, slack = end.group(1), float(end.group(2))
        if slack > margin:
            raise ReportError(f"{where}: {pin} has {slack} ps, outside the {margin} ps margin")
        ends.setdefault(pin, []).append((group, slack))
    return ends


def table(rows, head):
    widths = [max(len(str(row[column])) for row in [head] + rows) for column in range(len(head))]
    lines = []
    for row in [head] + rows:
        cells = [str(cell).rjust(width) if isinstance(cell, float) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", nargs="+", default=[], help="full path reports, each beside its units.tsv")
    parser.add_argument("--ends", nargs="*", default=[], help="endpoint lists within the margin")
    parser.add_argument("--margin", type=float, default=50.0, help="margin of the endpoint lists in ps")
    parser.add_argument("--signoff", help="report.json of a sign-off run, for its worst slacks")
    args = parser.parse_args()

    out = []
    worst = {}
    try:
        for report in args.paths:
            units = read_units(pathlib.Path(report).parent / "units.tsv")
            paths = read_paths(report)
            rows = []
            for number, found in enumerate(paths, 1):
                chain = path_units(found, units, f"{report} path {number}")
                rows.append([found["Path Group"], found["slack"], found["start"], found["Endpoint"], " > ".join(chain)])
            worst[label(report)] = min(found["slack"] for found in paths)
            corners = sorted({found.get("Corner", "-") for found in paths})
            out.append(f"{label(report)}: {len(paths)} paths at {', '.join(corners)}, slack in ps")
            out.append(table(rows, ["group", "slack", "startpoint", "endpoint", "units"]))
            out.append("")

        if args.ends:
            rows = []
            for report in args.ends:
                ends = read_ends(report, args.margin)
                groups = collections.Counter(group for entries in ends.values() for group, _ in entries)
                least = min((slack for entries in ends.values() for _, slack in entries), default=None)
                rows.append([label(report), len(ends), "-" if least is None else least,
                             ", ".join(f"{group} {count}" for group, count in groups.items()) or "-"])
            out.append(f"endpoints within {args.margin:g} ps of their limit")
            out.append(table(rows, ["report", "endpoints", "least slack", "by group"]))
            out.append("")

        if args.signoff:
            figures = json.load(open(args.signoff))["figures"]
            rows = []
            for name, slack in worst.items():
                mode, corner, check = name.split("/")
                key = f"{check}_slack_{mode}_{corner.upper()}_ns"
                if check not in ("setup", "hold"):
                    continue
                if key not in figures:
                    raise ReportError(f"{args.signoff} has no figure {key}")
                theirs = round(figures[key] * 1000, 1)
                rows.append([name, slack, theirs, round(slack - theirs, 1)])
            out.append(f"worst slack in ps against {args.signoff}")
            out.append(table(rows, ["report", "here", "sign-off", "difference"]))
        else:
            out.append("worst slack: no sign-off run given")
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"FAIL paths: {error}")
        return 1

    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
