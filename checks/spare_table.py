"""The table of spare pins that a metal fix uses: a header line ``cell pin net``, then one line of
three tab-separated names for each pin that the fix connects. Empty lines and lines that start
with # are skipped. The spare check, the scan-shift simulation, the floorplan check, the spare
faults and the fix's picture all read it here."""

import os
import re

HEADER = ["cell", "pin", "net"]
SHOWN = 5


class SpareTableError(Exception):
    """Every line that does not parse, each in ``problems``."""

    def __init__(self, path, problems):
        self.problems = problems
        more = " and %d more" % (len(problems) - SHOWN) if len(problems) > SHOWN else ""
        super().__init__("%s: %s%s" % (path, "; ".join(problems[:SHOWN]), more))


def read_spare_table(path):
    """Return the rows as (cell, pin, net) tuples in file order, or raise SpareTableError."""
    if not os.path.isfile(path):
        raise SpareTableError(path, ["no spare table %s" % path])
    rows = []
    problems = []
    seen = set()
    header = False
    with open(path) as stream:
        lines = stream.read().split("\n")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\r").split("\t")
        if not header:
            if fields != HEADER:
                problems.append("line %d is not the header cell, pin, net: %s" % (number, line.strip()[:120]))
                break
            header = True
            continue
        if len(fields) != 3 or not all(fields) or any(re.search(r"\s", field) for field in fields):
            problems.append("line %d is not three tab-separated names: %s" % (number, line.strip()[:120]))
            continue
        if tuple(fields[:2]) in seen:
            problems.append("line %d lists %s/%s again" % (number, fields[0], fields[1]))
            continue
        seen.add(tuple(fields[:2]))
        rows.append(tuple(fields))
    if not header and not problems:
        problems.append("the table has no header line")
    if problems:
        raise SpareTableError(path, problems)
    return rows
