#!/usr/bin/env python3
"""Power of a routed database by class, from the sign-off's power run.

Reads the final netlist, the sign-off's power/instances.tsv and the workload's activity file
(activity/activity.tcl) of one or more sign-off runs of that database, and prints, for each run,
the standard-cell power by class and, for each unit's registers, the share of clocked cycles in
which D equals Q.

Classes: clock tree buffers and inverters (cells whose output reaches a clock pin), clock gates,
register clock pins, registers by unit (the rest of their power), combinational logic by unit (a
cell counts to the unit of the first register, register file or output that its output reaches),
hold buffers, port buffers, and leakage by threshold voltage (also inside the classes above).

The clock pin share of a register is its master's internal power per clock toggle, taken from the
registers of that master whose output never moves, times its own clock activity. A line that can't
be read, a run without its report or an instance that the netlist lacks stops the script.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INST = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w\[\]$.]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ACT = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(msg):
    sys.exit("power classes: FAIL " + msg)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def unit_of(name):
    head = re.split(r"[./]", name)[0]
    return re.sub(r"\[\d+\]", "", head)


def vt_of(cell):
    m = re.search(r"_ASAP7_75t_(\w+)$", cell)
    return m.group(1) if m else "macro"


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))


def is_macro(cell):
    return cell.startswith("fakeregfile")


def is_buffer(cell):
    return re.match(r"^(BUF|INV|CKINV|HB\d)", cell) is not None


def clock_pin(cell, pin):
    if is_macro(cell):
        return pin in ("rclk", "wclk", "clk")
    return pin == "CLK"


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for m in INST.finditer(body):
        cell, name, pins = m.group(1), clean(m.group(2)), m.group(3)
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        cells[name] = (cell, {p: clean(n) for p, n in PIN.findall(pins + " ")})
    if not cells:
        fail(f"no instance read from {path}")
    return cells


def read_activity(path):
    act = {}
    for n, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line:
            continue
        if line.startswith("foreach {objects setter}"):
            break  # the code that applies the table follows it
        m = ACT.match(line)
        if not m:
            fail(f"{path}:{n}: unread line")
        act[m.group(1).replace("\\", "")] = float(m.group(2))
    return act


def read_power(path):
    rows = {}
    with open(path) as f:
        head = f.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {head}")
        for n, line in enumerate(f, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 6:
                fail(f"{path}:{n}: unread line")
            rows[parts[0]] = (parts[1], *map(float, parts[2:]))
    return rows


def classify(cells):
    """class and unit of every instance of the netlist"""
    sinks = collections.defaultdict(list)
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or (is_macro(cell) and pin.endswith("_out")):
                driver[net] = name
            else:
                sinks[net].append((name, pin))

    # the clock network: buffers and inverters whose output reaches a clock pin
    clock_cells = set()
    stack = [n for n, (c, p) in cells.items()
             if any(clock_pin(c, pin) for pin in p)]
    seen = set()
    while stack:
        name = stack.pop()
        cell, pins = cells[name]
        for pin, net in pins.items():
            if not (clock_pin(cell, pin) or (name in clock_cells and pin == "A")):
                continue
            src = driver.get(net)
            if src is None or src in seen:
                continue
            seen.add(src)
            if is_buffer(cells[src][0]):
                clock_cells.add(src)
                stack.append(src)
            elif cells[src][0].startswith("ICG"):
                stack.append(src)

    # unit of a logic cell: that of the first register, register file or port that it feeds
    unit = {}

    def feed_unit(name):
        order = [name]
        path = []
        while order:
            cur = order.pop()
            if cur in unit:
                continue
            path.append(cur)
            found = None
            for pin, net in cells[cur][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                for sink, _ in sinks.get(net, []):
                    sc = cells[sink][0]
                    if is_register(sc) or is_macro(sc) or sc.startswith("ICG"):
                        found = unit_of(sink)
                        break
                    if sink in unit:
                        found = unit[sink]
                        break
                if found:
                    break
            if found:
                for p in path:
                    unit[p] = found
                return found
            nxt = [s for pin, net in cells[cur][1].items() if pin in OUTPUT_PINS
                   for s, _ in sinks.get(net, []) if s not in path]
            if not nxt:
                for p in path:
                    unit[p] = "ports"
                return "ports"
            order.append(nxt[0])
        return unit.get(name, "ports")

    klass = {}
    for name, (cell, pins) in cells.items():
        if SKIP.match(cell) or cell.startswith("TAPCELL"):
            continue
        if is_macro(cell):
            klass[name] = ("register files", unit_of(name))
        elif cell.startswith("ICG"):
            klass[name] = ("clock gates", unit_of(name))
        elif is_register(cell):
            klass[name] = ("registers", unit_of(name))
        elif name in clock_cells:
            klass[name] = ("clock tree", "-")
        elif name.startswith("hold"):
            klass[name] = ("hold buffers", "-")
        elif name.startswith(("input", "output")):
            klass[name] = ("port buffers", "-")
        else:
            klass[name] = ("logic", feed_unit(name) if not name.startswith("u_") else unit_of(name))
    return klass


def pin_act(act, name):
    """activity of a register's clock and output; the activity file writes '/' as '.'"""
    key = name.replace("/", ".")
    return act.get(f"{key}.CLK"), act.get(f"{key}.QN", act.get(f"{key}.Q"))


