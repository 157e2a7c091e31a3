#!/usr/bin/env python3
"""Write faulty copies of a DEF with spare groups: a group removed, a spare input floating, a used spare's
input left on its tie net and a free spare's output loaded."""

import argparse
import os
import re
import sys

from spare_table import SpareTableError, read_spare_table


# inputs and tie net of each spare role
SPARE_INPUTS = {"flop": (["CLK", "D", "SE", "SI"], 0)}
SPARE_INPUTS.update({"nand%d" % n: (["A", "B"], 0) for n in range(6)})
SPARE_INPUTS.update({"nor%d" % n: (["A", "B"], 1) for n in range(6)})
SPARE_INPUTS.update({"inv%d" % n: (["A"], 1) for n in range(3)})
SPARE_INPUTS.update({"ao22": (["A1", "A2", "B1", "B2"], 1), "ao21": (["A1", "A2", "B"], 1), "buf": (["A"], 1)})
SPARE = re.compile(r"spare_g(\d+)_(\w+)")


class FaultError(Exception):
    pass


def section_bounds(lines, name):
    starts = [n for n, line in enumerate(lines) if name in line and re.fullmatch(r"\s*%s\s+\d+\s*;\s*" % name, line)]
    ends = [n for n, line in enumerate(lines) if name in line and line.strip() == "END %s" % name]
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


def net_statement(lines, net):
    start, end = section_bounds(lines, "NETS")
    head = re.compile(r"\s*-\s+%s(?=\s|$)" % re.escape(net))
    for number in range(start + 1, end):
        if net in lines[number] and head.match(lines[number]):
            last = number
            while not lines[last].rstrip().endswith(";"):
                last += 1
            return number, last
    raise FaultError("the DEF has no net %s" % net)


def move_pin(lines, cell, pin, old, new):
    """Take a pin off one net, or off none, and put it on another, which is made where missing."""
    if old is not None:
        first, last = net_statement(lines, old)
        pattern = re.compile(r"\(\s*%s\s+%s\s*\)\s?" % (re.escape(cell), re.escape(pin)))
        hits = 0
        for number in range(first, last + 1):
            lines[number], found = pattern.subn("", lines[number])
            hits += found
        if hits != 1:
            raise FaultError("net %s holds %s %s %d times, not once" % (old, cell, pin, hits))
    try:
        first, _ = net_statement(lines, new)
        head = re.match(r"\s*-\s+\S+", lines[first])
        lines[first] = lines[first][:head.end()] + " ( %s %s )" % (cell, pin) + lines[first][head.end():]
    except FaultError:
        start, end = section_bounds(lines, "NETS")
        lines[start] = "NETS %d ;" % (int(lines[start].split()[1]) + 1)
        lines.insert(end, "    - %s ( %s %s ) + USE SIGNAL ;" % (new, cell, pin))
    return lines


def read_table(path):
    try:
        return read_spare_table(path)
    except SpareTableError as error:
        raise FaultError(str(error))


def example(lines, group):
    """Put one NOR gate of a group on three nets of its own, as a fix would."""
    cell = "spare_g%02d_nor0" % group
    rows = []
    for pin in ("A", "B", "Y"):
        net = "example_g%02d_%s" % (group, pin.lower())
        lines = move_pin(lines, cell, pin, "spare_g%02d_low1" % group if pin != "Y" else None, net)
        rows.append((cell, pin, net))
    return lines, rows


def used_on_tie(lines, rows):
    for cell, pin, net in rows:
        match = SPARE.fullmatch(cell)
        if match and match.group(2) in SPARE_INPUTS and pin in SPARE_INPUTS[match.group(2)][0]:
            tie = "spare_g%s_low%d" % (match.group(1), SPARE_INPUTS[match.group(2)][1])
            return move_pin(lines, cell, pin, net, tie), "%s/%s moved from %s back to %s" % (cell, pin, net, tie)
    raise FaultError("the table lists no input of a spare cell")


def loaded_output(lines, rows, group):
    cell = "spare_g%02d_nand0" % group
    if cell in {row[0] for row in rows}:
        raise FaultError("%s is used, so it cannot show a free output loaded" % cell)

    # the first signal net with a cell pin on its first line
    start, end = section_bounds(lines, "NETS")
    for index in range(start + 1, end):
        head = re.match(r"\s*-\s+(\S+)\s+\(\s*(\S+)\s", lines[index])
        if head and head.group(2) != "PIN" and not head.group(1).startswith(("spare_", "example_")):
            net = head.group(1)
            break
    else:
        raise FaultError("the DEF has no signal net to load a spare output with")
    return move_pin(lines, cell, "Y", None, net), "%s/Y put on %s" % (cell, net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with spare groups")
    parser.add_argument("--out", required=True, help="folder for the faulty copies")
    parser.add_argument("--group", type=int, default=0, help="group to remove and to float an input of")
    parser.add_argument("--used", help="table of the used spare pins; without it a NOR gate of --example-group is used")
    parser.add_argument("--example-group", type=int, default=6, help="group whose NOR gate the example uses")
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

        # copies with used spares, on the given table or on the example
        table_path = os.path.join(args.out, "used.tsv")
        if args.used:
            rows = read_table(args.used)
            used = lines
        else:
            used, rows = example(list(lines), args.example_group)
            open(os.path.join(args.out, "example.def"), "w").write("\n".join(used))
        with open(table_path, "w") as stream:
            stream.write("cell\tpin\tnet\n" + "".join("%s\t%s\t%s\n" % tuple(row) for row in rows))
        on_tie, on_tie_text = used_on_tie(list(used), rows)
        loaded, loaded_text = loaded_output(list(used), rows, args.group)
        open(os.path.join(args.out, "used_on_tie.def"), "w").write("\n".join(on_tie))
        open(os.path.join(args.out, "loaded_output.def"), "w").write("\n".join(loaded))
    except (FaultError, OSError, ValueError, IndexError) as error:
        print("spare faults: %s" % error)
        return 1
    print("%s: group %02d removed (%d cells and its tie nets)" % (missing_path, args.group, cells))
    print("%s: spare_g%02d_nand0 A taken off spare_g%02d_low0" % (floating_path, args.group, args.group))
    if not args.used:
        print("%s: %s on %s" % (os.path.join(args.out, "example.def"), rows[0][0], ", ".join(row[2] for row in rows)))
    print("%s: %d used pins, %s" % (table_path, len(rows), "from %s" % args.used if args.used else "of the example"))
    print("%s: %s" % (os.path.join(args.out, "used_on_tie.def"), on_tie_text))
    print("%s: %s" % (os.path.join(args.out, "loaded_output.def"), loaded_text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
