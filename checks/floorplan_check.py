#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
import tomllib

from spare_table import SpareTableError, read_spare_table

DIR_MACRO = "fakeregfile_32x46"
LANE_MACRO = "fakeregfile_128x64"
ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
NORTH = re.compile(r"^(br_\w+|clk|rst_n)(\[\d+\])?$")
SOUTH = re.compile(r"^iss_\w+(\[\d+\])?$")
WEST = re.compile(r"^(ahb_\w+|hclk|hresetn|test_mode|scan_en|scan_in|scan_out)(\[\d+\])?$")
# buffers, delay cells and inverters that a chain may pass through, clock inverters included,
# which repair also puts on data nets
FOLLOWED = re.compile(r"^(BUF|HB|INV|CKINV)")
FILL = re.compile(r"^(FILLER|DECAP)")


class CheckError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "class": "", "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise CheckError("the DEF has no %s section" % name)
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    if not rows:
        raise CheckError("the DEF has no rows")
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        name = match.group(1).replace("\\", "")
        components[name] = {
            "master": match.group(2),
            "placed": place is not None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        layer = re.search(r"\+\s+LAYER\s+(\S+)", match.group(3))
        direction = re.search(r"DIRECTION\s+(\S+)", match.group(3))
        pins[match.group(1)] = {
            "net": match.group(2),
            "special": "+ SPECIAL" in match.group(3),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else "INOUT",
        }
    nets = {}
    wiring_layers = set()
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        head = body.split("+")[0]
        nets[match.group(1).replace("\\", "")] = [
            (comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        ]
        wiring_layers.update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)", body))
    special_layers = {}
    for entry in section(text, "SPECIALNETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            use = re.search(r"\+\s+USE\s+(\S+)", match.group(2))
            special_layers[match.group(1)] = (
                use.group(1) if use else "",
                set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW|SHIELD \S+)\s+(M\d+)", match.group(2))),
            )
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), None)
    return {
        "die": die, "rows": rows, "core": core, "components": components, "pins": pins,
        "nets": nets, "wiring_layers": wiring_layers, "special_layers": special_layers,
    }


def tcl_setting(path, name):
    match = re.search(r"^\s*set %s (\S+)" % name, open(path).read(), re.M)
    if not match:
        raise CheckError("%s sets no %s" % (path, name))
    return match.group(1)


def tcl_list(path, name):
    match = re.search(r"^set %s \{\n(.*?)^\}" % name, open(path).read(), re.S | re.M)
    if not match:
        raise CheckError("%s sets no list %s" % (path, name))
    items = re.findall(r"\{([^{}]*)\}|(\S+)", match.group(1))
    return [braced or bare for braced, bare in items]


def register_name(flop):
    return flop.split("$")[0]


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    if not match:
        raise CheckError("unknown layer %r" % layer)
    return int(match.group(1))


