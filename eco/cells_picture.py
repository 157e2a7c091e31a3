#!/usr/bin/env python3
"""Picture of the cells that an ECO added, against the cells of the database it started from."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from floorplan_picture import PHYSICAL_ONLY, PictureError, read_def, read_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the database before the ECO")
    parser.add_argument("--final", required=True, help="DEF of the database after the ECO")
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
        print("FAIL ECO picture: matplotlib is missing, install it with python3 -m pip install -r requirements.txt")
        return 1

    try:
        sizes, _ = read_lef([path for item in args.lef for path in item.split()])
        _, start, _ = read_def(args.start)
        die, final, _ = read_def(args.final)
        before = {name for name, cell, *_ in start if not PHYSICAL_ONLY.match(cell)}
        added = [item for item in final if item[0] not in before and not PHYSICAL_ONLY.match(item[1])]
        if not added:
            raise PictureError(f"{args.final} adds no cell to {args.start}")
        missing = sorted({cell for _, cell, *_ in final if cell not in sizes})
        if missing:
            raise PictureError(f"cells without LEF: {', '.join(missing[:5])}")
    except PictureError as error:
        print(f"FAIL ECO picture: {error}")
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
    for name, cell, x, y, _ in final:
        if PHYSICAL_ONLY.match(cell):
            continue
        w, h = sizes[cell]
        if name in before:
            block = w * h > 50
            axes.add_patch(Rectangle((x, y), w, h, linewidth=0, facecolor="#f4d7a8" if block else "#d0d0d0"))
    kinds = {"flops": ("#d62728", re.compile(r"^SDF")), "clock gate and leaf buffers": ("#1f77b4", re.compile(r"^(ICG|BUF)")),
             "logic": ("#ff7f0e", re.compile(r"."))}
    counts = dict.fromkeys(kinds, 0)
    # logic first, so that flops and clock cells stay in sight
    drawn = []
    for name, cell, x, y, _ in added:
        kind = next(kind for kind, (_, pattern) in kinds.items() if pattern.match(cell))
        drawn.append(({"logic": 0, "flops": 1}.get(kind, 2), kind, cell, x, y))
        counts[kind] += 1
    for _, kind, cell, x, y in sorted(drawn, key=lambda item: item[0]):
        w, h = sizes[cell]
        least = 1.6 if kind == "clock gate and leaf buffers" else 0.8
        axes.add_patch(Rectangle((x, y), max(w, least), max(h, least), linewidth=0, facecolor=kinds[kind][0]))
    labels = [f"{kind} ({count})" for kind, count in counts.items()]
    handles = [Rectangle((0, 0), 1, 1, facecolor=kinds[kind][0]) for kind in kinds]
    figure.legend(handles, labels, loc="lower center", ncol=3, frameon=False, fontsize=8)
    figure.savefig(args.out, dpi=100, metadata={"Software": f"eco/cells_picture.py from {args.start} and {args.final}"})
    print(f"PASS ECO picture: {len(added)} added cells drawn in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
