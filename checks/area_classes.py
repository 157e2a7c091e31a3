#!/usr/bin/env python3
"""Placed area of a final database by class, from its DEF, the cell LEFs and its netlist.

Reads the COMPONENTS of a final DEF, the LEF of every master (cell LEFs and the register files')
and the final Verilog netlist, puts every component into exactly one class and prints the count,
the area and the share of the standard-cell area (cells with signal pins, without taps, fill and
decap: the sign-off's cell_area_um2) of each class.

Classes, in the order they are tried:
  spare cells        instances named spare_g<NN>_*
  tap                LEF class CORE WELLTAP
  fill and decap     other core cells without signal pins (not in cell_area_um2)
  register files     LEF class BLOCK (not in cell_area_um2; macro_area_um2)
  tie                TIEHI, TIELO
  clock gates        ICG* masters, by unit
  registers          DFF*, SDF*, DHL*, DLL*, ASYNC* masters, by unit of their instance name
  clock tree         clkbuf*, clkload*, and the RTL's register-file clock buffers
                     (*u_macro_clock_buffer)
  hold buffers       hold*
  port buffers       input*, output*
  repair             rebuffer*, split*, load_slew*, remap*, wire*, max_length*, fanout*, gate_clone*,
                     clone* (the last part of a hierarchical name, so u_reset_sync/rebuffer* too),
                     one row for each prefix
  logic              every other cell, by unit: a cell with a unit in its name (u_reset_sync/_01_)
                     takes that unit; a synthesized gate (_12345_) takes the unit of the registers,
                     clock gates and register files in its fan-out cone (through logic, repair,
                     hold and port buffers), or of those in its fan-in cone when its outputs reach
                     only ports. Ties between units are broken by the nearest such endpoints (fewest
                     cells between), then by the order of UNITS; the output counts each case.

Units are the first part of the instance name: u_pool_array, u_selector, u_intake, u_lookup,
u_regs, u_issue, u_commit, u_ahb_bridge, u_bist, u_reset_sync, else "other". Logic whose cone
reaches only register-file pins counts to "register-file ports", logic between ports alone to
"ports".

The script stops (exit status 1) on a line of the COMPONENTS section or of the netlist that it
cannot read, on a master without LEF, on a component missing from the netlist or with another
master there, on a cell that no class takes, and, with --expect-total, when the standard-cell
total is off by more than --tolerance.
"""
import argparse
import collections
import os
import re
import sys

UNITS = ["u_pool_array", "u_selector", "u_intake", "u_lookup", "u_regs", "u_issue", "u_commit",
         "u_ahb_bridge", "u_bist", "u_reset_sync"]
REPAIR_PREFIXES = ["rebuffer", "split", "load_slew", "remap", "wire", "max_length", "fanout",
                   "gate_clone", "clone"]
SEQ = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SPARE = re.compile(r"^spare_g\d+_")
RF_UNIT = "register-file ports"


class Fail(Exception):
    pass


def fail(msg):
    raise Fail(msg)


# ---------------------------------------------------------------- LEF

