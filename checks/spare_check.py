#!/usr/bin/env python3
"""Hold the spare-cell groups of a final DEF to their naming, ties, open outputs and spread, and the spares
that a metal fix uses to its table of connections."""

import argparse
import gzip
import os
import re
import sys

import numpy

from spare_table import SpareTableError, read_spare_table

# role: master without flavour, tie role of its inputs
ROLES = {"flop": ("SDFHx1_ASAP7_75t", "tie0")}
ROLES.update({"nand%d" % n: ("NAND2xp5_ASAP7_75t", "tie0") for n in range(6)})
ROLES.update({"nor%d" % n: ("NOR2xp33_ASAP7_75t", "tie1") for n in range(6)})
ROLES.update({"inv%d" % n: ("INVx1_ASAP7_75t", "tie1") for n in range(3)})
ROLES.update({"ao22": ("AO22x1_ASAP7_75t", "tie1"), "ao21": ("AO21x1_ASAP7_75t", "tie1"), "buf": ("BUFx2_ASAP7_75t", "tie1")})
TIES = {"tie0": ("TIELOx1_ASAP7_75t", None), "tie1": ("TIELOx1_ASAP7_75t", None)}
ALL_ROLES = dict(ROLES, **TIES)

LIBERTY_GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE_MASTER = re.compile(r"^TIE(LO|HI)")
CELL_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "SL", "R")]
ORIENTS = "N|S|E|W|FN|FS|FE|FW"
SHOWN = 20
RULES = ["parse", "references", "count", "groups", "tied inputs", "open outputs", "spread"]
USED_RULES = ["parse", "references", "used table", "used spares", "count", "groups", "tied inputs", "open outputs",
              "tie loads", "spread"]
LIBERTY_FILES = ["asap7sc7p5t_%s_LVT_%s_nldm_%s.lib%s" % (family, corner, stamp, suffix)
                 for family, stamp, suffix in (("INVBUF", "220122", ".gz"), ("SIMPLE", "211120", ".gz"),
                                               ("AO", "211120", ".gz"), ("SEQ", "220123", ""))
                 for corner in ("SS", "TT", "FF")]

POINT = r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)"
COMPONENT_HEAD = re.compile(r"-\s+(\S+)\s+(\S+)")
COMPONENT_ITEM = re.compile(
    r"\s*\+\s+(?:"
    r"(?P<status>PLACED|FIXED|COVER)\s+\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s+(?P<orient>%s)"
    r"|(?P<unplaced>UNPLACED)"
    r"|SOURCE\s+(?:NETLIST|DIST|USER|TIMING)"
    r"|WEIGHT\s+\d+|REGION\s+\S+|EEQMASTER\s+\S+|MASKSHIFT\s+\d+"
    r"|HALO(?:\s+SOFT)?(?:\s+-?\d+){4}"
    r"|ROUTEHALO\s+\d+\s+\S+\s+\S+"
    r"|PROPERTY(?:\s+\S+\s+(?:\"[^\"]*\"|\S+))+"
    r")(?=\s|;|$)" % ORIENTS)
NET_HEAD = re.compile(r"-\s+(\S+)")
NET_PIN = re.compile(r"\s*\(\s*(\S+)\s+(\S+?)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
NET_ITEM = re.compile(
    r"\s*\+\s+(?:"
    r"(?:USE|SOURCE|NONDEFAULTRULE|PATTERN|ORIGINAL|WEIGHT|XTALK|FREQUENCY|ESTCAP)\s+\S+"
    r"|PROPERTY(?:\s+\S+\s+(?:\"[^\"]*\"|\S+))+"
    r"|(?P<wiring>ROUTED|FIXED|COVER|NOSHIELD)\s+(?P<route>[^+;]*)"
    r")(?=\s|;|$)")
ROUTE_SEGMENT = re.compile(
    r"\w+(?:\s+TAPER|\s+TAPERRULE\s+\S+)?(?:\s+STYLE\s+\d+)?\s+%s"
    r"(?:\s+(?:MASK\s+\d+\s+)?(?:%s|RECT\s+\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)|VIRTUAL\s+%s"
    r"|[A-Za-z_][\w.\[\]/$-]*(?:\s+(?:%s))?))*\s*" % (POINT, POINT, POINT, ORIENTS))
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(%s)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?"
                 r"(?:\s+\+\s+PROPERTY(?:\s+\S+\s+(?:\"[^\"]*\"|\S+))+)*\s*;" % ORIENTS)


