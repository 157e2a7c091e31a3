#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a stitched netlist and check it at scan_out."""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time

from spare_table import SpareTableError, read_spare_table

CHAINS = 16
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CHECKED_BITS = 1024


class CheckError(Exception):
    pass


class ClockError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
            outputs[match.group(1)] = set(names)
    return outputs


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise CheckError(f"{path} has no module {top}")
    body = match.group(1)
    ports = {}
    instances = {}
    aliases = {}
    # escaped names end at white space, so statements split safely at semicolons
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declared = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if declared:
            direction, high, low, name = declared.groups()
            if high is None:
                ports[plain(name)] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{plain(name)}[{bit}]"] = direction
            continue
        assigned = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assigned:
            aliases[plain(assigned.group(1))] = plain(assigned.group(2))
            continue
        placed = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not placed or placed.group(1) in ("wire", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){},]+?)\s*\)", placed.group(3)):
            pins[pin] = plain(net)
        instances[plain(placed.group(2))] = (placed.group(1), pins)
    if not instances:
        raise CheckError(f"{path} holds no instances")
    return ports, instances, aliases


def read_used(path):
    try:
        return {cell for cell, _, _ in read_spare_table(path)}
    except SpareTableError as error:
        raise CheckError(str(error))


def trace_chains(ports, instances, aliases, outputs):
    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
    for name, (master, pins) in instances.items():
        if master not in outputs:
            raise CheckError(f"no model gives the pin directions of {master}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in drivers:
                    raise CheckError(f"net {net} has two drivers")
                drivers[net] = ("instance", name, pin)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    chains = []
    on_chain = {}
    for index in range(CHAINS):
        net = resolve(f"scan_out[{index}]")
        flops = []
        inversions = 0
        while True:
            driver = drivers.get(net)
            if driver is None:
                if re.fullmatch(r"\d*'[bh][01]+", net):
                    raise CheckError(f"chain {index} is tied to {net}")
                raise CheckError(f"chain {index} stops at net {net}, which has no driver")
            if driver[0] == "port":
                if driver[1] != f"scan_in[{index}]":
                    raise CheckError(f"chain {index} reaches port {driver[1]}, not scan_in[{index}]")
                break
            _, name, pin = driver
            master, pins = instances[name]
            if "SI" in pins and pin == "QN":
                if name in on_chain:
                    raise CheckError(f"flop {name} is on chains {on_chain[name]} and {index}")
                on_chain[name] = index
                flops.append(name)
                inversions += 1
                net = resolve(pins["SI"])
            elif BUFFER.match(master) and "A" in pins:
                net = resolve(pins["A"])
            elif INVERTER.match(master) and "A" in pins:
                inversions += 1
                net = resolve(pins["A"])
            else:
                raise CheckError(f"chain {index} passes {master} {name} at pin {pin}, which is no scan flop, buffer or inverter")
        if not flops:
            raise CheckError(f"chain {index} holds no flop")
        chains.append((len(flops), inversions))
    plain_flops = sorted(name for name, (master, pins) in instances.items() if FLOP.match(master) and "SI" not in pins)
    return chains, on_chain, plain_flops, drivers, resolve


def clock_fault(name, pins, instances, drivers, resolve, clocks):
    """Follow a flop's clock back through buffers, inverters and clock gates to a clock port."""
    if "CLK" not in pins:
        return f"{name} has no CLK pin"
    net = resolve(pins["CLK"])
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            if re.fullmatch(r"\d*'[bh][01]+", net):
                return f"{name}/CLK is tied to {net}"
            return f"{name}/CLK reaches net {net}, which has no driver"
        if driver[0] == "port":
            return None if driver[1] in clocks else f"{name}/CLK reaches port {driver[1]}, which is no clock"
        _, cell, pin = driver
        master, cell_pins = instances[cell]
        if TIE.match(master):
            return f"{name}/CLK is on tie net {net} of {master} {cell}"
        if (BUFFER.match(master) or INVERTER.match(master)) and "A" in cell_pins:
            net = resolve(cell_pins["A"])
        elif pin == "GCLK" and "CLK" in cell_pins:
            net = resolve(cell_pins["CLK"])
        else:
            return f"{name}/CLK reaches {master} {cell}/{pin}, which is no clock buffer, inverter or gate"
    return f"{name}/CLK reaches a loop at net {net}"


def simulate(args, cycles):
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as stream:
        for path in [args.models] + args.extra + [args.netlist, args.bench]:
            stream.write(os.path.abspath(path) + "\n")
    dump = os.path.join(args.work, "shift.txt")
    if os.path.exists(dump):
        os.remove(dump)
    log = os.path.join(args.work, "sim.log")
    command = shlex.split(args.simulator) + [files, f"+cycles={cycles}", f"+dump={dump}"]
    with open(log, "w") as stream:
        run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=600)
    if run.returncode != 0:
        raise CheckError(f"the bench ended with {run.returncode}; see {log}")
    if not os.path.isfile(dump):
        raise CheckError(f"the bench wrote no {dump}; see {log}")

    # scan_out is unknown until each chain has flushed, so only the driven word must be known
    rows = []
    for number, line in enumerate(open(dump), 1):
        words = line.split()
        if len(words) != 2 or not re.fullmatch(r"[01]{16}", words[0]) or not re.fullmatch(r"[01xzXZ]{16}", words[1]):
            raise CheckError(f"{dump} line {number} is not two 16-bit words: {line.strip()}")
        rows.append(tuple(words))
    if len(rows) != cycles:
        raise CheckError(f"{dump} holds {len(rows)} cycles, {cycles} were run")
    return rows


