#!/usr/bin/env python3
"""Clock-tree latency and clocked port arcs of the block's Liberty timing models."""

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(
    r'(?P<space>(?:\s|\\\r?\n)+)'
    r'|(?P<comment>/\*.*?\*/)'
    r'|(?P<string>"(?:[^"\\\n]|\\.)*")'
    r'|(?P<mark>[(){};:,])'
    r'|(?P<word>[^\s(){};:,"\\]+)'
    r'|(?P<other>.)',
    re.S,
)
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}
TRANSITIONS = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
LOAD = "total_output_net_capacitance"
INSERTION = re.compile(r"^(\S+) insertion at (\S+): min (\S+) mean (\S+) max (\S+) ps over (\d+) sinks$")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# reading

def tokens(path, text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise LibertyError(f"{path}:{line}: unexpected character {value!r}")
        if kind == "string":
            yield "word", value[1:-1], line
        elif kind in ("word", "mark"):
            yield kind, value, line
        line += value.count("\n")


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.stream = list(tokens(path, text))
        self.index = 0

    def peek(self):
        if self.index < len(self.stream):
            return self.stream[self.index]
        return ("end", "", self.stream[-1][2] if self.stream else 1)

    def mark(self, value):
        kind, text, _ = self.peek()
        return kind == "mark" and text == value

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            expected = value or kind
            raise LibertyError(f"{self.path}:{token[2]}: expected {expected!r}, found {token[1] or 'the end'!r}")
        self.index += 1
        return token

    def arguments(self):
        self.take("mark", "(")
        args = []
        current = []
        while True:
            kind, value, line = self.peek()
            if kind == "end" or (kind == "mark" and value in "({};"):
                raise LibertyError(f"{self.path}:{line}: unclosed argument list")
            self.index += 1
            if kind == "mark" and value == ")":
                break
            if kind == "mark" and value == ",":
                args.append(" ".join(current))
                current = []
            else:
                current.append(value)
        if current or args:
            args.append(" ".join(current))
        return args

    def body(self, group, top=False):
        while True:
            kind, value, line = self.peek()
            if kind == "mark" and value == "}":
                if top:
                    raise LibertyError(f"{self.path}:{line}: '}}' closes no group")
                self.index += 1
                return
            if kind == "end":
                if top:
                    return
                raise LibertyError(f"{self.path}:{group.line}: group {group.kind} {group.name()} is never closed")
            name = self.take("word")[1]
            kind, value, line = self.peek()
            if self.mark(":"):
                self.index += 1
                words = []
                while not self.mark(";"):
                    kind, value, line = self.take()
                    if kind != "word":
                        raise LibertyError(f"{self.path}:{line}: attribute {name} has no closing ';'")
                    words.append(value)
                self.index += 1
                if not words:
                    raise LibertyError(f"{self.path}:{line}: attribute {name} has no value")
                group.simple[name] = " ".join(words)
            elif self.mark("("):
                args = self.arguments()
                if self.mark("{"):
                    self.index += 1
                    child = Group(name, args, line)
                    self.body(child)
                    group.groups.append(child)
                else:
                    if self.mark(";"):
                        self.index += 1
                    group.complex[name] = args
            else:
                raise LibertyError(f"{self.path}:{line}: {name} is followed by {value or 'the end'!r}")

    def library(self):
        top = Group("", [], 1)
        self.body(top, top=True)
        libraries = top.children("library")
        if len(libraries) != 1:
            raise LibertyError(f"{self.path}: expected one library group, found {len(libraries)}")
        return libraries[0]


def read_library(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"cannot read {path}: {error}")
    return Parser(path, text).library()


# tables

def numbers(text, where):
    try:
        return [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]
    except ValueError:
        raise LibertyError(f"{where}: not a list of numbers: {text[:60]!r}")


class Model:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.templates = {group.name(): group for group in library.children("lu_table_template")}
        self.time_scale = self.time_unit()
        self.load_scale = self.load_unit()

    def time_unit(self):
        unit = self.library.simple.get("time_unit", "").replace(" ", "").lower()
        if unit not in TIME_UNITS:
            raise LibertyError(f"{self.path}: time_unit {unit or 'missing'} is not one of {', '.join(TIME_UNITS)}")
        return TIME_UNITS[unit]

    def load_unit(self):
        args = self.library.complex.get("capacitive_load_unit")
        if not args or len(args) != 2 or args[1].lower() not in LOAD_UNITS:
            raise LibertyError(f"{self.path}: capacitive_load_unit {args} is not in fF or pF")
        try:
            return float(args[0]) * LOAD_UNITS[args[1].lower()]
        except ValueError:
            raise LibertyError(f"{self.path}: capacitive_load_unit {args} is not a number")

    def evaluate(self, table, load):
        where = f"{self.path}:{table.line}"
        if not table.args:
            raise LibertyError(f"{where}: table {table.kind} names no template")
        values = []
        for row in table.complex.get("values", []):
            values.extend(numbers(row, where))
        if table.name() == "scalar":
            if len(values) != 1:
                raise LibertyError(f"{where}: scalar table {table.kind} holds {len(values)} values")
            return values[0] * self.time_scale
        template = self.templates.get(table.name())
        if template is None:
            raise LibertyError(f"{where}: table {table.kind} uses the unknown template {table.name()}")

        # weights of the neighbouring index points in every dimension
        dimensions = []
        number = 1
        while f"variable_{number}" in template.simple:
            variable = template.simple[f"variable_{number}"]
            text = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if not text or len(text) != 1:
                raise LibertyError(f"{where}: table {table.kind} has no index_{number}")
            index = numbers(text[0], where)
            if not index or any(later <= earlier for earlier, later in zip(index, index[1:])):
                raise LibertyError(f"{where}: index_{number} of {table.kind} does not rise: {text[0]}")
            if variable in TRANSITIONS:
                dimensions.append((len(index), [(0, 1.0)]))
            elif variable == LOAD:
                dimensions.append((len(index), interpolate(index, load / self.load_scale, where, table.kind)))
            else:
                raise LibertyError(f"{where}: cannot evaluate {table.kind} over {variable}")
            number += 1
        if not dimensions:
            raise LibertyError(f"{where}: template {table.name()} has no variable_1")

        size = 1
        for length, _ in dimensions:
            size *= length
        if len(values) != size:
            shape = "x".join(str(length) for length, _ in dimensions)
            raise LibertyError(f"{where}: table {table.kind} holds {len(values)} values for a {shape} index")
        total = 0.0
        points = [(0, 1.0)]
        for length, weights in dimensions:
            points = [(offset * length + position, weight * share)
                      for offset, weight in points for position, share in weights]
        for offset, weight in points:
            total += weight * values[offset]
        return total * self.time_scale


def interpolate(index, value, where, kind):
    if not index[0] <= value <= index[-1]:
        raise LibertyError(f"{where}: load {value:g} lies outside the index {index[0]:g}..{index[-1]:g} of {kind}")
    if len(index) == 1:
        return [(0, 1.0)]
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if value <= high:
            share = (value - low) / (high - low)
            return [(position, 1.0 - share), (position + 1, share)]
    return [(len(index) - 1, 1.0)]


# arcs of the cell

def related(timing, clock):
    return clock in timing.simple.get("related_pin", "").split()


def pins(cell):
    found = []
    for group in cell.groups:
        if group.kind in ("pin", "bus", "bundle"):
            found.append(group)
            found.extend(pin for pin in group.groups if pin.kind == "pin")
    return found


def matching(cell, patterns):
    return [pin for pin in pins(cell) if any(fnmatch.fnmatchcase(pin.name(), pattern) for pattern in patterns)]


def tree_paths(model, cell, clock):
    clock_pins = [pin for pin in pins(cell) if pin.name() == clock]
    if not clock_pins:
        raise LibertyError(f"{model.path}: cell {cell.name()} has no pin {clock}")
    result = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        timings = [timing for timing in clock_pins[0].children("timing") if timing.simple.get("timing_type") == kind]
        if len(timings) != 1:
            raise LibertyError(f"{model.path}: pin {clock} has {len(timings)} {kind} arcs, expected one")
        # The registers and macros of the block take the rising edge of the clock, so the
        # rise table gives the latency and the fall table is left out.
        tables = timings[0].children("cell_rise")
        if len(tables) != 1:
            raise LibertyError(f"{model.path}:{timings[0].line}: {kind} arc of {clock} has no cell_rise table")
        result[kind] = model.evaluate(tables[0], 0.0)
    return result["min_clock_tree_path"], result["max_clock_tree_path"]


def output_arcs(model, cell, clock, patterns, load):
    late = (float("-inf"), "")
    early = (float("inf"), "")
    for pattern in patterns:
        count = 0
        for pin in matching(cell, [pattern]):
            if pin.simple.get("direction") not in ("output", "inout"):
                continue
            for timing in pin.children("timing"):
                if not related(timing, clock) or timing.simple.get("timing_type") not in ("rising_edge", "falling_edge"):
                    continue
                for table in timing.groups:
                    if table.kind not in ("cell_rise", "cell_fall"):
                        continue
                    value = model.evaluate(table, load)
                    count += 1
                    label = f"{pin.name()} {table.kind[5:]}"
                    late = max(late, (value, label))
                    early = min(early, (value, label))
        if not count:
            raise LibertyError(f"{model.path}: no {clock} to output arc on the pins matching {pattern}")
    return late, early


def constraint_arcs(model, cell, clock, patterns):
    worst = {"setup": (float("-inf"), ""), "hold": (float("-inf"), "")}
    counts = {"setup": 0, "hold": 0}
    for pin in matching(cell, patterns):
        if pin.simple.get("direction") not in ("input", "inout"):
            continue
        for timing in pin.children("timing"):
            check = timing.simple.get("timing_type", "").split("_")[0]
            if not related(timing, clock) or check not in worst:
                continue
            for table in timing.groups:
                if table.kind not in ("rise_constraint", "fall_constraint"):
                    continue
                value = model.evaluate(table, 0.0)
                counts[check] += 1
                worst[check] = max(worst[check], (value, f"{pin.name()} {table.kind[:4]}"))
    for check, count in counts.items():
        if not count:
            raise LibertyError(f"{model.path}: no {check} arc to {clock} on the inputs matching {' '.join(patterns)}")
    return worst["setup"], worst["hold"]


# measured insertion

def read_insertion(path, clock):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"cannot read {path}: {error}")
    found = {}
    for number, line in enumerate(lines, 1):
        match = INSERTION.match(line)
        if not match or match.group(1) != clock:
            continue
        corner = match.group(2)
        if corner in found:
            raise LibertyError(f"{path}:{number}: a second {clock} insertion line for {corner}")
        try:
            found[corner] = tuple(float(match.group(position)) for position in (3, 4, 5))
        except ValueError:
            raise LibertyError(f"{path}:{number}: unreadable insertion figures")
    if not found:
        raise LibertyError(f"{path} has no '{clock} insertion at' line")
    return found