class CheckError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("no LEF file %s" % path)
        master = None
        site = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and master is None:
                site = words[1]
            elif words[0] == "MACRO":
                master = {"size": None, "pins": {}}
                masters[words[1]] = master
            elif words[0] == "SIZE" and site is not None:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == site:
                site = None
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = ["INOUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin][0] = words[1]
            elif words[0] == "USE" and pin is not None:
                master["pins"][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        raise CheckError("the LEF files hold no cells")
    return masters, sites


def unparsed(number, text):
    return "line %d does not parse: %s" % (number, text.strip()[:120])


def statements(lines, start, name, bad):
    text = []
    first = None
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line == "END %s" % name:
            if text:
                bad.append(unparsed(first + 1, lines[first]))
            return number
        if not line:
            continue
        if not text:
            if not line.startswith("-"):
                bad.append(unparsed(number + 1, lines[number]))
                continue
            first = number
        text.append(line)
        if line.endswith(";"):
            yield first + 1, " ".join(text)
            text = []
    raise CheckError("section %s has no END line" % name)


def find_section(lines, name):
    pattern = re.compile(r"\s*%s\s+(\d+)\s*;\s*" % name)
    found = [(number, int(match.group(1))) for number, match in enumerate(map(pattern.fullmatch, lines)) if match]
    if len(found) != 1:
        raise CheckError("the DEF has %s %s section" % ("no" if not found else "more than one", name))
    return found[0]


def read_components(lines, bad):
    start, declared = find_section(lines, "COMPONENTS")
    components = {}
    for number, text in statements(lines, start + 1, "COMPONENTS", bad):
        head = COMPONENT_HEAD.match(text)
        if not head:
            bad.append(unparsed(number, text))
            continue
        position = head.end()
        entry = {"master": head.group(2), "status": None, "x": None, "y": None, "orient": None}
        while True:
            item = COMPONENT_ITEM.match(text, position)
            if not item:
                break
            if item.group("status"):
                entry.update(status=item.group("status"), x=int(item.group("x")), y=int(item.group("y")),
                             orient=item.group("orient"))
            elif item.group("unplaced"):
                entry["status"] = "UNPLACED"
            position = item.end()
        if not re.fullmatch(r"\s*;", text[position:]):
            bad.append(unparsed(number, text))
            continue
        if head.group(1) in components:
            bad.append("line %d lists component %s again" % (number, head.group(1)))
        components[head.group(1)] = entry
    if len(components) != declared:
        bad.append("COMPONENTS declares %d and %d were read" % (declared, len(components)))
    return components


def read_nets(lines, bad):
    start, declared = find_section(lines, "NETS")
    nets = {}
    count = 0
    for number, text in statements(lines, start + 1, "NETS", bad):
        head = NET_HEAD.match(text)
        if not head:
            bad.append(unparsed(number, text))
            continue
        position = head.end()
        pins = []
        while True:
            pin = NET_PIN.match(text, position)
            if not pin:
                break
            pins.append((pin.group(1), pin.group(2)))
            position = pin.end()
        good = True
        while good:
            item = NET_ITEM.match(text, position)
            if not item:
                break
            if item.group("wiring"):
                route = item.group("route").strip()
                good = bool(route) and all(ROUTE_SEGMENT.fullmatch(segment) for segment in re.split(r"\s+NEW\s+", route))
            position = item.end()
        if not good or not re.fullmatch(r"\s*;", text[position:]):
            bad.append(unparsed(number, text))
            continue
        if head.group(1) in nets:
            bad.append("line %d lists net %s again" % (number, head.group(1)))
        nets[head.group(1)] = pins
        count += 1
    if count != declared:
        bad.append("NETS declares %d and %d were read" % (declared, count))
    return nets


def read_def(path, bad):
    if not os.path.isfile(path):
        raise CheckError("no DEF file %s" % path)
    lines = open(path).read().split("\n")
    units = [re.fullmatch(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;\s*", line) for line in lines if "UNITS" in line]
    die = [re.fullmatch(r"\s*DIEAREA((?:\s+\(\s*-?\d+\s+-?\d+\s*\))+)\s*;\s*", line) for line in lines if line.lstrip().startswith("DIEAREA")]
    if len(units) != 1 or not units[0]:
        raise CheckError("the DEF has no single UNITS DISTANCE MICRONS line")
    if len(die) != 1 or not die[0]:
        raise CheckError("the DEF has no single readable DIEAREA line")
    corners = [int(v) for v in re.findall(r"-?\d+", die[0].group(1))]
    rows = []
    for number, line in enumerate(lines):
        if not line.lstrip().startswith("ROW "):
            continue
        match = ROW.fullmatch(line.strip())
        if not match:
            bad.append(unparsed(number + 1, line))
            continue
        site, x, y = match.group(2), int(match.group(3)), int(match.group(4))
        across, up = int(match.group(6) or 1), int(match.group(7) or 1)
        step_x, step_y = int(match.group(8) or 0), int(match.group(9) or 0)
        rows.append((site, x, y, across, up, step_x, step_y))
    if not rows:
        raise CheckError("the DEF has no ROW lines")
    return {
        "units": int(units[0].group(1)),
        "die": (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2])),
        "rows": rows,
        "components": read_components(lines, bad),
        "nets": read_nets(lines, bad),
    }


def read_used(path, bad):
    if not os.path.isfile(path):
        raise CheckError("no spare table %s" % path)
    try:
        rows = read_spare_table(path)
    except SpareTableError as error:
        bad.extend(error.problems)
        return {}
    used = {}
    for cell, pin, net in rows:
        used.setdefault(cell, {})[pin] = net
    return used


def read_liberty(paths, cells):
    """Collect the library's drive defaults and the pin attributes of the given cells."""
    defaults = {"default_max_fanout": [], "default_max_capacitance": []}
    pins = {}
    found = set()
    wanted = ("max_fanout", "max_capacitance", "fanout_load", "capacitance")
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("no Liberty file %s" % path)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)
        stack = []
        default_load = 1.0
        here = {}
        for line in text.split("\n"):
            opens, closes = line.count("{"), line.count("}")
            if not opens and not closes and (len(stack) > 3 or ":" not in line):
                continue
            group = LIBERTY_GROUP.match(line) if opens else None
            if group:
                stack.append((group.group(1), group.group(2)))
                opens -= 1
                if [kind for kind, _ in stack] == ["library", "cell"] and group.group(2) in cells:
                    found.add(group.group(2))
            stack.extend([("", "")] * opens)
            attribute = LIBERTY_ATTRIBUTE.match(line)
            if attribute and not group:
                key, value = attribute.groups()
                kinds = [kind for kind, _ in stack]
                if kinds == ["library"] and key == "default_fanout_load":
                    default_load = float(value)
                elif kinds == ["library"] and key in defaults:
                    defaults[key].append(float(value))
                elif kinds == ["library", "cell", "pin"] and stack[1][1] in cells and key in wanted:
                    here.setdefault((stack[1][1], stack[2][1]), {}).setdefault(key, []).append(float(value))
            del stack[len(stack) - min(closes, len(stack)):]
        for key, attributes in here.items():
            attributes.setdefault("fanout_load", [default_load])
            for name, values in attributes.items():
                pins.setdefault(key, {}).setdefault(name, []).extend(values)
    return defaults, pins, found


class SpareCheck:
    def __init__(self, design, masters, sites, used=None):
        self.d = design
        self.masters = masters
        self.sites = sites
        self.units = design["units"]
        self.used = used
        self.problems = {}
        self.passes = {}
        self.pin_net = {}
        for net, pins in design["nets"].items():
            for component, pin in pins:
                if component != "PIN":
                    self.pin_net.setdefault((component, pin), []).append(net)

    def fail(self, rule, text):
        self.problems.setdefault(rule, []).append(text)

    def box(self, name):
        component = self.d["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / self.units, component["y"] / self.units
        return x, y, x + width, y + height

    def direction(self, component, pin):
        if component == "PIN":
            return "PORT"
        master = self.masters.get(self.d["components"][component]["master"])
        if master is None:
            return "MACRO"
        return master["pins"].get(pin, ["UNKNOWN"])[0]

    def check_references(self):
        components = self.d["components"]
        for net, pins in self.d["nets"].items():
            for component, pin in pins:
                if component == "PIN":
                    continue
                if component not in components:
                    self.fail("references", "net %s names %s, which is not a component" % (net, component))
                    continue
                master = self.masters.get(components[component]["master"])
                if master is not None and pin not in master["pins"]:
                    self.fail("references", "net %s names %s/%s, which %s does not have" % (
                        net, component, pin, components[component]["master"]))
        for (component, pin), nets in self.pin_net.items():
            if len(nets) > 1:
                self.fail("references", "%s/%s is on %d nets" % (component, pin, len(nets)))
        if "references" not in self.problems:
            self.passes["references"] = "every net pin names a component and a pin of its master"

    def find_groups(self):
        self.groups = {}
        for name, component in self.d["components"].items():
            match = SPARE.match(name)
            if not name.startswith("spare_"):
                continue
            if not match or match.group(2) not in ALL_ROLES or name != "spare_g%02d_%s" % (int(match.group(1)), match.group(2)):
                self.fail("groups", "%s is not named spare_g<NN>_<role> with a known role" % name)
                continue
            self.groups.setdefault(int(match.group(1)), {})[match.group(2)] = name

    def check_count(self, share):
        placed = 0
        for component in self.d["components"].values():
            if component["master"] in self.masters and not PHYSICAL.match(component["master"]):
                placed += 1
        spares = sum(1 for members in self.groups.values() for role in members if role in ROLES)
        if self.used is not None:
            spares = len(self.free_cells())
        percent = 100.0 * spares / placed if placed else 0.0
        detail = "%d spare cells among %d placed standard cells, %.2f%% (at least %g%%)" % (spares, placed, percent, share)
        if self.used is not None:
            detail = "%d free spare cells among %d placed standard cells, %.2f%% (at least %g%%)" % (
                spares, placed, percent, share)
        if placed and percent >= share:
            self.passes["count"] = detail
        else:
            self.fail("count", detail)

    def check_groups(self, flavour):
        if not self.groups:
            self.fail("groups", "the DEF has no spare groups")
            return
        for number in range(max(self.groups) + 1):
            if number not in self.groups:
                self.fail("groups", "group %02d is missing, groups run to %02d" % (number, max(self.groups)))
        core = self.core()
        for number, members in sorted(self.groups.items()):
            for role in sorted(set(ALL_ROLES) - set(members)):
                self.fail("groups", "group %02d has no %s" % (number, role))
            for role, name in sorted(members.items()):
                component = self.d["components"][name]
                wanted = ALL_ROLES[role][0] + flavour
                if component["master"] != wanted:
                    self.fail("groups", "%s is %s, not %s" % (name, component["master"], wanted))
                if component["master"] not in self.masters:
                    self.fail("groups", "%s has master %s, which is in no cell LEF" % (name, component["master"]))
                    continue
                if component["status"] not in ("PLACED", "FIXED"):
                    self.fail("groups", "%s is %s, not placed or fixed" % (name, component["status"] or "without status"))
                    continue
                x0, y0, x1, y1 = self.box(name)
                if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
                    self.fail("groups", "%s at (%.3f, %.3f) is outside the core" % (name, x0, y0))
            for role in TIES:
                name = members.get(role)
                if name is None or self.d["components"][name]["master"] not in self.masters:
                    continue
                outputs = [pin for pin, (direction, _) in self.masters[self.d["components"][name]["master"]]["pins"].items()
                           if direction == "OUTPUT"]
                nets = [net for pin in outputs for net in self.pin_net.get((name, pin), [])]
                wanted = "spare_g%02d_low%s" % (number, role[-1])
                if nets != [wanted]:
                    self.fail("groups", "%s drives %s, not %s" % (name, ", ".join(nets) or "no net", wanted))
        if "groups" not in self.problems:
            self.passes["groups"] = "%d groups of %d cells and 2 ties, masters %s" % (len(self.groups), len(ROLES), flavour)

    def spare_pins(self, wanted):
        for number, members in sorted(self.groups.items()):
            for role, name in sorted(members.items()):
                master = self.masters.get(self.d["components"][name]["master"])
                if role not in ROLES or master is None or name in (self.used or {}):
                    continue
                for pin, (direction, use) in sorted(master["pins"].items()):
                    if direction == wanted and use not in ("POWER", "GROUND"):
                        yield number, role, name, pin

    def check_ties(self):
        count = 0
        for number, role, name, pin in self.spare_pins("INPUT"):
            count += 1
            nets = self.pin_net.get((name, pin))
            if not nets:
                self.fail("tied inputs", "%s/%s is on no net and floats" % (name, pin))
                continue
            net = nets[0]
            drivers = [(c, p) for c, p in self.d["nets"][net]
                       if c not in self.d["components"] or self.direction(c, p) not in ("INPUT",)]
            ties = [(c, p) for c, p in drivers if c in self.d["components"] and self.direction(c, p) == "OUTPUT"
                    and TIE_MASTER.match(self.d["components"][c]["master"])]
            if len(drivers) != 1 or len(ties) != 1:
                shown = ", ".join("%s/%s" % pair for pair in drivers) or "nothing"
                self.fail("tied inputs", "%s/%s is on %s, driven by %s, not by one tie cell alone" % (name, pin, net, shown))
                continue
            wanted = "spare_g%02d_low%s" % (number, ROLES[role][1][-1])
            if net != wanted:
                self.fail("tied inputs", "%s/%s is on %s, not %s" % (name, pin, net, wanted))
        if not count:
            self.fail("tied inputs", "no spare inputs to check")
        if "tied inputs" not in self.problems:
            self.passes["tied inputs"] = "%d spare inputs, each on its group's tie net alone" % count

    def check_outputs(self):
        count = 0
        for _, _, name, pin in self.spare_pins("OUTPUT"):
            count += 1
            for net in self.pin_net.get((name, pin), []):
                loads = ["%s/%s" % (c, p) for c, p in self.d["nets"][net]
                         if (c, p) != (name, pin) and self.direction(c, p) not in ("OUTPUT",)]
                if loads:
                    self.fail("open outputs", "%s/%s drives %s, which reaches %s" % (name, pin, net, ", ".join(loads[:3])))
        if not count:
            self.fail("open outputs", "no spare outputs to check")
        if "open outputs" not in self.problems:
            self.passes["open outputs"] = "%d spare outputs, none with a load or port" % count

    def free_cells(self):
        return {name for members in self.groups.values() for role, name in members.items()
                if role in ROLES and name not in self.used}

    def is_spare(self, name):
        match = SPARE.match(name)
        return bool(match) and self.groups.get(int(match.group(1)), {}).get(match.group(2)) == name

    def signal_pins(self, name):
        master = self.masters.get(self.d["components"][name]["master"])
        if master is None:
            return {}
        return {pin: direction for pin, (direction, use) in master["pins"].items() if use not in ("POWER", "GROUND")}

    def check_table(self, path, bad):
        for text in bad:
            self.fail("used table", text)
        pins = 0
        for name, listed in sorted(self.used.items()):
            if name not in self.d["components"]:
                self.fail("used table", "%s is not a component" % name)
                continue
            match = SPARE.match(name)
            if not self.is_spare(name) or match.group(2) not in ROLES:
                self.fail("used table", "%s is %s" % (name, "a tie cell of its group" if self.is_spare(name) else "no spare cell"))
                continue
            signals = self.signal_pins(name)
            for pin, net in sorted(listed.items()):
                pins += 1
                if pin not in signals:
                    self.fail("used table", "%s has no signal pin %s" % (name, pin))
                elif net not in self.d["nets"]:
                    self.fail("used table", "%s/%s is given net %s, which the DEF does not have" % (name, pin, net))
            for pin in sorted(set(signals) - set(listed)):
                self.fail("used table", "%s/%s is missing, the table must list every signal pin of a used spare" % (name, pin))
        if "used table" not in self.problems:
            self.passes["used table"] = "%d used spares with %d pins in %s" % (len(self.used), pins, path)

    def check_used(self):
        pins = 0
        for name, listed in sorted(self.used.items()):
            if not self.is_spare(name) or SPARE.match(name).group(2) not in ROLES:
                continue
            signals = self.signal_pins(name)
            for pin, net in sorted(listed.items()):
                if pin not in signals:
                    continue
                pins += 1
                nets = self.pin_net.get((name, pin), [])
                if nets != [net]:
                    self.fail("used spares", "%s/%s is on %s, the table gives %s" % (name, pin, ", ".join(nets) or "no net", net))
        if not pins and "used table" not in self.problems:
            self.fail("used spares", "the table lists no spare pins")
        if "used spares" not in self.problems and pins:
            self.passes["used spares"] = "%d pins of %d used spares, each on the table's net" % (pins, len(self.used))

    def check_tie_loads(self, liberty, fanout_limit):
        defaults, pins, found = liberty
        ties = sorted(self.d["components"][name]["master"] for members in self.groups.values()
                      for role, name in members.items() if role in TIES)
        masters = sorted(set(ties))
        missing = [master for master in masters if master not in found]
        if missing:
            self.fail("tie loads", "no Liberty cell %s, so its drive limit is unknown" % ", ".join(missing))
            return
        # The tie cell's own limit comes first, then the library default, then the given fanout.
        fanout_rule = {}
        capacitance_rule = {}
        for master in masters:
            outputs = [pin for pin, (direction, _) in self.masters[master]["pins"].items() if direction == "OUTPUT"]
            fanout = [value for pin in outputs for value in pins.get((master, pin), {}).get("max_fanout", [])]
            capacitance = [value for pin in outputs for value in pins.get((master, pin), {}).get("max_capacitance", [])]
            fanout = fanout or defaults["default_max_fanout"]
            capacitance = capacitance or defaults["default_max_capacitance"]
            fanout_rule[master] = (min(fanout), "Liberty max_fanout") if fanout else (fanout_limit, "none in the Liberty, --tie-fanout")
            if capacitance:
                capacitance_rule[master] = min(capacitance)
        worst = (0.0, None)
        for _, members in sorted(self.groups.items()):
            for role in TIES:
                name = members.get(role)
                if name is None:
                    continue
                master = self.d["components"][name]["master"]
                load = 0.0
                capacitance = 0.0
                outputs = [pin for pin, direction in self.signal_pins(name).items() if direction == "OUTPUT"]
                for net in [net for pin in outputs for net in self.pin_net.get((name, pin), [])]:
                    for component, pin in self.d["nets"][net]:
                        if component == name:
                            continue
                        if component == "PIN":
                            self.fail("tie loads", "%s drives port %s" % (name, pin))
                            continue
                        if component not in self.d["components"]:
                            continue
                        if component in self.used:
                            self.fail("tie loads", "%s drives %s/%s, a pin of a used spare" % (name, component, pin))
                        elif not self.is_spare(component) or SPARE.match(component).group(2) not in ROLES \
                                or self.direction(component, pin) != "INPUT":
                            self.fail("tie loads", "%s drives %s/%s, which is no input of a free spare" % (name, component, pin))
                        entry = pins.get((self.d["components"][component]["master"], pin), {})
                        load += max(entry.get("fanout_load", [1.0]))
                        if master in capacitance_rule:
                            if "capacitance" not in entry:
                                self.fail("tie loads", "%s drives %s/%s, whose capacitance no Liberty file gives" % (
                                    name, component, pin))
                            capacitance += max(entry.get("capacitance", [0.0]))
                limit, source = fanout_rule[master]
                if load > limit:
                    self.fail("tie loads", "%s drives a fanout load of %g, more than %g (%s)" % (name, load, limit, source))
                if master in capacitance_rule and capacitance > capacitance_rule[master]:
                    self.fail("tie loads", "%s drives %.3f fF, more than %.3f fF (Liberty max_capacitance)" % (
                        name, capacitance, capacitance_rule[master]))
                worst = max(worst, (load, name))
        rules = ", ".join("%s fanout at most %g (%s)" % (master, *fanout_rule[master]) for master in masters)
        if capacitance_rule:
            rules += ", " + ", ".join("%s at most %g fF" % item for item in sorted(capacitance_rule.items()))
        if "tie loads" not in self.problems:
            self.passes["tie loads"] = "%d tie cells drive free spare inputs alone, largest fanout load %g at %s; %s" % (
                len(ties), worst[0], worst[1], rules)

    def core(self):
        boxes = []
        for site, x, y, across, up, step_x, step_y in self.d["rows"]:
            if site not in self.sites:
                raise CheckError("row site %s is in no LEF" % site)
            width, height = self.sites[site]
            boxes.append((x / self.units, y / self.units,
                          (x + (across - 1) * step_x) / self.units + width, (y + (up - 1) * step_y) / self.units + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def group_boxes(self):
        numbers = []
        boxes = []
        free = self.free_cells() if self.used is not None else None
        for number, members in sorted(self.groups.items()):
            if free is not None and not free & set(members.values()):
                continue
            parts = [self.box(name) for name in members.values()
                     if self.d["components"][name]["master"] in self.masters and self.d["components"][name]["x"] is not None]
            if parts:
                numbers.append(number)
                boxes.append((min(p[0] for p in parts), min(p[1] for p in parts),
                              max(p[2] for p in parts), max(p[3] for p in parts)))
        return numbers, numpy.array(boxes, dtype=float).reshape(-1, 4)

    def check_spread(self, reach):
        numbers, boxes = self.group_boxes()
        if not numbers:
            self.fail("spread", "no placed group %sto measure from" % ("with free cells " if self.used is not None else ""))
            return
        lx, ly, ux, uy = boxes.T
        worst = (-1.0, None, None, None)
        sites = 0
        far = 0
        for site, x, y, across, up, step_x, step_y in self.d["rows"]:
            width, height = self.sites[site]
            xs = (x + step_x * numpy.arange(across)) / self.units + width / 2
            dx = numpy.maximum(numpy.maximum(lx[None, :] - xs[:, None], xs[:, None] - ux[None, :]), 0.0)
            for step in range(up):
                centre_y = (y + step * step_y) / self.units + height / 2
                dy = numpy.maximum(numpy.maximum(ly - centre_y, centre_y - uy), 0.0)
                distance = dx + dy[None, :]
                nearest = distance.min(axis=1)
                sites += len(nearest)
                far += int((nearest > reach).sum())
                index = int(nearest.argmax())
                if nearest[index] > worst[0]:
                    worst = (float(nearest[index]), float(xs[index]), centre_y, numbers[int(distance[index].argmin())])
        detail = "worst site of %d at (%.3f, %.3f) is %.2f um from group %02d (at most %g um)" % (
            sites, worst[1], worst[2], worst[0], worst[3], reach)
        if far:
            self.fail("spread", "%s, %d sites farther" % (detail, far))
        else:
            self.passes["spread"] = detail

    def table(self):
        usage = self.used is not None
        print("%-6s %9s %9s %6s %5s %9s" % ("group", "x um", "y um", "cells", "ties", "area um2") +
              (" %5s %5s  %s" % ("used", "free", "used roles") if usage else ""))
        free = self.free_cells() if usage else set()
        for number, members in sorted(self.groups.items()):
            cells = sum(1 for role in members if role in ROLES)
            taken = sorted(role for role, name in members.items() if role in ROLES and name not in free)
            extra = " %5d %5d  %s" % (len(taken), cells - len(taken), " ".join(taken) or "-") if usage else ""
            boxes = [self.box(name) for name in members.values()
                     if self.d["components"][name]["master"] in self.masters and self.d["components"][name]["x"] is not None]
            if not boxes:
                print("%-6s %9s %9s %6d %5d %9s" % ("%02d" % number, "-", "-", 0, 0, "-") + extra)
                continue
            centre_x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
            centre_y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
            area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
            print("%-6s %9.3f %9.3f %6d %5d %9.3f" % ("%02d" % number, centre_x, centre_y, cells, len(members) - cells, area)
                  + extra)
        if usage:
            spares = sum(1 for members in self.groups.values() for role in members if role in ROLES)
            groups = sum(1 for members in self.groups.values() if set(members.values()) & set(self.used))
            print("spares used: %d in %d groups, left: %d in %d groups" % (
                spares - len(free), groups, len(free),
                sum(1 for members in self.groups.values() if set(members.values()) & free)))


def run(args):
    lefs = args.lef
    if not lefs:
        if not args.platform:
            raise CheckError("no LEF files and no platform folder")
        lefs = [os.path.join(args.platform, "lef", name) for name in CELL_LEFS]
    masters, sites = read_lefs(lefs)
    bad = []
    design = read_def(args.def_file, bad)
    table_bad = []
    used = read_used(args.used, table_bad) if args.used else None
    check = SpareCheck(design, masters, sites, used)
    core = check.core()
    print("die (%.3f, %.3f) (%.3f, %.3f) um, core (%.3f, %.3f) (%.3f, %.3f) um, %d rows" % (
        *(v / design["units"] for v in design["die"]), *core, len(design["rows"])))

    for text in bad:
        check.fail("parse", text)
    check.passes["parse"] = "%d components, %d nets, %d rows" % (
        len(design["components"]), len(design["nets"]), len(design["rows"]))
    check.check_references()
    check.find_groups()
    if used is not None:
        check.check_table(args.used, table_bad)
        check.check_used()
    check.check_count(args.share)
    check.check_groups(args.flavour)
    check.check_ties()
    check.check_outputs()
    if used is not None:
        liberty = args.liberty or [os.path.join(args.platform, "lib", "NLDM", name) for name in LIBERTY_FILES]
        cells = {component["master"] for component in design["components"].values()
                 if component["master"] in masters and not PHYSICAL.match(component["master"])}
        check.check_tie_loads(read_liberty(liberty, cells), args.tie_fanout)
    check.check_spread(args.reach)
    check.table()

    for rule in (RULES if used is None else USED_RULES):
        problems = check.problems.get(rule, [])
        if rule in check.passes and not problems:
            print("PASS  %-13s %s" % (rule, check.passes[rule]))
        for text in problems[:SHOWN]:
            print("FAIL  %-13s %s" % (rule, text))
        if len(problems) > SHOWN:
            print("FAIL  %-13s and %d more" % (rule, len(problems) - SHOWN))
    return not check.problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="*", help="cell LEF files; default the platform's L, SL and R cell LEFs")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        (os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7") if os.environ.get("FLOW_HOME") else ""),
                        help="ASAP7 platform folder")
    parser.add_argument("--share", type=float, default=1.0, help="spare cells among placed cells, percent, at least")
    parser.add_argument("--reach", type=float, default=25.0, help="Manhattan distance from any site to a group, um, at most")
    parser.add_argument("--flavour", default="_L", help="threshold suffix of every spare master")
    parser.add_argument("--used", help="table of the spare pins that a fix uses (cell, pin, net)")
    parser.add_argument("--liberty", nargs="*", help="Liberty files for the tie cells' drive limits; default the "
                        "platform's LVT files at SS, TT and FF")
    # The Liberty gives TIELOx1 no max_fanout or max_capacitance, so a tie may drive no more than
    # the 23 inputs that the spare flow puts on a group's second tie cell.
    parser.add_argument("--tie-fanout", type=float, default=23,
                        help="fanout of a tie cell, at most, where the Liberty gives no limit")
    args = parser.parse_args()

    # a crash must end in the verdict line as well, so every error is caught here
    try:
        passed = run(args)
    except CheckError as error:
        print("FAIL  spare check could not run: %s" % error)
        passed = None
    except Exception as error:
        print("FAIL  spare check could not run: %s: %s" % (type(error).__name__, error))
        passed = None
    print("SPARE CHECK %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1 if passed is False else 2


if __name__ == "__main__":
    sys.exit(main())
