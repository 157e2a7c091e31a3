#!/usr/bin/env python3
"""Compare two GDS files of one top cell: shapes added and removed on every layer, the placed cell
instances, and the base layers below M1, which a metal-only fix must leave as they were."""

import argparse
import collections
import os
import re
import sys
import time

# The klayout module may be installed for the EDA Python alone.
try:
    import klayout.db as db
except ImportError:
    db = None
    python = os.environ.get("PYTHON_EXE")
    if python and os.path.isfile(python) and os.path.abspath(python) != os.path.abspath(sys.executable) \
            and not os.environ.get("MASK_REPORT_RETRY"):
        os.environ["MASK_REPORT_RETRY"] = "1"
        os.execv(python, [python] + sys.argv)

KIT_MAP = os.path.join("asap7", "cdslib", "asap7_TechLib_10", "asap7_TechLib.layermap")
TECH_FILE = os.path.join("KLayout", "asap7.lyt")
METAL = re.compile(r"^[MV]([1-9]\d*)$", re.I)
SHOWN = 20


class CheckError(Exception):
    pass


def read_layer_map(kit_map, tech_file):
    """Name each layer/datatype by the kit's layer map, and by the platform's stream map where the kit has no name."""
    names = {}
    if not os.path.isfile(kit_map):
        raise CheckError("no layer map %s" % kit_map)
    for line in open(kit_map):
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        if not (words[2].isdigit() and words[3].isdigit()):
            raise CheckError("layer map line does not parse: %s" % line.strip())
        names.setdefault((int(words[2]), int(words[3])), (words[0], words[1], "kit"))
    if not names:
        raise CheckError("layer map %s names no layer" % kit_map)
    if tech_file:
        if not os.path.isfile(tech_file):
            raise CheckError("no technology file %s" % tech_file)
        for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", open(tech_file).read()):
            name, _, purpose = entry[0].partition(".")
            names.setdefault((int(entry[1]), int(entry[2])), (name, purpose.lower() or "drawing", "stream"))
    return names


def shape_key(shape, trans):
    if shape.is_box():
        return "box " + str(shape.box.transformed(trans))
    if shape.is_path():
        return "path " + str(shape.path.transformed(trans))
    if shape.is_text():
        return "text " + str(shape.text.transformed(trans))
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + str(shape.polygon.transformed(trans))
    raise CheckError("a shape of kind %s cannot be compared" % shape.to_s())