def corner_of(library_name, corners, path):
    names = [corner for corner in corners if library_name == corner or library_name.endswith("_" + corner)]
    if len(names) != 1:
        raise LibertyError(f"{path}: library {library_name} matches no single corner of {', '.join(sorted(corners))}")
    return names[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libraries", nargs="+", help="Liberty models of the block")
    parser.add_argument("--cell", help="cell of the block, by default the only cell of each library")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--outputs", nargs="+", default=["iss_*", "br_ready"], help="port patterns")
    parser.add_argument("--inputs", nargs="+", default=["br_*"], help="port patterns")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF")
    parser.add_argument("--insertion", help="log of the clock check")
    parser.add_argument("--ports", action="store_true", help="name the worst arcs below the table")
    args = parser.parse_args()

    rows = []
    notes = []
    try:
        measured = read_insertion(args.insertion, args.clock) if args.insertion else None
        for path in args.libraries:
            model = Model(path, read_library(path))
            library_name = model.library.name()
            cells = [cell for cell in model.library.children("cell") if args.cell in (None, cell.name())]
            if len(cells) != 1:
                wanted = f"cell {args.cell}" if args.cell else "one cell"
                raise LibertyError(f"{path}: expected {wanted} in library {library_name}, found {len(cells)}")
            cell = cells[0]

            tree_min, tree_max = tree_paths(model, cell, args.clock)
            late, early = output_arcs(model, cell, args.clock, args.outputs, args.load)
            setup, hold = constraint_arcs(model, cell, args.clock, args.inputs)

            # A launch from a register of the block passes its clock tree first, so an output
            # arc below the shortest tree path shows a model timed with an ideal clock.
            if early[0] < tree_min:
                raise LibertyError(f"{path}: {args.clock} to {early[1]} takes {early[0]:.1f} ps, "
                                   f"less than the {tree_min:.1f} ps tree path")
            row = [library_name, tree_min, tree_max, late[0], early[0], setup[0], hold[0]]
            if measured is not None:
                low, mean, high = measured[corner_of(library_name, measured, path)]
                row += [low, mean, high, low - tree_min, high - tree_max]
            rows.append(row)
            notes.append(f"{library_name}: out late {late[1]}, out early {early[1]}, setup {setup[1]}, hold {hold[1]}")
    except LibertyError as error:
        print(f"FAIL liberty latency: {error}")
        return 1

    # table
    heads = ["library", "tree_min", "tree_max", "out_late", "out_early", "setup", "hold"]
    if measured is not None:
        heads += ["ins_min", "ins_mean", "ins_max", "diff_min", "diff_max"]
    width = max(len(heads[0]), *(len(row[0]) for row in rows))
    print(f"{args.clock} arcs in ps at the smallest transition of each table and {args.load:g} fF on the outputs")
    if measured is not None:
        print(f"ins: {args.clock} insertion from {args.insertion}, diff: ins minus the tree-path arc")
    print(f"{heads[0]:<{width}}" + "".join(f"{head:>10}" for head in heads[1:]))
    for row in rows:
        cells = [f"{value:10.1f}" for value in row[1:10]] + [f"{value:+10.1f}" for value in row[10:]]
        print(f"{row[0]:<{width}}" + "".join(cells))
    if args.ports:
        for note in notes:
            print(note)
    print(f"PASS liberty latency: {len(rows)} libraries read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