def bits(rows, column, index):
    return [int(row[column][15 - index]) if row[column][15 - index] in "01" else None for row in rows]


def mismatches(driven, seen, length, invert):
    return sum(1 for t in range(length - 1, len(seen)) if seen[t] != driven[t - length + 1] ^ invert)


def best_fit(driven, seen, longest):
    fits = []
    for length in range(1, longest + 1):
        for invert in (0, 1):
            checked = len(seen) - length + 1
            if checked >= CHECKED_BITS // 2:
                fits.append((mismatches(driven, seen, length, invert) / checked, length, invert))
    return min(fits) if fits else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="cell models generated from Liberty")
    parser.add_argument("--extra", action="append", default=[], help="clock gate, macro and package models")
    parser.add_argument("--bench", default="tests/scan_tb.sv")
    parser.add_argument("--top", default="wfu")
    parser.add_argument("--unscanned", default="u_reset_sync/stage*", help="the only flops that may have no scan input")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the file list and plusargs are appended")
    parser.add_argument("--spares", default="", help="names of the spare flops, a regular expression")
    parser.add_argument("--used", help="table of the spare pins that a metal fix uses (cell, pin, net)")
    parser.add_argument("--clock", action="append", help="clock port; default clk and hclk")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    start = time.time()

    try:
        for path in [args.netlist, args.models, args.bench] + args.extra + ([args.used] if args.used else []):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        os.makedirs(args.work, exist_ok=True)
        try:
            spare = re.compile(args.spares) if args.spares else None
        except re.error as error:
            raise CheckError(f"--spares {args.spares} is no regular expression: {error}")
        used = read_used(args.used) if args.used else set()
        clocks = set(args.clock or ["clk", "hclk"])

        # A free spare flop may stay off the chains, with its clock tied, until a fix uses it.
        ports, instances, aliases = read_netlist(args.netlist, args.top)
        outputs = read_directions([args.models] + args.extra)
        chains, on_chain, plain_flops, drivers, resolve = trace_chains(ports, instances, aliases, outputs)
        spares = {name for name, (master, _) in instances.items() if spare and FLOP.match(master) and spare.fullmatch(name)}
        free = spares - used
        unchained = sorted(name for name, (_, pins) in instances.items()
                           if "SI" in pins and name not in free and name not in on_chain)
        for name in unchained:
            if name in spares:
                raise CheckError(f"used spare flop {name} is on no chain")
        if unchained:
            raise CheckError(f"{len(unchained)} scan flops are on no chain")
        outside = [name for name in plain_flops if not fnmatch.fnmatchcase(name, args.unscanned)]
        if outside:
            raise CheckError(f"flops without a scan input: {len(outside)}, such as {outside[0]}")

        clocked = [name for name, (master, _) in sorted(instances.items()) if FLOP.match(master) and name not in free]
        faults = [clock_fault(name, instances[name][1], instances, drivers, resolve, clocks) for name in clocked]
        faults = [fault for fault in faults if fault]
        for fault in faults[:20]:
            print(f"FAIL scan clocks: {fault}")
        if faults:
            raise ClockError(f"{len(faults)} of {len(clocked)} flops are clocked by none of {', '.join(sorted(clocks))}")
        if spares:
            chained = sorted(f"{name} on chain {on_chain[name]}" for name in spares if name in on_chain)
            print(f"spare flops: {len(spares)}, {len(spares & used)} used ({', '.join(chained) or 'none on a chain'}), "
                  f"{len(free - set(on_chain))} free off the chains")

        longest = max(length for length, _ in chains)
        cycles = longest + CHECKED_BITS
        rows = simulate(args, cycles)
    except ClockError as error:
        print(f"FAIL scan clocks: {error}")
        return 1
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan shift: {error}")
        return 1

    failed = 0
    print(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'bits checked':>12}  result")
    for index, (length, inversions) in enumerate(chains):
        driven = bits(rows, 0, index)
        seen = bits(rows, 1, index)
        invert = inversions & 1
        wrong = mismatches(driven, seen, length, invert)
        checked = cycles - length + 1
        if wrong == 0:
            result = "ok"
        else:
            failed += 1
            fit = best_fit(driven, seen, longest + 64)
            unknown = sum(1 for bit in seen[length - 1:] if bit is None)
            result = f"FAIL, {wrong} bits wrong" + (f" ({unknown} unknown)" if unknown else "")
            if fit and fit[0] == 0:
                result += f"; it shifts as {fit[1]} flops with {'odd' if fit[2] else 'even'} inversion"
        print(f"{index:>5} {length:>6} {inversions:>10} {checked:>12}  {result}")

    flops = sum(length for length, _ in chains)
    elapsed = time.time() - start
    if failed:
        print(f"FAIL scan shift: {failed} of {CHAINS} chains give a wrong pattern at scan_out ({elapsed:.0f} s)")
        return 1
    print(f"PASS scan shift: {CHAINS} chains, {flops} flops, {cycles} shift cycles at scan_en=1 test_mode=1 ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
