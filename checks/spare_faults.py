#!/usr/bin/env python3
"""Write two faulty copies of a DEF with spare groups: one group removed, one spare input floating."""

import argparse
import os
import re
import sys


class FaultError(Exception):
    pass


def section_bounds(lines, name):
    starts = [n for n, line in enumerate(lines) if re.fullmatch(r"\s*%s\s+\d+\s*;\s*" % name, line)]
    ends = [n for n, line in enumerate(lines) if line.strip() == "END %s" % name]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise FaultError("the DEF has no single %s section" % name)
    return starts[0], ends[0]


def drop_statements(lines, name, doomed):
    """Remove the statements of a section whose name matches doomed, and fix the section's count."""
    start, end = section_bounds(lines, name)
    kept = []
    removed = 0
    dropping = False
    for line in lines[start + 1:end]:
        head = re.match(r"\s*-\s+(\S+)", line)
        if head:
            dropping = bool(doomed.fullmatch(head.group(1)))
            removed += dropping
        if not dropping:
            kept.append(line)
        if line.rstrip().endswith(";"):
            dropping = False
    count = int(lines[start].split()[1])
    header = "%s %d ;" % (name, count - removed)
    return lines[:start] + [header] + kept + lines[end:], removed


def without_group(lines, group):
    prefix = "spare_g%02d_" % group
    lines, cells = drop_statements(lines, "COMPONENTS", re.compile(re.escape(prefix) + r"\w+"))
    if not cells:
        raise FaultError("the DEF has no cells of group %02d" % group)
    lines, nets = drop_statements(lines, "NETS", re.compile(re.escape(prefix) + r"low[01]"))
    if nets != 2:
        raise FaultError("the DEF has %d tie nets of group %02d, not 2" % (nets, group))

    # pins of the removed cells on any other net go as well, so that the copy stays consistent
    start, end = section_bounds(lines, "NETS")
    pin = re.compile(r"\(\s*%s\w+\s+\S+\s*\)\s?" % re.escape(prefix))
    lines[start + 1:end] = [pin.sub("", line) for line in lines[start + 1:end]]
    return lines, cells


def with_floating_input(lines, group):
    net = "spare_g%02d_low0" % group
    pin = re.compile(r"\(\s*spare_g%02d_nand0\s+A\s*\)\s?" % group)
    start, end = section_bounds(lines, "NETS")
    inside = False
    hits = 0
    for number in range(start + 1, end):
        head = re.match(r"\s*-\s+(\S+)", lines[number])
        if head:
            inside = head.group(1) == net
        if inside:
            lines[number], found = pin.subn("", lines[number])
            hits += found
        if lines[number].rstrip().endswith(";"):
            inside = False
    if hits != 1:
        raise FaultError("net %s holds spare_g%02d_nand0 A %d times, not once" % (net, group, hits))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with spare groups")
    parser.add_argument("--out", required=True, help="folder for the faulty copies")
    parser.add_argument("--group", type=int, default=0, help="group to remove and to float an input of")
    args = parser.parse_args()

    try:
        lines = open(args.def_file).read().split("\n")
        removed, cells = without_group(list(lines), args.group)
        floating = with_floating_input(list(lines), args.group)
        os.makedirs(args.out, exist_ok=True)
        missing_path = os.path.join(args.out, "missing_group.def")
        floating_path = os.path.join(args.out, "floating_input.def")
        open(missing_path, "w").write("\n".join(removed))
        open(floating_path, "w").write("\n".join(floating))
    except (FaultError, OSError, ValueError, IndexError) as error:
        print("spare faults: %s" % error)
        return 1
    print("%s: group %02d removed (%d cells and its tie nets)" % (missing_path, args.group, cells))
    print("%s: spare_g%02d_nand0 A taken off spare_g%02d_low0" % (floating_path, args.group, args.group))
    return 0


if __name__ == "__main__":
    sys.exit(main())