class Floorplan:
    def __init__(self, design, masters, row_height):
        self.d = design
        self.masters = masters
        lx, ly, ux, _ = design["core"]
        uy = max(r[1] for r in design["rows"]) + row_height
        self.core = (lx, ly, ux, uy)
        self.results = []
        self.notes = []

    def report(self, name, ok, detail):
        self.results.append((name, ok, detail))

    def box(self, name):
        comp = self.d["components"][name]
        master = self.masters.get(comp["master"])
        if master is None or master["size"] is None:
            raise CheckError("no LEF size for %s" % comp["master"])
        width, height = master["size"]
        if comp["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)

    def macros(self, master):
        return sorted((n for n, c in self.d["components"].items() if c["master"] == master), key=natural)

    def pin_edge(self, name):
        # the register files have every pin on the west edge of their R0 outline
        orient = ORIENTATION[self.d["components"][name]["orient"]]
        return {"R0": "west", "MY": "east"}.get(orient)

    def driver(self, net):
        for comp, pin in self.d["nets"].get(net, []):
            if comp == "PIN":
                if self.d["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
                continue
            master = self.masters[self.d["components"][comp]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                return (comp, pin)
        return None

    def build_pin_index(self):
        self.pin_net = {}
        for net, conns in self.d["nets"].items():
            for conn in conns:
                self.pin_net[conn] = net

    def clock_of(self, flop):
        net = self.pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            comp, pin = source
            if comp == "PIN":
                return pin
            master = self.d["components"][comp]["master"]
            net = self.pin_net.get((comp, "CLK" if master.startswith("ICG") else "A"))
        return None

    def source_flops(self, net, depth=4):
        source = self.driver(net) if net else None
        if source is None or source[0] == "PIN":
            return set()
        comp = source[0]
        master = self.masters[self.d["components"][comp]["master"]]
        if "SI" in master["pins"] or self.d["components"][comp]["master"].startswith("DFF"):
            return {comp}
        if depth == 0:
            return set()
        flops = set()
        for pin, direction in master["pins"].items():
            if direction == "INPUT":
                flops |= self.source_flops(self.pin_net.get((comp, pin)), depth - 1)
        return flops

    def check_outline(self, target, tolerance):
        lx, ly, ux, uy = self.core
        ratio = (ux - lx) / (uy - ly)
        self.report("aspect ratio", abs(ratio - target) <= tolerance * target,
                    "core %.3f x %.3f um, %.3f:1 (target %.2f:1)" % (ux - lx, uy - ly, ratio, target))

    def check_utilization(self, target, tolerance, routed):
        lx, ly, ux, uy = self.core
        area = 0.0
        unplaced = []
        for name, comp in self.d["components"].items():
            master = self.masters.get(comp["master"])
            if master is None or master["size"] is None:
                raise CheckError("no LEF size for %s" % comp["master"])
            if not comp["placed"]:
                unplaced.append(name)
            if routed and FILL.match(comp["master"]):
                continue
            area += master["size"][0] * master["size"][1]
        share = area / ((ux - lx) * (uy - ly))
        self.report("placed", not unplaced, "%d unplaced cells%s" % (len(unplaced), ", such as " + unplaced[0] if unplaced else ""))
        if routed:
            self.notes.append(("utilization", "%.1f%% of the core without fill and decaps, not judged: the target "
                               "holds at placement" % (100 * share)))
            return
        self.report("utilization", abs(share - target) <= tolerance,
                    "%.1f%% of the core (target %.0f%% +- %.0f)" % (100 * share, 100 * target, 100 * tolerance))

    def check_directory_macros(self):
        names = self.macros(DIR_MACRO)
        if len(names) != 4:
            self.report("directory macros", False, "%d instances of %s, expected 4" % (len(names), DIR_MACRO))
            return
        lx, ly, ux, uy = self.core
        boxes = {n: self.box(n) for n in names}
        stacks = {}
        for name in names:
            stacks.setdefault(round(boxes[name][0], 3), []).append(name)
        if len(stacks) != 2 or any(len(s) != 2 for s in stacks.values()):
            self.report("directory stacks", False, "x positions %s do not form two stacks of two" % sorted(stacks))
            return
        west, east = (sorted(stacks[x], key=lambda n: -boxes[n][1]) for x in sorted(stacks))
        problems = []
        for stack, side, orient in ((west, "west", "MY"), (east, "east", "R0")):
            upper, lower = stack
            if abs(boxes[upper][3] - uy) > 0.001:
                problems.append("%s is %.3f um below the north core edge" % (upper, uy - boxes[upper][3]))
            if abs(boxes[lower][3] - boxes[upper][1]) > 0.001:
                problems.append("%s is not directly below %s" % (lower, upper))
            for name in stack:
                if ORIENTATION[self.d["components"][name]["orient"]] != orient:
                    problems.append("%s in the %s stack is %s, not %s" % (
                        name, side, ORIENTATION[self.d["components"][name]["orient"]], orient))
        lookup = [c for n, c in self.d["components"].items() if n.startswith("u_lookup.") and c["placed"]]
        if not lookup:
            problems.append("no placed register of u_lookup to face")
        else:
            centre = sum(c["x"] for c in lookup) / len(lookup)
            if not boxes[west[0]][2] < centre < boxes[east[0]][0]:
                problems.append("the lookup registers (x %.1f um) do not sit between the stacks" % centre)
        self.report("directory macros", not problems,
                    "; ".join(problems) or "two stacks flush north, pin edges facing the lookup logic")

    def check_lane_macros(self):
        names = self.macros(LANE_MACRO)
        if len(names) != 4:
            self.report("lane-record macros", False, "%d instances of %s, expected 4" % (len(names), LANE_MACRO))
            return
        boxes = [self.box(n) for n in names]
        problems = []
        if any(b[1] - self.core[1] > 0.001 or b[1] < self.core[1] - 0.001 for b in boxes):
            problems.append("not all flush with the south core edge")
        if any(boxes[i][0] >= boxes[i + 1][0] for i in range(3)):
            problems.append("not ordered west to east by lane group")
        cones = []
        for group in range(4):
            ports = ["iss_mask[%d]" % lane for lane in range(8 * group, 8 * group + 8)]
            ports += ["iss_slots[%d]" % bit for bit in range(48 * group, 48 * group + 48)]
            cone = set()
            for port in ports:
                if port not in self.d["pins"]:
                    raise CheckError("no port %s" % port)
                cone |= self.source_flops(self.d["pins"][port]["net"])
            cones.append(cone)
        for group, (name, box) in enumerate(zip(names, boxes)):
            edge = self.pin_edge(name)
            if edge is None:
                problems.append("%s has orientation %s" % (name, ORIENTATION[self.d["components"][name]["orient"]]))
                continue
            own = cones[group].difference(*(cones[g] for g in range(4) if g != group))
            if not own:
                problems.append("no output flops of lane group %d found" % group)
                continue
            if not all(self.d["components"][f]["placed"] for f in own):
                problems.append("the output flops of lane group %d are not placed" % group)
                continue
            centre = sum(self.d["components"][f]["x"] for f in own) / len(own)
            if (edge == "east" and centre <= box[2]) or (edge == "west" and centre >= box[0]):
                problems.append("%s has its pins %s, but its %d output flops lie at x %.1f um" % (name, edge, len(own), centre))
        self.report("lane-record macros", not problems,
                    "; ".join(problems) or "flush south, west to east, pin edges toward their output flops")

    def check_keepouts(self, halo, channel):
        macros = [n for n, c in self.d["components"].items() if self.masters[c["master"]]["class"].startswith("BLOCK")]
        boxes = {n: self.box(n) for n in macros}
        inside = []
        for name, comp in self.d["components"].items():
            if name in boxes or not comp["placed"]:
                continue
            width, height = self.masters[comp["master"]]["size"]
            cx0, cy0, cx1, cy1 = comp["x"], comp["y"], comp["x"] + width, comp["y"] + height
            for lx, ly, ux, uy in boxes.values():
                if cx0 < ux + halo - 1e-6 and cx1 > lx - halo + 1e-6 and cy0 < uy + halo - 1e-6 and cy1 > ly - halo + 1e-6:
                    inside.append(name)
                    break
        self.report("macro halos", not inside, "%d cells within %.2f um of a macro%s" % (
            len(inside), halo, ", such as " + inside[0] if inside else ""))
        # The channel starts past the halo, as the floorplan's half-density strip does, and must
        # lie wholly inside the core, so that a pin edge flush with a core edge fails.
        core_lx, _, core_ux, _ = self.core
        blocked = []
        for name in macros:
            lx, ly, ux, uy = boxes[name]
            edge = self.pin_edge(name)
            if edge is None:
                blocked.append("%s has no known pin edge" % name)
                continue
            depth = halo + channel
            strip = (ux, ly, ux + depth, uy) if edge == "east" else (lx - depth, ly, lx, uy)
            if strip[0] < core_lx - 1e-6 or strip[2] > core_ux + 1e-6:
                room = core_ux - ux if edge == "east" else lx - core_lx
                blocked.append("%s has its pins %s, %.2f um from the %s core edge (needs %.2f um)" % (
                    name, edge, room, edge, depth))
            for other, (ox0, oy0, ox1, oy1) in boxes.items():
                if other != name and ox0 < strip[2] and ox1 > strip[0] and oy0 < strip[3] and oy1 > strip[1]:
                    blocked.append("%s faces %s across less than %.2f um" % (name, other, depth))
        self.report("pin channels", not blocked, "; ".join(blocked) or
                    "every macro pin edge faces %.2f um of open core, halo and %.0f um channel" % (halo + channel, channel))

    def check_pins(self, centre_tolerance):
        die_x0, die_y0, die_x1, die_y1 = self.d["die"]
        near = 0.5
        wrong = []
        for name, pin in sorted(self.d["pins"].items()):
            if pin["special"]:
                continue
            if pin["x"] is None:
                wrong.append("%s is unplaced" % name)
                continue
            side = ("west" if pin["x"] - die_x0 < near else "east" if die_x1 - pin["x"] < near else
                    "south" if pin["y"] - die_y0 < near else "north" if die_y1 - pin["y"] < near else "inside")
            wanted = "north" if NORTH.match(name) else "south" if SOUTH.match(name) else "west" if WEST.match(name) else None
            if wanted is None:
                wrong.append("%s belongs to no interface" % name)
            elif side != wanted:
                wrong.append("%s is on the %s side, not %s" % (name, side, wanted))
        self.report("pin sides", not wrong, "; ".join(wrong[:5]) + (" and %d more" % (len(wrong) - 5) if len(wrong) > 5 else "")
                    if wrong else "intake and clock north, issue south, AHB, fabric clock and test west")
        clk = self.d["pins"].get("clk")
        centre = (die_x0 + die_x1) / 2
        self.report("clock pin", clk is not None and clk["x"] is not None and abs(clk["x"] - centre) <= centre_tolerance,
                    "clk at x %s um, die centre %.2f um" % ("%.2f" % clk["x"] if clk and clk["x"] is not None else "none", centre))
        lanes = []
        for lane in range(32):
            names = ["iss_mask[%d]" % lane] + ["iss_slots[%d]" % bit for bit in range(6 * lane, 6 * lane + 6)]
            xs = [self.d["pins"][n]["x"] for n in names if n in self.d["pins"] and self.d["pins"][n]["x"] is not None]
            lanes.append((min(xs), max(xs)) if len(xs) == 7 else None)
        problems = [str(lane) for lane, span in enumerate(lanes) if span is None]
        if not problems:
            problems = ["%d after %d" % (lane, lane - 1) for lane in range(1, 32) if lanes[lane][0] <= lanes[lane - 1][1]]
        middle = [self.d["pins"].get(n) for n in ["iss_valid", "iss_credit"] + ["iss_pc[%d]" % b for b in range(30)]]
        if any(p is None or p["x"] is None for p in middle):
            problems.append("PC, valid or credit pin missing")
        elif not problems and not all(lanes[15][1] < p["x"] < lanes[16][0] for p in middle):
            problems.append("PC, valid and credit not between lanes 15 and 16")
        self.report("issue pin order", not problems, "lanes out of order: " + ", ".join(problems) if problems
                    else "lanes 0 to 31 west to east, PC, valid and credit at the centre")

    def check_layers(self, setup, limits):
        top = limits.get("routing", {}).get("top_layer")
        supply = limits.get("routing", {}).get("top_supply_layer")
        if not top or not supply:
            raise CheckError("the limits give no routing.top_layer or top_supply_layer")
        signal = tcl_setting(setup, "signal_layers")
        bottom, highest = signal.split("-")
        problems = []
        if layer_number(highest) > layer_number(top):
            problems.append("the flow routes signals up to %s, above %s" % (highest, top))
        for name in ("pin_layer_horizontal", "pin_layer_vertical"):
            if layer_number(tcl_setting(setup, name)) > layer_number(top):
                problems.append("%s is above %s" % (name, top))
        for name, pin in self.d["pins"].items():
            if not pin["special"] and pin["layer"] and layer_number(pin["layer"]) > layer_number(top):
                problems.append("pin %s is on %s" % (name, pin["layer"]))
        for layer in self.d["wiring_layers"]:
            if layer_number(layer) > layer_number(top):
                problems.append("signal wiring on %s" % layer)
        power_only = {"M%d" % n for n in range(layer_number(top) + 1, layer_number(supply) + 1)}
        for net, (use, layers) in self.d["special_layers"].items():
            if layers & power_only and use not in ("POWER", "GROUND"):
                problems.append("special net %s on %s" % (net, sorted(layers & power_only)))
            if any(layer_number(layer) > layer_number(supply) for layer in layers):
                problems.append("special net %s above %s" % (net, supply))
        used = set().union(*(layers for _, layers in self.d["special_layers"].values())) if self.d["special_layers"] else set()
        if not power_only <= used:
            problems.append("no power straps on %s" % ", ".join(sorted(power_only - used)))
        self.report("routing layers", not problems, "; ".join(problems[:5]) if problems else
                    "signals %s, %s carry power only" % (signal, " and ".join(sorted(power_only))))

    # A spare flop is told by its name, and belongs to no chain until the spare table of a fix
    # lists it as used.
    def is_free_spare_flop(self, flop):
        return self.spare_flops.fullmatch(flop) is not None and flop not in self.used_spares

    def clock_tied(self, flop):
        net = self.pin_net.get((flop, "CLK"))
        source = self.driver(net) if net is not None else None
        return source is None or (source[0] != "PIN" and self.d["components"][source[0]]["master"].startswith("TIE"))

    def check_chains(self, expected):
        flops = sorted(n for n, c in self.d["components"].items()
                       if "SI" in self.masters[c["master"]]["pins"] and not self.is_free_spare_flop(n))
        if not flops:
            self.report("scan chains", False, "no scan flops in the design")
            return
        loads = self.d["nets"]
        seen = {}
        problems = []
        tied = [f for f in flops if self.clock_tied(f)]
        if tied:
            problems.append("%d scan flops have no clock or a tied one, such as %s" % (len(tied), tied[0]))
        count = 0
        self.chain_ends = []
        registers = {}
        for name in self.d["components"]:
            registers.setdefault(register_name(name), []).append(name)
        first_stages = set()
        for name in self.sync_first_stages:
            if name not in registers:
                problems.append("synchronizer first stage %s is not in the design" % name)
            first_stages.update(registers.get(name, []))
        for pattern in self.sync_first_registers:
            for name in sorted(registers, key=natural):
                if re.search(pattern, name) and name not in self.sync_first_stages:
                    problems.append("synchronizer register %s is missing from sync_first_stages" % name)
        for index in range(expected):
            start = self.d["pins"].get("scan_in[%d]" % index)
            if start is None:
                problems.append("no port scan_in[%d]" % index)
                continue
            net = start["net"]
            chain = []
            end = None
            for _ in range(len(flops) + 8):
                frontier = [net]
                found = []
                visited = set()
                while frontier:
                    current = frontier.pop()
                    if current in visited:
                        continue
                    visited.add(current)
                    for comp, pin in loads.get(current, []):
                        if comp == "PIN":
                            if pin.startswith("scan_out"):
                                found.append(("out", pin))
                            continue
                        master = self.d["components"][comp]["master"]
                        if pin == "SI":
                            found.append(("flop", comp))
                        elif FOLLOWED.match(master) and pin == "A":
                            output = self.pin_net.get((comp, "Y"))
                            if output:
                                frontier.append(output)
                if len(found) != 1:
                    if found or chain:
                        problems.append("chain %d branches or stops after %d flops" % (index, len(chain)))
                    break
                kind, item = found[0]
                if kind == "out":
                    end = item
                    break
                if item in seen:
                    problems.append("%s is in chains %d and %d" % (item, seen[item], index))
                    break
                seen[item] = index
                chain.append(item)
                net = self.pin_net.get((item, "QN"))
            if not chain:
                problems.append("chain %d is not stitched" % index)
                continue
            if end != "scan_out[%d]" % index:
                problems.append("chain %d ends at %s" % (index, end))
                continue
            self.chain_ends.append((index, chain[-1]))
            if chain[-1] in first_stages:
                problems.append("chain %d ends on the synchronizer first stage %s" % (index, register_name(chain[-1])))
            clocks = {self.clock_of(f) for f in chain}
            wanted = {"hclk"} if index == expected - 1 else {"clk"}
            if clocks != wanted:
                problems.append("chain %d holds flops on %s" % (index, sorted(str(c) for c in clocks)))
            count += 1
        unlisted = sorted(f for f in seen if self.is_free_spare_flop(f))
        if unlisted:
            problems.append("spare flop %s is on chain %d but not in the table of used spares" % (unlisted[0], seen[unlisted[0]]))
        missing = [f for f in flops if f not in seen]
        if missing:
            problems.append("%d scan flops in no chain, such as %s" % (len(missing), missing[0]))
        self.report("scan chains", count == expected and not problems,
                    "; ".join(problems[:5]) if problems else "%d chains over %d flops, the last on hclk, none ending on a synchronizer first stage" % (count, len(flops)))


def read_used(path):
    try:
        return {cell for cell, _, _ in read_spare_table(path)}
    except SpareTableError as error:
        raise CheckError(str(error))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="*", help="LEF files; default the platform's technology, cell and macro LEFs")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""), help="ASAP7 platform folder")
    parser.add_argument("--setup", default="flow/setup.tcl")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--limits", default="signoff/wfu.limits.toml")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--utilization-tolerance", type=float, default=0.03)
    parser.add_argument("--aspect-ratio", type=float, default=1.5)
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    parser.add_argument("--channel", type=float, default=6.0, help="open core in front of each macro pin edge, um")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--routed", action="store_true", help="a routed DEF, whose fill takes every free site")
    parser.add_argument("--spares", default=r"spare_g\d+_flop", help="pattern of the spare flops' names")
    parser.add_argument("--used", help="table of the spares that a fix uses (cell, pin, net)")
    args = parser.parse_args()

    try:
        lefs = args.lef
        if not lefs:
            if not args.platform:
                raise CheckError("no LEF files and no platform folder")
            lefs = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
            lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
            lefs += [os.path.join(args.platform, "lef", m + ".lef") for m in (DIR_MACRO, LANE_MACRO)]
        masters = read_lefs(lefs)
        design = read_def(args.def_file)
        limits = tomllib.load(open(args.limits, "rb"))
        halo = float(tcl_setting(args.floorplan, "halo"))
        row_height = float(tcl_setting(args.floorplan, "row_height"))
        missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if missing:
            raise CheckError("masters without LEF: %s" % ", ".join(missing[:5]))
        plan = Floorplan(design, masters, row_height)
        plan.spare_flops = re.compile(args.spares)
        plan.used_spares = read_used(args.used) if args.used else set()
        plan.sync_first_stages = tcl_list(args.setup, "sync_first_stages")
        plan.sync_first_registers = [re.compile(p) for p in tcl_list(args.setup, "sync_first_registers")]
        plan.build_pin_index()
        plan.check_outline(args.aspect_ratio, args.aspect_tolerance)
        plan.check_utilization(args.utilization, args.utilization_tolerance, args.routed)
        plan.check_directory_macros()
        plan.check_lane_macros()
        plan.check_keepouts(halo, args.channel)
        plan.check_pins(1.0)
        plan.check_layers(args.setup, limits)
        plan.check_chains(args.chains)
    except (CheckError, OSError, ValueError, KeyError, AttributeError, TypeError, re.error, tomllib.TOMLDecodeError) as error:
        print("FAIL  floorplan check could not run: %s: %s" % (type(error).__name__, error))
        return 2

    for name, ok, detail in plan.results:
        print("%s  %-20s %s" % ("PASS" if ok else "FAIL", name, detail))
    for name, detail in plan.notes:
        print("NOTE  %-20s %s" % (name, detail))
    print("\nchain  last flop")
    for index, flop in plan.chain_ends:
        print("%5d  %s" % (index, flop))
    print()
    failed = [name for name, ok, _ in plan.results if not ok]
    print("FLOORPLAN %s" % ("FAIL: " + ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
