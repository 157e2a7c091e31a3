#!/usr/bin/env python3
"""Deliberate test fault: add a flop without scan input beside the first scan flop of a netlist, in place."""

import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()

    flop = re.compile(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\(([^;]*?)\);", re.M | re.S)
    match = flop.search(text)
    if not match:
        sys.exit(f"{path} has no scan flop")
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]+)\s*\)", match.group(2)))
    end = text.rindex("endmodule")
    added = (f" wire plain_flop_q;\n DFFHQNx1_ASAP7_75t_L plain_flop (.CLK({pins['CLK']}), .D({pins['D']}), "
             f".QN(plain_flop_q));\n")
    text = text[:end] + added + text[end:]
    open(path, "w").write(text)
    print(f"plain_flop added beside {match.group(1)}, off every chain")


if __name__ == "__main__":
    main()
