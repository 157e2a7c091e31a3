#!/usr/bin/env python3
"""Deliberate test fault: write a copy of a GDS file with one standard-cell instance of the top moved.
With --metal the copy holds a metal-only change instead (one M2 box added, one M3 shape removed and
one via moved), which the mask report must pass."""

import argparse
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    python = os.environ.get("PYTHON_EXE")
    if not python or os.path.abspath(python) == os.path.abspath(sys.executable) or os.environ.get("MOVE_GDS_RETRY"):
        sys.exit("the klayout Python module is not installed")
    os.environ["MOVE_GDS_RETRY"] = "1"
    os.execv(python, [python] + sys.argv)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--cell", default=r"^(?!FILLER|DECAP|TAPCELL).+_ASAP7_75t_(L|R|SL)$",
                        help="cells whose first instance in the top is moved")
    parser.add_argument("--dx", type=float, default=0.054, help="move to the east, um (one site)")
    parser.add_argument("--metal", action="store_true", help="make a metal-only change instead")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    step = round(args.dx / layout.dbu)

    if args.metal:
        m2 = layout.layer(20, 0)
        m3 = layout.layer(30, 0)
        center = top.bbox().center()
        top.shapes(m2).insert(db.Box(center.x, center.y, center.x + 72, center.y + 400))
        doomed = next(iter(top.shapes(m3).each()), None)
        if doomed is None:
            sys.exit(f"{args.gds} has no M3 shape in {top.name}")
        top.shapes(m3).erase(doomed)
        via = next((instance for instance in top.each_inst() if instance.cell.name.startswith("VIA_VIA23")), None)
        if via is None:
            sys.exit(f"{args.gds} has no VIA_VIA23 instance in {top.name}")
        via.transform(db.Trans(db.Vector(step, 0)))
        layout.write(args.out)
        print(f"{args.out}: M2 box added at ({center.x * layout.dbu:.3f}, {center.y * layout.dbu:.3f}), "
              f"one M3 shape removed, one VIA_VIA23 moved {args.dx} um east")
        return

    pattern = re.compile(args.cell)
    chosen = next((instance for instance in top.each_inst() if pattern.match(instance.cell.name)), None)
    if chosen is None:
        sys.exit(f"{args.gds} has no instance of a cell matching {args.cell} in {top.name}")
    x, y = chosen.trans.disp.x * layout.dbu, chosen.trans.disp.y * layout.dbu
    name = chosen.cell.name
    chosen.transform(db.Trans(db.Vector(step, 0)))
    layout.write(args.out)
    print(f"{args.out}: {name} at ({x:.4f}, {y:.4f}) moved {args.dx} um east")


if __name__ == "__main__":
    main()
