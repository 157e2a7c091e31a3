#!/usr/bin/env python3
"""Compares two GDS files record by record, with the time stamps of the library and structure
headers (BGNLIB, BGNSTR) set apart: passes when every other record is equal."""

import argparse
import struct
import sys

STAMPED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    found = []
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {at}")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {at} runs past the end")
        found.append((kind, data[at + 4:at + length]))
        at += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        first = records(args.first)
        second = records(args.second)
    except (OSError, ValueError) as error:
        print(f"FAIL gds compare: {error}")
        return 1
    if len(first) != len(second):
        print(f"FAIL gds compare: {len(first)} records against {len(second)}")
        return 1
    stamps = 0
    for index, ((kind_a, body_a), (kind_b, body_b)) in enumerate(zip(first, second)):
        if kind_a != kind_b:
            print(f"FAIL gds compare: record {index} is of kind {kind_a:#06x} against {kind_b:#06x}")
            return 1
        if body_a == body_b:
            continue
        if kind_a in STAMPED and len(body_a) == len(body_b) == 24:
            stamps += 1
            continue
        print(f"FAIL gds compare: record {index} ({kind_a:#06x}) differs")
        return 1
    print(f"PASS gds compare: {len(first)} records equal, {stamps} of them differing only in their time stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
