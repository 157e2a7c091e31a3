#!/usr/bin/env python3
"""Static drop of each instance on each rail, from the sign-off run's voltage files, with a map of each rail."""

import argparse
import csv
import hashlib
import json
import math
import os
import sys

COLUMNS = ("Instance", "X location", "Y location", "Voltage")
LISTED = 10
RECORD = "ir_record.txt"


class CheckError(Exception):
    pass


def read_rail(path, nominal):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    worst = {}
    highest = -math.inf
    lowest = math.inf
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or not set(COLUMNS) <= set(reader.fieldnames):
            raise CheckError(f"{path} lacks the columns {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError):
                raise CheckError(f"{path} line {number} is not numeric: {row}")
            if not all(math.isfinite(value) for value in (volts, x, y)):
                raise CheckError(f"{path} line {number} is not finite: {row}")
            name = row["Instance"].replace("\\", "")
            drop = abs(volts - nominal)
            highest = max(highest, volts)
            lowest = min(lowest, volts)
            if name not in worst or drop > worst[name][0]:
                worst[name] = (drop, x, y)
    if not worst:
        raise CheckError(f"{path} holds no instance")
    return worst, lowest, highest


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# The run's report gives the checksum of the DEF it analysed, so the record names the layout
# of the voltages and not whatever DEF lies in the build folder now.
def run_inputs(run, def_name, netlist):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as stream:
            inputs = json.load(stream)["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path} gives no inputs ({type(error).__name__}: {error})")
    if def_name not in inputs:
        raise CheckError(f"{path} lists no input {def_name}, so its voltages are of another layout")
    if not os.path.isfile(netlist):
        raise CheckError(f"{netlist} is missing")
    return [("run", path, digest(path)), ("def", def_name, inputs[def_name]), ("netlist", netlist, digest(netlist))]


def need_plotting():
    try:
        import matplotlib
        import numpy
    except ImportError as error:
        raise CheckError(f"{error.name} is missing, install it with python3 -m pip install -r requirements.txt")


def draw(path, rail, worst, supply, scale, limit):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plot
    import numpy

    # each pixel shows the worst instance whose origin falls in it
    x = numpy.array([entry[1] for entry in worst.values()])
    y = numpy.array([entry[2] for entry in worst.values()])
    share = numpy.array([100.0 * scale * entry[0] / supply for entry in worst.values()])
    pitch = max(x.max() - x.min(), y.max() - y.min()) / 250 or 1.0
    columns = int((x.max() - x.min()) / pitch) + 1
    rows = int((y.max() - y.min()) / pitch) + 1
    image = numpy.full((rows, columns), numpy.nan)
    column = ((x - x.min()) / pitch).astype(int)
    row = ((y - y.min()) / pitch).astype(int)
    for i in numpy.argsort(share):
        image[row[i], column[i]] = share[i]

    figure, axes = plot.subplots(figsize=(9, 6.5), dpi=150)
    colours = plot.get_cmap("inferno").with_extremes(bad="0.85")
    shown = axes.imshow(image, origin="lower", cmap=colours, vmin=0, vmax=max(limit, share.max()), interpolation="nearest",
                        extent=(x.min(), x.min() + columns * pitch, y.min(), y.min() + rows * pitch))
    bar = figure.colorbar(shown, ax=axes, shrink=0.85)
    bar.set_label(f"drop at {scale:g} x virus power, % of {supply:g} V")
    bar.ax.axhline(limit, color="cyan", linewidth=1.5)
    worst_index = share.argmax()
    axes.plot(x[worst_index], y[worst_index], marker="o", markersize=9, markerfacecolor="none", markeredgecolor="cyan")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{rail}: static drop per instance, worst {share.max():.2f}% (limit {limit:g}%)")
    figure.tight_layout()
    figure.savefig(path)
    plot.close(figure)


# worst and mean drop at the limit's power multiple in each tile, south-west tile first
def write_regions(path, rail, worst, args):
    try:
        columns, rows = (int(part) for part in args.regions.lower().split("x"))
    except ValueError:
        raise CheckError(f"--regions {args.regions} is not COLUMNSxROWS")
    xs = [entry[1] for entry in worst.values()]
    ys = [entry[2] for entry in worst.values()]
    x0, y0 = min(xs), min(ys)
    width = (max(xs) - x0) / columns or 1.0
    height = (max(ys) - y0) / rows or 1.0
    tiles = {}
    for drop, x, y in worst.values():
        key = (min(int((x - x0) / width), columns - 1), min(int((y - y0) / height), rows - 1))
        tiles.setdefault(key, []).append(100.0 * args.scale * drop / args.supply)
    with open(path, "w") as stream:
        stream.write(f"x_um\ty_um\tinstances\tworst_pct_at_{args.scale:g}x\tmean_pct_at_{args.scale:g}x\n")
        print(f"{rail} by region, % of {args.supply:g} V at {args.scale:g}x, worst / mean, north row first:")
        for row in reversed(range(rows)):
            cells = []
            for column in range(columns):
                shares = tiles.get((column, row), [])
                if not shares:
                    cells.append("      -      ")
                    continue
                worst_share, mean_share = max(shares), sum(shares) / len(shares)
                stream.write(f"{x0 + (column + 0.5) * width:.1f}\t{y0 + (row + 0.5) * height:.1f}\t{len(shares)}\t"
                             f"{worst_share:.3f}\t{mean_share:.3f}\n")
                cells.append(f"{worst_share:5.2f} / {mean_share:4.2f}")
            print("    " + "   ".join(cells))
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of the sign-off run, holding ir/")
    parser.add_argument("--rail", action="append", default=[], help="NET=VOLTS, the rail's nominal level")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the analysed corner in volts")
    parser.add_argument("--scale", type=float, default=1.25, help="power multiple that the limit applies to")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent of the supply at that multiple")
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_name", required=True, help="routed DEF as the sign-off run lists it among its inputs")
    parser.add_argument("--netlist", required=True, help="netlist written with that DEF")
    parser.add_argument("--regions", help="COLUMNSxROWS, a table of the drop in each tile of the die's instance span")
    args = parser.parse_args()
    rails = dict(item.split("=", 1) for item in (args.rail or ["VDD=%g" % args.supply, "VSS=0"]))

    failed = 0
    outputs = []
    record = os.path.join(args.out, RECORD)
    try:
        need_plotting()
        os.makedirs(args.out, exist_ok=True)
        if os.path.exists(record):
            os.remove(record)
        inputs = run_inputs(args.run, args.def_name, args.netlist)
        for rail, level in rails.items():
            nominal = float(level)
            worst, lowest, highest = read_rail(os.path.join(args.run, "ir", f"{rail}.voltage.csv"), nominal)

            # The file lists instance pins only, so its best node sits a little off the sources'
            # level. A best node more than 5% of the supply away means the file was solved for
            # another supply, and its drops would be misread.
            extreme = highest if nominal > 0 else lowest
            if abs(extreme - nominal) > 0.05 * args.supply:
                raise CheckError(f"{rail} is fed at {extreme:.4f} V in its file, not at {nominal:g} V")

            ranked = sorted(worst.items(), key=lambda item: -item[1][0])
            over = [name for name, (drop, _, _) in ranked if 100.0 * args.scale * drop / args.supply > args.limit]
            listing = os.path.join(args.out, f"ir_{rail}.tsv")
            with open(listing, "w") as stream:
                stream.write(f"instance\tx_um\ty_um\tdrop_mv\tdrop_pct\tdrop_pct_at_{args.scale:g}x\n")
                for name, (drop, x, y) in ranked:
                    share = 100.0 * drop / args.supply
                    stream.write(f"{name}\t{x:.3f}\t{y:.3f}\t{1e3 * drop:.3f}\t{share:.3f}\t{args.scale * share:.3f}\n")
            if args.regions:
                outputs.append(write_regions(os.path.join(args.out, f"ir_regions_{rail}.tsv"), rail, worst, args))
            picture = os.path.join(args.out, f"ir_{rail}.png")
            draw(picture, rail, worst, args.supply, args.scale, args.limit)
            outputs += [listing, picture]

            drop, x, y = ranked[0][1]
            share = 100.0 * drop / args.supply
            verdict = "FAIL" if over else "ok"
            failed += bool(over)
            print(f"{rail}: {len(worst)} instances, worst {1e3 * drop:.2f} mV ({share:.2f}%, {args.scale * share:.2f}% at {args.scale:g}x) "
                  f"at {ranked[0][0]} ({x:g}, {y:g}), {len(over)} over {args.limit:g}%, {verdict}")
            for name, (drop, x, y) in ranked[:LISTED]:
                print(f"    {name:60s} ({x:8.2f}, {y:8.2f})  {1e3 * drop:7.2f} mV  {args.scale * 100.0 * drop / args.supply:5.2f}%")
            print(f"    list {listing}, map {picture}")

        # inputs and outputs by content, for the hand-off
        with open(record + ".new", "w") as stream:
            for role, name, sha in inputs:
                stream.write(f"input {role} {name} sha256 {sha}\n")
            for path in outputs:
                stream.write(f"output {os.path.basename(path)} sha256 {digest(path)}\n")
            stream.write(f"result {'FAIL' if failed else 'PASS'}\n")
        os.replace(record + ".new", record)
        for role, name, sha in inputs:
            print(f"input {role} {name} sha256 {sha}")
    except (CheckError, OSError, ValueError, ImportError) as error:
        print(f"FAIL ir: {error}")
        return 1

    if failed:
        print(f"FAIL ir: {failed} rails have instances over {args.limit:g}% at {args.scale:g} x virus power")
        return 1
    print(f"PASS ir: every instance on {', '.join(rails)} within {args.limit:g}% at {args.scale:g} x virus power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