def study(cells, klass, power, act):
    clk = act.get("clk")
    if not clk:
        fail("no activity of clk")
    edges = clk / 2.0
    # clock pin power per clock toggle of each register master
    per_master = collections.defaultdict(list)
    for name, (k, _) in klass.items():
        if k != "registers":
            continue
        cell = cells[name][0]
        c, q = pin_act(act, name)
        if c is None or q is None:
            fail(f"no activity of the clock or output of {name}")
        if name not in power:
            fail(f"{name} is not in the power report")
        if c > 0:
            per_master[cell].append((q > 0, power[name][1] / c))
    # median over registers whose output never moves, else the least over all of the master
    clock_pin_rate = {}
    for m, v in per_master.items():
        still = sorted(r for moves, r in v if not moves)
        clock_pin_rate[m] = still[len(still) // 2] if still else min(r for _, r in v)
        if not still:
            print(f"note: {m} has no register with a still output; its clock pin figure is the "
                  "least internal power per clock toggle of its registers", file=sys.stderr)

    out = collections.OrderedDict()
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])  # bits, clocked, d==q, q toggles
    leak = collections.defaultdict(float)

    def add(key, w):
        out[key] = out.get(key, 0.0) + w

    for name, (k, u) in klass.items():
        if name not in power:
            fail(f"{name} is not in the power report")
        cell, internal, switching, leakage, total = power[name]
        if k == "register files":
            continue
        leak[vt_of(cell)] += leakage
        if k == "registers":
            c, q = pin_act(act, name)
            rate = clock_pin_rate.get(cell)
            if rate is None:
                fail(f"no register of {cell} with a still output, so no clock pin figure")
            pin_w = min(internal, rate * c)
            add(("register clock pins", "-"), pin_w)
            add(("registers", u), total - pin_w)
            b = units[u]
            b[0] += 1
            clocked = c / 2.0
            b[1] += clocked / edges
            if clocked > 0:
                b[2] += max(0.0, 1.0 - q / clocked)
            b[3] += q / 2.0 / edges
        else:
            add((k, u if k in ("logic", "clock gates") else "-"), total)
    return out, units, leak


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                    help="a sign-off run folder (or --out) with power/ and activity/")
    ap.add_argument("--min-mw", type=float, default=0.0, help="fold units below this into 'other'")
    args = ap.parse_args()

    cells = read_netlist(args.netlist)
    klass = classify(cells)
    results = []
    for item in args.run:
        label, _, folder = item.partition("=")
        if not folder:
            fail(f"--run {item}: give LABEL=FOLDER")
        power = read_power(f"{folder}/power/instances.tsv")
        act = read_activity(f"{folder}/activity/activity.tcl")
        results.append((label,) + study(cells, klass, power, act))

    labels = [r[0] for r in results]
    keys = []
    for r in results:
        for k in r[1]:
            if k not in keys:
                keys.append(k)
    order = ["clock tree", "clock gates", "register clock pins", "registers", "logic",
             "hold buffers", "port buffers"]
    keys.sort(key=lambda k: (order.index(k[0]), k[1]))
    print("class\tunit\t" + "\t".join(f"{l}_mw" for l in labels))
    totals = [0.0] * len(results)
    for k in keys:
        vals = [r[1].get(k, 0.0) * 1e3 for r in results]
        totals = [t + v for t, v in zip(totals, vals)]
        print(f"{k[0]}\t{k[1]}\t" + "\t".join(f"{v:.3f}" for v in vals))
    print("standard cells\t-\t" + "\t".join(f"{t:.3f}" for t in totals))
    vts = sorted({v for r in results for v in r[3]})
    for v in vts:
        print(f"leakage\t{v}\t" + "\t".join(f"{r[3].get(v, 0.0) * 1e3:.4f}" for r in results))
    print()
    print("unit\tbits\t" + "\t".join(f"{l}_clocked\t{l}_d_eq_q" for l in labels))
    for u in sorted(results[0][2]):
        b0 = results[0][2][u]
        cols = []
        for r in results:
            b = r[2][u]
            cols.append(f"{b[1] / b[0]:.3f}\t{b[2] / b[0]:.3f}")
        print(f"{u}\t{b0[0]}\t" + "\t".join(cols))


if __name__ == "__main__":
    main()
