#!/usr/bin/env python3
"""Deliberate test fault: swap a synchronizer first stage with the last flop of its scan chain in a DEF."""

import argparse
import re
import sys

FOLLOWED = re.compile(r"^(BUF|HB|INV|CKINV)")


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="placed or routed DEF")
    parser.add_argument("target", help="faulted copy")
    parser.add_argument("--chain", type=int, default=15)
    parser.add_argument("--flop", default="u_ahb_bridge.u_sync.meta[1]", help="register name of the first stage")
    args = parser.parse_args()
    text = open(args.source).read()

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets_section:
        sys.exit(f"{args.source} has no COMPONENTS or NETS section")
    masters = {}
    escaped = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        masters[plain(name)] = master
        escaped[plain(name)] = name

    # nets with their connections, each kept as written so that only the moved ones change
    nets = []
    pin_net = {}
    body_start = nets_section.start(1)
    for piece in re.finditer(r"[^;]+;", nets_section.group(1)):
        head = re.match(r"(\s*-\s+\S+)([^+;]*)", piece.group(0))
        if not head:
            continue
        connections = [(plain(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
        start = body_start + piece.start() + head.start(2)
        nets.append({"span": (start, start + len(head.group(2))), "connections": connections})
        for connection in connections:
            pin_net[connection] = len(nets) - 1

    def onward(net, depth=8):
        for comp, pin in nets[net]["connections"]:
            if comp == "PIN" and pin.startswith("scan_out"):
                return (comp, pin), pin
            if comp == "PIN":
                continue
            if pin == "SI":
                return (comp, pin), comp
            if pin == "A" and FOLLOWED.match(masters[comp]) and depth and (comp, "Y") in pin_net:
                _, reached = onward(pin_net[(comp, "Y")], depth - 1)
                if reached:
                    return (comp, pin), reached
        return None, None

    # chain from its scan input
    chain = []
    first = pin_net.get(("PIN", "scan_in[%d]" % args.chain))
    if first is None:
        sys.exit(f"{args.source} has no scan_in[{args.chain}]")
    _, item = onward(first)
    while item and not item.startswith("scan_out"):
        chain.append(item)
        _, item = onward(pin_net[(item, "QN")])
    if item != "scan_out[%d]" % args.chain:
        sys.exit(f"chain {args.chain} ends at {item}")
    matches = [flop for flop in chain if flop.split("$")[0] == args.flop]
    if len(matches) != 1:
        sys.exit(f"{args.flop} is not on chain {args.chain}")
    flop = matches[0]
    last = chain[-1]
    position = chain.index(flop)
    if flop == last:
        sys.exit(f"{args.flop} is already at the end of chain {args.chain}")

    # The scan inputs change nets, and so do the first loads on the way out of each flop, so
    # that the flops trade places while their functional loads stay. A first stage next to the
    # end takes the last flop's output instead, and hands its own to the scan output.
    moves = []
    if position == len(chain) - 2:
        last_out = pin_net[(last, "QN")]
        load, _ = onward(last_out)
        moves.append(((last, "SI"), pin_net[(last, "SI")], pin_net[(flop, "SI")]))
        moves.append(((flop, "SI"), pin_net[(flop, "SI")], last_out))
        moves.append((load, last_out, pin_net[(flop, "QN")]))
    else:
        for here, there in ((flop, last), (last, flop)):
            moves.append(((here, "SI"), pin_net[(here, "SI")], pin_net[(there, "SI")]))
            load, _ = onward(pin_net[(here, "QN")])
            moves.append((load, pin_net[(here, "QN")], pin_net[(there, "QN")]))
    for connection, old, new in moves:
        nets[old]["connections"].remove(connection)
        nets[new]["connections"].append(connection)

    changed = sorted({net for _, old, new in moves for net in (old, new)}, key=lambda net: nets[net]["span"])
    for net in reversed(changed):
        start, end = nets[net]["span"]
        words = " ".join("( %s %s )" % (escaped.get(comp, comp), pin) for comp, pin in nets[net]["connections"])
        text = text[:start] + " " + words + " " + text[end:]
    open(args.target, "w").write(text)
    print(f"chain {args.chain}: {flop} swapped with the last flop {last}, {len(chain)} flops")


if __name__ == "__main__":
    main()