def read_lef(path, masters):
    """MACRO name: class, width, height (um), pins {base name: (direction, use)}"""
    cur = None
    pin = None
    with open(path) as f:
        for n, raw in enumerate(f, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            w = line.rstrip(";").split()
            if w[0] == "MACRO":
                if cur is not None:
                    fail(f"{path}:{n}: MACRO {w[1]} inside MACRO {cur['name']}")
                cur = {"name": w[1], "class": None, "size": None, "pins": {}}
            elif cur is None:
                continue
            elif w[0] == "END" and len(w) > 1 and w[1] == cur["name"]:
                if cur["class"] is None or cur["size"] is None:
                    fail(f"{path}:{n}: MACRO {cur['name']} has no CLASS or SIZE")
                masters[cur["name"]] = cur
                cur = None
                pin = None
            elif pin is None and w[0] == "CLASS":
                cur["class"] = " ".join(w[1:])
            elif pin is None and w[0] == "SIZE":
                if len(w) != 4 or w[2] != "BY":
                    fail(f"{path}:{n}: unread SIZE")
                cur["size"] = (float(w[1]), float(w[3]))
            elif w[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", w[1])
                cur["pins"].setdefault(pin, ["INPUT", "SIGNAL"])
            elif pin is not None and w[0] == "DIRECTION":
                cur["pins"][pin][0] = w[1]
            elif pin is not None and w[0] == "USE":
                cur["pins"][pin][1] = w[1]
            elif pin is not None and w[0] == "END" and len(w) > 1 and re.sub(r"\[\d+\]$", "", w[1]) == pin:
                pin = None
    if cur is not None:
        fail(f"{path}: MACRO {cur['name']} never ends")


def signal_pins(master):
    return {p: d for p, (d, use) in master["pins"].items() if use not in ("POWER", "GROUND")}


# ---------------------------------------------------------------- DEF

COMP_START = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
COMP_OPT = re.compile(r"\+\s*(?:(SOURCE)\s+(\w+)|(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])"
                      r"|(UNPLACED)|(WEIGHT)\s+(\d+)|(HALO)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+))\s*")


def read_def(path):
    """components {name: (master, placed)}, units, die box, row boxes"""
    comps = {}
    rows = []
    units = die = None
    declared = None
    section = None
    statement = ""
    start = 0
    with open(path) as f:
        for n, raw in enumerate(f, 1):
            line = raw.strip()
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    if statement:
                        fail(f"{path}:{start}: component statement never ends")
                    section = "done"
                    continue
                if not line:
                    continue
                if not statement:
                    start = n
                statement += " " + line
                if not statement.rstrip().endswith(";"):
                    continue
                text, statement = statement.strip()[:-1].strip(), ""
                m = COMP_START.match(text)
                if not m:
                    fail(f"{path}:{start}: unread component line: {text[:80]}")
                name, master, rest = m.group(1).replace("\\", ""), m.group(2), m.group(3).strip()
                placed = False
                pos = 0
                while pos < len(rest):
                    o = COMP_OPT.match(rest, pos)
                    if not o:
                        fail(f"{path}:{start}: unread part of component {name}: {rest[pos:pos + 40]}")
                    if o.group(3) in ("PLACED", "FIXED"):
                        placed = True
                    pos = o.end()
                if name in comps:
                    fail(f"{path}:{start}: component {name} given twice")
                comps[name] = (master, placed)
                continue
            if section and section not in ("done",):
                if line.startswith("END " + section):
                    section = None
                continue
            if not line or line.startswith("#"):
                continue
            w = line.split()
            if w[0] == "COMPONENTS":
                if len(w) < 3 or not w[1].isdigit():
                    fail(f"{path}:{n}: unread COMPONENTS line")
                declared = int(w[1])
                section = "COMPONENTS"
            elif w[0] == "UNITS":
                if w[:3] != ["UNITS", "DISTANCE", "MICRONS"]:
                    fail(f"{path}:{n}: unread UNITS line")
                units = int(w[3])
            elif w[0] == "DIEAREA":
                nums = [int(v) for v in re.findall(r"-?\d+", line)]
                if len(nums) != 4:
                    fail(f"{path}:{n}: unread DIEAREA line")
                die = tuple(nums)
            elif w[0] == "ROW":
                m = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;", line)
                if not m:
                    fail(f"{path}:{n}: unread ROW line")
                rows.append(tuple(int(m.group(i)) for i in range(2, 8)))
            elif w[0] in ("PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS",
                          "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES"):
                section = w[0]  # not read: skipped to its END line
            elif w[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS",
                          "GCELLGRID", "HISTORY", "END"):
                continue
            else:
                fail(f"{path}:{n}: unread line: {line[:80]}")
    if declared is None or section == "COMPONENTS":
        fail(f"{path}: no complete COMPONENTS section")
    if declared != len(comps):
        fail(f"{path}: COMPONENTS says {declared}, read {len(comps)}")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    return comps, units, die, rows


# ---------------------------------------------------------------- Verilog

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([().,;{}\[\]:=]))")


def tokens(text, path):
    pos = 0
    line = 1
    end = len(text)
    out = []
    ws = re.compile(r"\s*(?://[^\n]*\n\s*|/\*.*?\*/\s*)*", re.S)
    while True:
        m = ws.match(text, pos)
        line += text.count("\n", pos, m.end())
        pos = m.end()
        if pos >= end:
            break
        m = TOKEN.match(text, pos)
        if not m or m.end() == pos:
            fail(f"{path}:{line}: unread text: {text[pos:pos + 40]!r}")
        esc, ident, num, punct = m.groups()
        if esc:
            out.append(("id", esc[1:], line))
        elif ident:
            out.append(("id", ident, line))
        elif num:
            out.append(("num", num, line))
        else:
            out.append(("p", punct, line))
        line += text.count("\n", pos, m.end())
        pos = m.end()
    return out


def read_netlist(path):
    """instances {name: (master, {pin: [nets]})}, input ports, output ports"""
    toks = tokens(open(path).read(), path)
    i = 0

    def peek(k=0):
        return toks[i + k] if i + k < len(toks) else ("eof", "", toks[-1][2] if toks else 0)

    def take(kind=None, value=None):
        nonlocal i
        t = peek()
        if (kind and t[0] != kind) or (value is not None and t[1] != value):
            fail(f"{path}:{t[2]}: expected {value or kind}, found {t[1]!r}")
        i += 1
        return t

    def net_expr():
        """a net, a bit or part of a bus, a constant or a concatenation: list of bit names"""
        t = peek()
        if t[0] == "p" and t[1] == "{":
            take()
            bits = net_expr()
            while peek()[1] == ",":
                take()
                bits += net_expr()
            take("p", "}")
            return bits
        if t[0] == "num":
            take()
            return []
        name = take("id")[1]
        if peek()[1] == "[":
            take()
            hi = int(take("num")[1])
            if peek()[1] == ":":
                take()
                lo = int(take("num")[1])
                take("p", "]")
                step = 1 if hi <= lo else -1
                return [f"{name}[{b}]" for b in range(hi, lo + step, step)]
            take("p", "]")
            return [f"{name}[{hi}]"]
        return [name] if name not in buses else [f"{name}[{b}]" for b in buses[name]]

    buses = {}
    take("id", "module")
    take("id")
    take("p", "(")
    while peek()[1] != ")":
        take("id")
        if peek()[1] == ",":
            take()
    take("p", ")")
    take("p", ";")
    insts = {}
    inputs, outputs = set(), set()
    while True:
        t = peek()
        if t[0] == "eof":
            fail(f"{path}: no endmodule")
        if t[0] != "id":
            fail(f"{path}:{t[2]}: unread statement at {t[1]!r}")
        word = t[1]
        if word == "endmodule":
            take()
            break
        if word in ("input", "output", "inout", "wire"):
            take()
            rng = None
            if peek()[1] == "[":
                take()
                hi = int(take("num")[1])
                take("p", ":")
                lo = int(take("num")[1])
                take("p", "]")
                rng = list(range(hi, lo - 1, -1)) if hi >= lo else list(range(hi, lo + 1))
            while True:
                name = take("id")[1]
                if rng is not None:
                    buses[name] = rng
                bits = [f"{name}[{b}]" for b in rng] if rng is not None else [name]
                if word == "input":
                    inputs.update(bits)
                elif word == "output":
                    outputs.update(bits)
                if peek()[1] == ",":
                    take()
                    continue
                break
            take("p", ";")
        elif word == "assign":
            take()
            lhs = net_expr()
            take("p", "=")
            rhs = net_expr()
            take("p", ";")
            insts[f"assign@{t[2]}"] = ("assign", {"Y": lhs, "A": rhs})
        else:
            master = take("id")[1]
            name = take("id")[1]
            take("p", "(")
            pins = {}
            while peek()[1] != ")":
                take("p", ".")
                pin = take("id")[1]
                take("p", "(")
                bits = net_expr() if peek()[1] != ")" else []
                take("p", ")")
                pins[pin] = bits
                if peek()[1] == ",":
                    take()
            take("p", ")")
            take("p", ";")
            if name in insts:
                fail(f"{path}:{t[2]}: instance {name} given twice")
            insts[name] = (master, pins)
    if i != len(toks):
        fail(f"{path}:{peek()[2]}: text after endmodule")
    return insts, inputs, outputs


# ---------------------------------------------------------------- classes

def leaf(name):
    return name.rsplit("/", 1)[-1]


def name_unit(name):
    head = re.sub(r"\[\d+\]", "", re.split(r"[./]", name)[0])
    return head if head in UNITS else None


def classify(comps, masters, insts):
    """{name: (class, subclass)} for every component; cones for the logic"""
    klass = {}
    logic = []
    for name, (mname, _) in comps.items():
        master = masters.get(mname)
        if master is None:
            fail(f"component {name}: master {mname} has no LEF")
        sig = signal_pins(master)
        lf = leaf(name)
        if SPARE.match(name):
            klass[name] = ("spare cells", re.match(r"spare_g\d+", name).group(0))
        elif "WELLTAP" in master["class"]:
            klass[name] = ("tap", "-")
        elif master["class"].startswith("CORE") and not sig:
            klass[name] = ("fill and decap", "-")
        elif master["class"].startswith("BLOCK"):
            klass[name] = ("register files", "-")
        elif mname.startswith("TIE"):
            klass[name] = ("tie", "-")
        elif mname.startswith("ICG"):
            klass[name] = ("clock gates", name_unit(name) or "other")
        elif SEQ.match(mname):
            klass[name] = ("registers", name_unit(name) or "other")
        elif lf.startswith(("clkbuf", "clkload")) or lf.endswith("u_macro_clock_buffer"):
            klass[name] = ("clock tree", "-")
        elif lf.startswith("hold"):
            klass[name] = ("hold buffers", "-")
        elif lf.startswith(("input", "output")):
            klass[name] = ("port buffers", "-")
        elif any(lf.startswith(p) for p in REPAIR_PREFIXES):
            klass[name] = ("repair", next(p for p in REPAIR_PREFIXES if lf.startswith(p)))
        elif master["class"].startswith("CORE"):
            if name_unit(name):
                klass[name] = ("logic", name_unit(name))
            elif re.fullmatch(r"_\d+_", name):
                klass[name] = ("logic", None)  # from its cones below
                logic.append(name)
            else:
                fail(f"component {name} ({mname}) falls into no class")
        else:
            fail(f"component {name} ({mname}, LEF class {master['class']}) falls into no class")
    return klass, logic


def cone_units(comps, masters, insts, inputs, outputs, klass, logic):
    """unit of each synthesized gate, and how it was decided"""
    driver = {}
    sinks = collections.defaultdict(list)
    for name, (mname, pins) in insts.items():
        if mname == "assign":
            fail(f"netlist has an assign ({name}); the cones do not follow it")
        if name not in comps:
            continue  # checked against the DEF by the caller
        sig = signal_pins(masters[mname])
        for pin, bits in pins.items():
            d = sig.get(pin)
            if d is None:
                fail(f"instance {name}: pin {pin} is not a signal pin of {mname}")
            for b in bits:
                if d == "OUTPUT":
                    driver[b] = name
                else:
                    sinks[b].append(name)

    # endpoints: registers, clock gates, register files; passed through: the rest of the signal path
    def endpoint_unit(name):
        k, sub = klass[name]
        if k in ("registers", "clock gates"):
            return sub
        if k == "register files":
            return RF_UNIT
        return None

    through = {n for n, (k, _) in klass.items() if k in ("logic", "repair", "hold buffers", "port buffers")}
    order = {u: i for i, u in enumerate(UNITS + ["other", RF_UNIT])}

    def outs(name):
        mname, pins = insts[name]
        sig = signal_pins(masters[mname])
        return [b for p, bits in pins.items() if sig.get(p) == "OUTPUT" for b in bits]

    def ins(name):
        mname, pins = insts[name]
        sig = signal_pins(masters[mname])
        return [b for p, bits in pins.items() if sig.get(p) != "OUTPUT" for b in bits]

    def nearest(direction):
        """(distance, frozenset of units at that distance, all units) for each pass-through cell"""
        succ = {}
        for n in through:
            if direction == "out":
                s = [x for b in outs(n) for x in sinks.get(b, [])]
            else:
                s = [driver[b] for b in ins(n) if b in driver]
            succ[n] = s
        memo = {}
        state = {}
        for root in through:
            if root in memo:
                continue
            stack = [(root, 0)]
            while stack:
                n, k = stack.pop()
                if k == 0:
                    if n in memo:
                        continue
                    if state.get(n) == 1:
                        fail(f"combinational loop through {n}")
                    state[n] = 1
                    stack.append((n, 1))
                    for s in succ[n]:
                        if s in through and s not in memo:
                            stack.append((s, 0))
                else:
                    if n in memo:
                        continue
                    best, units_at, every = None, set(), set()
                    for s in succ[n]:
                        if s in through:
                            if s not in memo:
                                fail(f"combinational loop through {s}")
                            d, us, al = memo[s]
                            d = None if d is None else d + 1
                        else:
                            u = endpoint_unit(s)
                            if u is None:
                                continue
                            d, us, al = 0, {u}, {u}
                        every |= al
                        if not us:
                            continue
                        if best is None or d < best:
                            best, units_at = d, set(us)
                        elif d == best:
                            units_at |= us
                    memo[n] = (best, frozenset(units_at), frozenset(every))
                    state[n] = 2
        return memo

    fwd = nearest("out")
    back = None
    how = collections.Counter()
    unit = {}
    for n in logic:
        d, us, al = fwd[n]
        if not al:
            if back is None:
                back = nearest("in")
            d, us, al = back[n]
            if not al:
                unit[n] = "ports"
                how["reaches only ports, both ways"] += 1
                continue
            side = "fan-in"
        else:
            side = "fan-out"
        if len(al) == 1:
            unit[n] = next(iter(al))
            how[f"one unit in its {side} cone"] += 1
        elif len(us) == 1:
            unit[n] = next(iter(us))
            how[f"several units in its {side} cone, nearest endpoints in one"] += 1
        else:
            unit[n] = min(us, key=lambda u: order[u])
            how[f"several units at the nearest {side} endpoints, first in unit order"] += 1
    return unit, how


def main():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = f"{flow}/platforms/asap7/lef"
    default_lefs = [f"{lef_dir}/asap7sc7p5t_28_{v}_1x_220121a.lef" for v in ("L", "SL", "R")] + \
                   [f"{lef_dir}/fakeregfile_32x46.lef", f"{lef_dir}/fakeregfile_128x64.lef"]
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--def", dest="def_file", required=True)
    ap.add_argument("--netlist", required=True, help="final Verilog netlist")
    ap.add_argument("--lef", action="append", help="LEF of masters (default: the ASAP7 L, SL and R cell "
                    "LEFs and the two register files' under $FLOW_HOME)")
    ap.add_argument("--expect-total", type=float, help="cell_area_um2 of the sign-off")
    ap.add_argument("--tolerance", type=float, default=0.1)
    args = ap.parse_args()

    masters = {}
    for lef in args.lef or default_lefs:
        read_lef(lef, masters)
    comps, dbu, die, rows = read_def(args.def_file)
    insts, inputs, outputs = read_netlist(args.netlist)
    for name, (mname, _) in comps.items():
        if mname not in masters:
            fail(f"component {name}: master {mname} has no LEF")
        if name not in insts:
            if signal_pins(masters.get(mname, {"pins": {}})):
                fail(f"component {name} is not in the netlist")
        elif insts[name][0] != mname:
            fail(f"component {name} is {mname} in the DEF but {insts[name][0]} in the netlist")
    extra = [n for n in insts if n not in comps]
    if extra:
        fail(f"{len(extra)} netlist instances are not in the DEF, e.g. {extra[0]}")
    unplaced = [n for n, (_, p) in comps.items() if not p]
    if unplaced:
        fail(f"{len(unplaced)} components are not placed, e.g. {unplaced[0]}")

    klass, logic = classify(comps, masters, insts)
    unit, how = cone_units(comps, masters, insts, inputs, outputs, klass, logic)
    for n, u in unit.items():
        klass[n] = ("logic", u)

    def area(mname):
        w, h = masters[mname]["size"]
        # the database's integer sizes, as the sign-off sums them
        return round(w * dbu) * round(h * dbu) / dbu ** 2

    rows_out = collections.defaultdict(lambda: [0, 0.0])
    for name, (k, sub) in klass.items():
        r = rows_out[(k, sub)]
        r[0] += 1
        r[1] += area(comps[name][0])
    outside = {"tap", "fill and decap", "register files"}
    total = sum(a for (k, _), (_, a) in rows_out.items() if k not in outside)
    count = sum(c for (k, _), (c, _) in rows_out.items() if k not in outside)
    korder = ["registers", "clock gates", "logic", "repair", "hold buffers", "clock tree", "port buffers",
              "tie", "spare cells", "tap", "fill and decap", "register files"]
    uorder = UNITS + ["other", RF_UNIT, "ports"]

    def key(item):
        (k, sub), _ = item
        return (korder.index(k), uorder.index(sub) if sub in uorder else len(uorder), sub)

    print(f"# {args.def_file}: {len(comps)} components, {count} standard cells without taps, fill and decap")
    print("class\tunit\tcount\tarea_um2\tshare_pct")
    sums = collections.defaultdict(lambda: [0, 0.0])
    for (k, sub), (c, a) in sorted(rows_out.items(), key=key):
        share = f"{100 * a / total:.2f}" if k not in outside else "-"
        print(f"{k}\t{sub}\t{c}\t{a:.2f}\t{share}")
        sums[k][0] += c
        sums[k][1] += a
    print()
    print("class\tcount\tarea_um2\tshare_pct")
    for k in korder:
        if k in sums:
            c, a = sums[k]
            share = f"{100 * a / total:.2f}" if k not in outside else "-"
            print(f"{k}\t{c}\t{a:.2f}\t{share}")
    print(f"standard cells (cell_area_um2)\t{count}\t{total:.2f}\t100.00")
    print()
    print("units of the synthesized gates:")
    for h, c in sorted(how.items(), key=lambda x: -x[1]):
        print(f"  {c}\t{h}")

    # core from the rows, and the utilisations
    xs = [r[0] for r in rows] + [r[0] + r[2] * r[4] for r in rows]
    core_lx, core_ly = min(xs), min(r[1] for r in rows)
    core_ux = max(xs)
    core_uy = max(r[1] for r in rows) + 270  # one ASAP7 row, 0.27 um
    core = (core_ux - core_lx) * (core_uy - core_ly) / dbu ** 2
    macro = sums["register files"][1]
    tap = sums["tap"][1]
    print()
    print(f"die {(die[2] - die[0]) / dbu:g} x {(die[3] - die[1]) / dbu:g} um, core from the rows "
          f"{(core_ux - core_lx) / dbu:g} x {(core_uy - core_ly) / dbu:g} um ({core:.1f} um2)")
    print(f"utilisation (cells, taps and macros over the core, as the sign-off): {100 * (total + macro + tap) / core:.2f}%")
    print(f"routed utilization (cells and macros over the core): {100 * (total + macro) / core:.2f}%")
    print(f"standard cells alone over the core less the macros: {100 * total / (core - macro):.2f}%")

    if args.expect_total is not None:
        if abs(total - args.expect_total) > args.tolerance:
            fail(f"standard-cell total {total:.2f} um2 differs from the expected {args.expect_total} "
                 f"by more than {args.tolerance}")
        print(f"PASS total {total:.2f} um2 is within {args.tolerance} of {args.expect_total}")


if __name__ == "__main__":
    try:
        main()
    except Fail as e:
        sys.exit(f"area classes: FAIL {e}")
