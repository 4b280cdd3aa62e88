#!/usr/bin/env python3
"""Writes the ECO's design description from the patched copy of design.json.

Every path under rtl/ or tb/ is moved to the patched copy, and the bench
runs the plusargs of the patched design.json followed by those listed one a
line in the plusargs file, if one is given.
"""
import argparse
import json
import os
import sys


def moved(value, source):
    if isinstance(value, str) and (value.startswith("rtl/") or value.startswith("tb/")):
        path = os.path.join(source, value)
        if not os.path.exists(path):
            sys.exit(f"eco1_design: {path} does not exist")
        return path
    if isinstance(value, list):
        return [moved(item, source) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, source) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plusargs", action="append", default=[])
    args = parser.parse_args()

    with open(os.path.join(args.source, "design.json")) as file:
        design = moved(json.load(file), args.source)
    for path in args.plusargs:
        with open(path) as file:
            extra = [line.strip() for line in file if line.strip() and not line.startswith("#")]
        design["bench"]["plusargs"] = design["bench"]["plusargs"] + extra

    with open(args.out + ".tmp", "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    os.replace(args.out + ".tmp", args.out)


if __name__ == "__main__":
    main()