def instance_key(names, instance):
    array = instance.cell_inst
    if array.is_complex():
        trans = str(array.cplx_trans)
    else:
        trans = (array.trans.disp.x, array.trans.disp.y, array.trans.rot, array.trans.is_mirror())
    repeat = (str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() else None
    return names[array.cell_index], trans, repeat


def orientation(trans):
    angle = "R%d" % (trans.rot * 90) if trans.rot or not trans.is_mirror() else ""
    return ("MX" if trans.is_mirror() else "") + angle


class Side:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise CheckError("no GDS file %s" % path)
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = [cell.name for cell in self.layout.top_cells()]
        if top_name is None:
            if len(tops) != 1:
                raise CheckError("%s has top cells %s, so --top must name one" % (path, ", ".join(tops)))
            top_name = tops[0]
        if not self.layout.has_cell(top_name):
            raise CheckError("%s has no cell %s" % (path, top_name))
        self.top = self.layout.cell(top_name)
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.layers = {(info.layer, info.datatype): index for index, info in
                       ((index, self.layout.get_info(index)) for index in self.layout.layer_indexes())}
        self.memo = {}

        # the top's own shapes and instances, as multisets
        self.shapes = collections.Counter()
        unit = db.ICplxTrans()
        for layer, index in self.layers.items():
            for shape in self.top.shapes(index).each():
                self.shapes[(layer, shape_key(shape, unit))] += 1
        self.instances = collections.Counter()
        self.sample = {}
        for instance in self.top.each_inst():
            key = instance_key(self.names, instance)
            self.instances[key] += 1
            self.sample.setdefault(key, instance.cell_inst)

    def definition(self, name):
        cell = self.layout.cell(name)
        shapes = sorted((layer, shape_key(shape, db.ICplxTrans())) for layer, index in self.layers.items()
                        for shape in cell.shapes(index).each())
        children = sorted(map(str, (instance_key(self.names, instance) for instance in cell.each_inst())))
        return shapes, children

    def layers_of(self, name):
        """Flattened shape count on each layer of a cell definition."""
        memo = self.memo
        if name not in memo:
            cell = self.layout.cell(name)
            counts = collections.Counter({layer: cell.shapes(index).size() for layer, index in self.layers.items()
                                          if cell.shapes(index).size()})
            for instance in cell.each_inst():
                size = instance.size() if instance.is_regular_array() else 1
                for layer, count in self.layers_of(self.names[instance.cell_index]).items():
                    counts[layer] += count * size
            memo[name] = counts
        return memo[name]

    def flatten(self, key, count, into):
        array = self.sample[key]
        cell_index = array.cell_index
        placements = [array.cplx_trans]
        if array.is_regular_array():
            placements = [db.ICplxTrans(db.Trans(array.a * i + array.b * j)) * array.cplx_trans
                          for i in range(array.na) for j in range(array.nb)]
        for layer in self.layers_of(self.names[cell_index]):
            index = self.layers[layer]
            for placement in placements:
                shapes = self.layout.begin_shapes(cell_index, index)
                while not shapes.at_end():
                    into[(layer, shape_key(shapes.shape(), placement * shapes.trans()))] += count
                    shapes.next()


def run(args):
    if db is None:
        raise CheckError("the klayout Python module is not installed for %s" % sys.executable)
    start = time.time()
    names = read_layer_map(args.layer_map, args.tech)
    before = Side(args.before, args.top)
    after = Side(args.after, args.top)
    lines = []
    problems = collections.defaultdict(list)
    passes = {}

    def show(text=""):
        lines.append(text)
        print(text)

    for side, label in ((before, "from"), (after, "to")):
        show("%-4s %s: top %s, %d cells, %d top instances, %d top shapes, database unit %g um" % (
            label, side.path, side.top.name, side.layout.cells(), sum(side.instances.values()),
            sum(side.shapes.values()), side.layout.dbu))
    if before.top.name != after.top.name:
        problems["read"].append("the top cells differ, %s against %s" % (before.top.name, after.top.name))
    if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
        raise CheckError("the database units differ, %g against %g um" % (before.layout.dbu, after.layout.dbu))
    layers = sorted(set(before.layers) | set(after.layers))

    def metal(layer):
        return layer in names and bool(METAL.match(names[layer][0]))

    # A via cell holds one or more cut layers and metal, nothing else, and is part of the routing.
    definitions = {}
    vias = set()
    for name in sorted(set(before.names.values()) | set(after.names.values())):
        if name == before.top.name:
            continue
        sides = [side for side in (before, after) if side.layout.has_cell(name)]
        kinds = []
        for side in sides:
            cell = side.layout.cell(name)
            used = [layer for layer, index in side.layers.items() if not cell.shapes(index).is_empty()]
            kinds.append(not cell.child_instances() and bool(used) and all(metal(layer) for layer in used)
                         and any(names[layer][0].upper().startswith("V") for layer in used))
        if all(kinds):
            vias.add(name)
        definitions[name] = len(sides) == 2 and before.definition(name) == after.definition(name)
    redefined = sorted(name for name, same in definitions.items() if not same and before.layout.has_cell(name)
                       and after.layout.has_cell(name))

    # Instances and shapes found on both sides with the same definition cancel, so only the
    # rest is flattened. This keeps the comparison exact without flattening the whole top.
    removed = collections.Counter()
    added = collections.Counter()
    for key in set(before.instances) | set(after.instances):
        kept = min(before.instances[key], after.instances[key]) if definitions.get(key[0]) else 0
        if before.instances[key] > kept:
            before.flatten(key, before.instances[key] - kept, removed)
        if after.instances[key] > kept:
            after.flatten(key, after.instances[key] - kept, added)
    removed.update(before.shapes - after.shapes)
    added.update(after.shapes - before.shapes)
    net_removed = removed - added
    net_added = added - removed

    # layer table
    totals_before = collections.Counter({layer: before.top.shapes(index).size() for layer, index in before.layers.items()})
    totals_after = collections.Counter({layer: after.top.shapes(index).size() for layer, index in after.layers.items()})
    for side, totals in ((before, totals_before), (after, totals_after)):
        for (name, _, repeat), count in side.instances.items():
            size = repeat[2] * repeat[3] if repeat else 1
            for layer, shapes in side.layers_of(name).items():
                totals[layer] += shapes * size * count
    per_layer_removed = collections.Counter()
    per_layer_added = collections.Counter()
    for (layer, _), count in net_removed.items():
        per_layer_removed[layer] += count
    for (layer, _), count in net_added.items():
        per_layer_added[layer] += count
    show()
    show("%-8s %-22s %-6s %12s %12s %9s %9s" % ("layer", "name", "class", "shapes from", "shapes to", "added", "removed"))
    table = ["layer\tname\tclass\tshapes_from\tshapes_to\tadded\tremoved"]
    changed = []
    for layer in layers:
        label = "not in the layer map"
        if layer in names:
            label = " ".join(names[layer][:2]) + (" (platform)" if names[layer][2] == "stream" else "")
        kind = "metal" if metal(layer) else "base"
        row = ("%d/%d" % layer, label, kind, totals_before[layer], totals_after[layer], per_layer_added[layer],
               per_layer_removed[layer])
        show("%-8s %-22s %-6s %12d %12d %9d %9d" % row)
        table.append("\t".join(map(str, row)))
        if per_layer_added[layer] or per_layer_removed[layer]:
            if kind == "metal":
                changed.append(names[layer][0].upper())
            else:
                problems["base layers"].append("%d/%d (%s) differs, %d shapes added and %d removed" % (
                    layer[0], layer[1], label, per_layer_added[layer], per_layer_removed[layer]))
    changed = sorted(set(changed), key=lambda name: (int(METAL.match(name).group(1)), name))
    base = [layer for layer in layers if not metal(layer)]
    if "base layers" not in problems:
        passes["base layers"] = "%d layers below M1 or outside the metal stack unchanged: %s" % (
            len(base), ", ".join(" ".join(names[layer][:2]).replace(" drawing", "") if layer in names else "%d/%d" % layer
                                 for layer in base))

    # placed instances, vias apart
    only_before = before.instances - after.instances
    only_after = after.instances - before.instances
    moved_from = [(key, count) for key, count in only_before.items() if key[0] not in vias]
    moved_to = [(key, count) for key, count in only_after.items() if key[0] not in vias]
    placed = sum(count for key, count in before.instances.items() if key[0] not in vias)
    for side, entries, word in ((before, moved_from, "only in from"), (after, moved_to, "only in to")):
        for key, count in sorted(entries, key=str):
            trans = side.sample[key].trans
            problems["instances"].append("%s at (%.4f, %.4f) %s%s %s" % (
                key[0], trans.disp.x * side.layout.dbu, trans.disp.y * side.layout.dbu, orientation(trans),
                " x%d" % count if count > 1 else "", word))
    for name in redefined:
        if name not in vias:
            problems["instances"].append("cell %s is defined differently" % name)
    if "instances" not in problems:
        passes["instances"] = "%d placed cell instances of %d cells equal in name, placement and orientation" % (
            placed, len({key[0] for key in before.instances if key[0] not in vias}))
    vias_changed = sum(count for key, count in only_before.items() if key[0] in vias) + \
        sum(count for key, count in only_after.items() if key[0] in vias)

    show()
    show("via instances: %d from, %d to, %d differ" % (
        sum(count for key, count in before.instances.items() if key[0] in vias),
        sum(count for key, count in after.instances.items() if key[0] in vias), vias_changed))
    show("top shapes: %d removed, %d added" % (sum((before.shapes - after.shapes).values()),
                                               sum((after.shapes - before.shapes).values())))
    show("changed mask layers: %s" % (" ".join(changed) or "none"))
    show("compared in %.0f s" % (time.time() - start))
    for rule in ("read", "instances", "base layers"):
        for text in problems.get(rule, [])[:SHOWN]:
            show("FAIL  %-12s %s" % (rule, text))
        if len(problems.get(rule, [])) > SHOWN:
            show("FAIL  %-12s and %d more" % (rule, len(problems[rule]) - SHOWN))
        if rule in passes:
            show("PASS  %-12s %s" % (rule, passes[rule]))
    return not problems, lines, table


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    platform = os.environ.get("PLATFORM_DIR") or (os.path.join(flow_home, "platforms", "asap7") if flow_home else "")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="before", required=True, help="GDS as released")
    parser.add_argument("--to", dest="after", required=True, help="GDS of the fix")
    parser.add_argument("--top", help="top cell; default the single top cell of each file")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", ""), KIT_MAP),
                        help="the kit's layer map")
    parser.add_argument("--tech", default=os.path.join(platform, TECH_FILE) if platform else None,
                        help="the platform's technology file, for the stream layers that the kit does not name")
    parser.add_argument("--out", help="folder for the report and the layer table")
    args = parser.parse_args()

    # a crash must end in the verdict line as well
    lines, table = [], []
    try:
        passed, lines, table = run(args)
    except CheckError as error:
        print("FAIL  mask report could not run: %s" % error)
        passed = None
    except Exception as error:
        print("FAIL  mask report could not run: %s: %s" % (type(error).__name__, error))
        passed = None
    verdict = "MASK REPORT %s" % ("PASS" if passed else "FAIL")
    print(verdict)
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "report.txt"), "w") as stream:
            stream.write("\n".join(lines + [verdict]) + "\n")
        with open(os.path.join(args.out, "layers.tsv"), "w") as stream:
            stream.write("\n".join(table) + "\n" if table else "")
    return 0 if passed else 1 if passed is False else 2


if __name__ == "__main__":
    sys.exit(main())
