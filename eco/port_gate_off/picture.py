#!/usr/bin/env python3
"""Picture of the spare cells and wires of a metal-only fix on the floorplan of its database."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path[:0] = [os.path.join(HERE, "..", "..", "flow"), os.path.join(HERE, "..", "..", "checks")]
from floorplan_picture import PHYSICAL_ONLY, PictureError, read_def, read_lef  # noqa: E402
from spare_table import SpareTableError, read_spare_table  # noqa: E402

SPARE = re.compile(r"^spare_g\d+_")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_table(path):
    cells = {}
    try:
        rows = read_spare_table(path)
    except SpareTableError as error:
        raise PictureError(str(error))
    for cell, _, net in rows:
        cells.setdefault(cell, set()).add(net)
    return cells


def read_wires(path, names):
    """Segments of the named nets' routes, as (layer, x0, y0, x1, y1) in DEF units."""
    wires = {name: [] for name in names}
    units = None
    current = None
    layer = None
    last = None
    with open(path) as stream:
        in_nets = False
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            if words[0] == "NETS":
                in_nets = True
                continue
            if not in_nets:
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[0] == "-":
                current = words[1] if words[1] in wires else None
                layer = None
                last = None
                continue
            if current is None:
                continue
            head = re.match(r"\s*(?:\+\s+ROUTED|NEW)\s+(\S+)", line)
            if head:
                layer = head.group(1)
                last = None
            for x, y in POINT.findall(line):
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None and layer is not None:
                    wires[current].append((layer, last[0], last[1], x, y))
                last = (x, y)
            if ";" in line:
                current = None
    if units is None:
        raise PictureError(f"{path} has no UNITS")
    empty = sorted(name for name, segments in wires.items() if not segments)
    if empty:
        raise PictureError(f"{path} has no routed segment on {', '.join(empty[:5])}")
    return {name: [(layer, x0 / units, y0 / units, x1 / units, y1 / units) for layer, x0, y0, x1, y1 in segments]
            for name, segments in wires.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the database before the fix")
    parser.add_argument("--final", required=True, help="DEF of the database after the fix")
    parser.add_argument("--spares", required=True, help="table of the used spares (cell, pin, net)")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, repeated or space-separated")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as plot
        from matplotlib.patches import Rectangle
    except ImportError:
        print("FAIL fix picture: matplotlib is missing, install it with python3 -m pip install -r requirements.txt")
        return 1

    try:
        sizes, _ = read_lef([path for item in args.lef for path in item.split()])
        used = read_table(args.spares)
        _, start, _ = read_def(args.start)
        die, final, _ = read_def(args.final)
        before = {name for name, *_ in start}
        after = {name for name, *_ in final}
        if before != after:
            raise PictureError(f"{args.final} does not hold the cells of {args.start}")
        missing = sorted(set(used) - after)
        if missing:
            raise PictureError(f"used spares not in {args.final}: {', '.join(missing[:5])}")
        start_nets = set()
        with open(args.start) as stream:
            for line in stream:
                match = re.match(r"\s+- (\S+) \(", line)
                if match:
                    start_nets.add(match.group(1))
        new_nets = sorted({net for nets in used.values() for net in nets} - start_nets)
        wires = read_wires(args.final, new_nets)
    except (PictureError, OSError) as error:
        print(f"FAIL fix picture: {error}")
        return 1

    width_um = die[2] - die[0]
    height_um = die[3] - die[1]
    figure = plot.figure(figsize=(args.width / 100, args.width / 100 * height_um / width_um + 0.3), dpi=100)
    axes = figure.add_axes([0.01, 0.06, 0.98, 0.93])
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.axis("off")
    axes.add_patch(Rectangle((die[0], die[1]), width_um, height_um, fill=False, linewidth=1, edgecolor="black"))
    free = 0
    for name, cell, x, y, _ in final:
        if PHYSICAL_ONLY.match(cell) or name in used:
            continue
        w, h = sizes[cell]
        if SPARE.match(name):
            free += not name.endswith(("_tie0", "_tie1"))
            colour = "#2ca02c"
        else:
            colour = "#f4d7a8" if w * h > 50 else "#d8d8d8"
        axes.add_patch(Rectangle((x, y), w, h, linewidth=0, facecolor=colour))
    segments = 0
    for name in new_nets:
        for layer, x0, y0, x1, y1 in wires[name]:
            axes.plot([x0, x1], [y0, y1], color="#1f77b4", linewidth=1.2, solid_capstyle="round")
            segments += 1
    for name, cell, x, y, _ in final:
        if name in used:
            w, h = sizes[cell]
            axes.add_patch(Rectangle((x - 0.4, y - 0.4), w + 0.8, h + 0.8, linewidth=0, facecolor="#d62728"))
    handles = [Rectangle((0, 0), 1, 1, facecolor=colour) for colour in ("#d62728", "#2ca02c", "#1f77b4")]
    labels = [f"used spares ({len(used)})", f"free spares ({free}, ties left out)", f"new nets ({len(new_nets)})"]
    figure.legend(handles, labels, loc="lower center", ncol=3, frameon=False, fontsize=8)
    figure.savefig(args.out, dpi=100, metadata={"Software": f"eco/port_gate_off/picture.py from {args.start} and {args.final}"})
    print(f"PASS fix picture: {len(used)} used spares and {segments} wire segments of {len(new_nets)} new nets in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
