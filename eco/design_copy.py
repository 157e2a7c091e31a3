#!/usr/bin/env python3
"""Writes the design description of a patched source copy, with every source path moved into the copy."""

import argparse
import json
import os
import sys


def moved(path, root, copy):
    if not os.path.isfile(os.path.join(copy, path)):
        sys.exit(f"design copy: {path} is not in {copy}")
    return os.path.join(root, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the patched copy, holding design.json")
    args = parser.parse_args()

    source = os.path.join(args.copy, "design.json")
    with open(source) as stream:
        design = json.load(stream)
    root = os.path.normpath(args.copy)
    design["files"] = [moved(path, root, args.copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, root, args.copy) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], root, args.copy)
    with open(os.path.join(args.copy, "design.json"), "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
