#!/usr/bin/env python3
"""Floorplan picture of the block from its DEF and the LEF of its cells."""

import argparse
import io
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BIN_UM = 1.62
DENSITY_STEPS = 5

# port groups, first match wins
PORT_GROUPS = (
    ("br_*", re.compile(r"^br_"), "#2ca02c"),
    ("iss_*", re.compile(r"^iss_"), "#1f77b4"),
    ("ahb_*", re.compile(r"^ahb_"), "#9467bd"),
    ("scan, test", re.compile(r"^(scan_|test_mode$)"), "#8c8c00"),
    ("clocks, resets", re.compile(r"^(clk|hclk|rst_n|hresetn)$"), "#d62728"),
)

MACRO_FILL = "#f4d7a8"
MACRO_EDGE = "#7a4a10"
SPARE_EDGE = "#c2185b"
PIN_EDGE = "#000000"

# orientation of a placed instance as a matrix on its own frame
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}


class PictureError(Exception):
    pass


def read_lef(paths):
    sizes = {}
    pins = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise PictureError(f"cannot read {path}: {error}")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise PictureError(f"{path}: macro {name} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M):
                continue
            rects = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)\s*;", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin.group(2)):
                    rects.append(tuple(float(value) for value in rect.groups()))
            pins[name] = rects
    if not sizes or not pins:
        raise PictureError("the LEF files hold no cell or no block")
    return sizes, pins


def read_def(path):
    units = None
    die = None
    components = []
    ports = []
    section = None
    port = None
    try:
        stream = open(path)
    except OSError as error:
        raise PictureError(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("NETS", "SPECIALNETS") and ports:
                    break
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if not placed:
                    if "UNPLACED" in line:
                        raise PictureError(f"{path} line {number}: {words[1]} is not placed")
                    raise PictureError(f"{path} line {number}: no placement in one line: {line.strip()}")
                components.append((words[1], words[2], float(placed.group(2)), float(placed.group(3)), placed.group(4)))
            elif section == "PINS":
                if words[0] == "-":
                    port = {"name": words[1], "use": "SIGNAL", "rect": None, "at": None}
                    ports.append(port)
                if port is None:
                    raise PictureError(f"{path} line {number}: pin data before a pin name")
                use = re.search(r"\+\s+USE\s+(\S+)", line)
                if use:
                    port["use"] = use.group(1)
                rect = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if rect and port["rect"] is None:
                    port["rect"] = tuple(float(value) for value in rect.groups())
                placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if placed:
                    port["at"] = (float(placed.group(2)), float(placed.group(3)), placed.group(4))
    if units is None or die is None:
        raise PictureError(f"{path} lacks UNITS or DIEAREA")
    if section is not None:
        raise PictureError(f"{path} ends inside its {section} section")
    if not components or not ports:
        raise PictureError(f"{path} holds no placed components or no pins")
    scale = 1.0 / units
    die = [value * scale for value in die]
    components = [(name, cell, x * scale, y * scale, orient) for name, cell, x, y, orient in components]
    signals = []
    for port in ports:
        if port["use"] in ("POWER", "GROUND"):
            continue
        if port["at"] is None or port["rect"] is None:
            raise PictureError(f"{path}: pin {port['name']} has no placed shape")
        x, y, orient = port["at"]
        corners = [place_point(port["rect"][i] * scale, port["rect"][j] * scale, orient) for i, j in ((0, 1), (2, 3))]
        signals.append((port["name"], x * scale + min(c[0] for c in corners), y * scale + min(c[1] for c in corners),
                        x * scale + max(c[0] for c in corners), y * scale + max(c[1] for c in corners)))
    return die, components, signals


def place_point(x, y, orient):
    if orient not in ORIENTATIONS:
        raise PictureError(f"unknown orientation {orient}")
    a, b, c, d = ORIENTATIONS[orient]
    return a * x + b * y, c * x + d * y


def place_rect(rect, size, x, y, orient):
    # DEF places the lower-left corner of the turned outline at (x, y)
    outline = [place_point(px, py, orient) for px, py in ((0, 0), (size[0], size[1]))]
    shift_x = x - min(point[0] for point in outline)
    shift_y = y - min(point[1] for point in outline)
    corners = [place_point(px, py, orient) for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
    return (shift_x + min(c[0] for c in corners), shift_y + min(c[1] for c in corners),
            shift_x + max(c[0] for c in corners), shift_y + max(c[1] for c in corners))


def pin_edge(outline, rects):
    # the edge of the outline that the most pin shapes touch, with the span they cover
    x0, y0, x1, y1 = outline
    touch = 0.01
    edges = {
        "west": [r for r in rects if abs(r[0] - x0) < touch],
        "east": [r for r in rects if abs(r[2] - x1) < touch],
        "south": [r for r in rects if abs(r[1] - y0) < touch],
        "north": [r for r in rects if abs(r[3] - y1) < touch],
    }
    side = max(edges, key=lambda name: len(edges[name]))
    shapes = edges[side]
    if not shapes:
        raise PictureError(f"no pin reaches an edge of the macro at {outline}")
    if side in ("west", "east"):
        return side, min(r[1] for r in shapes), max(r[3] for r in shapes)
    return side, min(r[0] for r in shapes), max(r[2] for r in shapes)


def port_group(name):
    for number, (_, pattern, _) in enumerate(PORT_GROUPS):
        if pattern.search(name):
            return number
    raise PictureError(f"port {name} belongs to no group")


def draw(die, components, ports, sizes, pins, width, out, source, spares=None):
    try:
        import matplotlib
        import numpy
        from PIL import Image, PngImagePlugin
    except ImportError as error:
        raise PictureError(f"{error.name} is missing, install it with python3 -m pip install -r requirements.txt")
    matplotlib.use("Agg")
    import matplotlib.pyplot as plot
    from matplotlib.colors import BoundaryNorm, ListedColormap
    from matplotlib.lines import Line2D
    from matplotlib.patches import Patch, Rectangle

    die_x0, die_y0, die_x1, die_y1 = die
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0

    # cell area in bins, each cell split over the columns it spans
    columns = int(numpy.ceil(die_width / BIN_UM))
    rows = int(numpy.ceil(die_height / BIN_UM))
    area = numpy.zeros((rows, columns))
    macros = []
    for name, cell, x, y, orient in components:
        if cell not in sizes:
            raise PictureError(f"{name}: cell {cell} is in no LEF")
        if PHYSICAL_ONLY.match(cell):
            continue
        size = sizes[cell]
        if cell in pins:
            macros.append((name, cell, x, y, orient))
            continue
        cell_width = size[1] if orient in ("W", "E", "FW", "FE") else size[0]
        cell_height = size[0] if orient in ("W", "E", "FW", "FE") else size[1]
        row = min(int((y + cell_height / 2 - die_y0) / BIN_UM), rows - 1)
        left = x - die_x0
        right = left + cell_width
        for column in range(int(left / BIN_UM), min(int(right / BIN_UM), columns - 1) + 1):
            overlap = min(right, (column + 1) * BIN_UM) - max(left, column * BIN_UM)
            if overlap > 0:
                area[row, column] += overlap * cell_height
    if not macros:
        raise PictureError("no register-file macro is placed")
    density = numpy.clip(area / (BIN_UM * BIN_UM), 0.0, 1.0)
    density[density == 0] = numpy.nan

    margin = 4.0
    legend_height = 0.42
    figure_width = width / 100.0
    plot_height = figure_width * (die_height + 2 * margin) / (die_width + 2 * margin)
    figure = plot.figure(figsize=(figure_width, plot_height + legend_height), dpi=100)
    axes = figure.add_axes((0, legend_height / (plot_height + legend_height), 1, plot_height / (plot_height + legend_height)))
    axes.set_xlim(die_x0 - margin, die_x1 + margin)
    axes.set_ylim(die_y0 - margin, die_y1 + margin)
    axes.set_aspect("equal")
    axes.axis("off")

    # a few grey steps read better than a smooth scale and keep the file small
    levels = numpy.linspace(0.0, 1.0, DENSITY_STEPS + 1)
    greys = plot.get_cmap("Greys")(numpy.linspace(0.08, 0.55, DENSITY_STEPS))
    shading = ListedColormap(greys).with_extremes(bad="white")
    axes.imshow(density, origin="lower", cmap=shading, norm=BoundaryNorm(levels, DENSITY_STEPS), interpolation="nearest",
                extent=(die_x0, die_x0 + columns * BIN_UM, die_y0, die_y0 + rows * BIN_UM), zorder=1)
    axes.add_patch(Rectangle((die_x0, die_y0), die_width, die_height, fill=False, edgecolor="black", linewidth=0.8,
                             antialiased=False, zorder=4))

    # register files and the edge that holds their pins
    for name, cell, x, y, orient in macros:
        size = sizes[cell]
        outline = place_rect((0, 0, size[0], size[1]), size, x, y, orient)
        shapes = [place_rect(rect, size, x, y, orient) for rect in pins[cell]]
        side, low, high = pin_edge(outline, shapes)
        axes.add_patch(Rectangle(outline[:2], outline[2] - outline[0], outline[3] - outline[1],
                                 facecolor=MACRO_FILL, edgecolor=MACRO_EDGE, linewidth=0.6, antialiased=False, zorder=2))
        band = 0.9
        if side == "west":
            strip = (outline[0], low, band, high - low)
        elif side == "east":
            strip = (outline[2] - band, low, band, high - low)
        elif side == "south":
            strip = (low, outline[1], high - low, band)
        else:
            strip = (low, outline[3] - band, high - low, band)
        axes.add_patch(Rectangle(strip[:2], strip[2], strip[3], facecolor=PIN_EDGE, edgecolor="none", antialiased=False,
                                 zorder=3))
        label = re.search(r"g_(dir|lane)\\?\[(\d+)\\?\]", name)
        if label:
            middle = ((outline[0] + outline[2]) / 2 + (band / 2 if side == "west" else -band / 2 if side == "east" else 0),
                      (outline[1] + outline[3]) / 2)
            axes.text(*middle, f"{label.group(1)} {label.group(2)}", rotation=90, ha="center", va="center", fontsize=6,
                      color=MACRO_EDGE, zorder=3)

    # spare groups as outlines around their cells
    groups = {}
    if spares:
        for name, cell, x, y, orient in components:
            match = re.match(spares, name)
            if not match:
                continue
            box = place_rect((0, 0, sizes[cell][0], sizes[cell][1]), sizes[cell], x, y, orient)
            old = groups.get(match.group(1), box)
            groups[match.group(1)] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        if not groups:
            raise PictureError(f"no instance matches {spares}")
    for box in groups.values():
        pad = 0.8
        axes.add_patch(Rectangle((box[0] - pad, box[1] - pad), box[2] - box[0] + 2 * pad, box[3] - box[1] + 2 * pad,
                                 fill=False, edgecolor=SPARE_EDGE, linewidth=1.0, antialiased=False, zorder=4))

    # ports as ticks outward from the die edge, clocks and resets longer and on top
    for name, x0, y0, x1, y1 in sorted(ports, key=lambda port: port_group(port[0])):
        group = port_group(name)
        colour = PORT_GROUPS[group][2]
        tick, weight = (3.6, 1.5) if group == len(PORT_GROUPS) - 1 else (2.4, 0.7)
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        side = min(distances, key=distances.get)
        if side == "west":
            line = ((die_x0 - tick, die_x0), (y, y))
        elif side == "east":
            line = ((die_x1, die_x1 + tick), (y, y))
        elif side == "south":
            line = ((x, x), (die_y0 - tick, die_y0))
        else:
            line = ((x, x), (die_y1, die_y1 + tick))
        axes.plot(*line, color=colour, linewidth=weight, solid_capstyle="butt", antialiased=False, zorder=5)

    handles = [Line2D([], [], color=colour, linewidth=2.5, label=label) for label, _, colour in PORT_GROUPS]
    handles.append(Patch(facecolor=MACRO_FILL, edgecolor=MACRO_EDGE, label="register file"))
    handles.append(Patch(facecolor=PIN_EDGE, label="its pin edge (M4)"))
    handles.append(Patch(facecolor=greys[-2], label="cell density"))
    if groups:
        handles.append(Patch(facecolor="none", edgecolor=SPARE_EDGE, label="spare group"))
    figure.legend(handles=handles, loc="lower center", ncol=4, fontsize=7, frameon=False, handlelength=1.4,
                  columnspacing=1.0, handletextpad=0.4, borderaxespad=0.2)

    buffer = io.BytesIO()
    figure.savefig(buffer, format="png", dpi=100, facecolor="white")
    plot.close(figure)
    buffer.seek(0)

    # A palette image is a third of the size of a true-colour one. The palette is exact when
    # the text's edges leave at most 256 colours, and is otherwise left to Pillow.
    image = Image.open(buffer).convert("RGB")
    pixels = numpy.asarray(image)
    colours, index = numpy.unique(pixels.reshape(-1, 3), axis=0, return_inverse=True)
    if len(colours) <= 256:
        image = Image.fromarray(index.reshape(pixels.shape[:2]).astype(numpy.uint8), mode="P")
        image.putpalette(colours.astype(numpy.uint8).flatten().tolist())
    else:
        image = image.quantize(colors=256, method=Image.Quantize.MAXCOVERAGE, dither=Image.Dither.NONE)
    text = PngImagePlugin.PngInfo()
    text.add_text("Software", "flow/floorplan_picture.py")
    text.add_text("Comment", f"generated by flow/floorplan_picture.py from {source}")
    image.save(out, optimize=True, pnginfo=text)
    return image.size, len(macros), len(ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF file, repeated or space-separated")
    parser.add_argument("--width", type=int, default=480, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", help="pattern of spare instance names, its first group the group number")
    args = parser.parse_args()

    try:
        sizes, pins = read_lef([path for item in args.lef for path in item.split()])
        die, components, ports = read_def(args.def_file)
        (width, height), macros, count = draw(die, components, ports, sizes, pins, args.width, args.out, args.def_file,
                                              args.spares)
    except (PictureError, OSError, ValueError) as error:
        print(f"FAIL floorplan picture: {error}")
        return 1
    print(f"floorplan picture {args.out}: {width} x {height} px, {macros} register files, {count} ports, from {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
