#!/usr/bin/env python3
"""Netlist that holds one instance of a level's timing model."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the level, for its ports")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # take the port declarations of the level's module
    text = open(args.netlist).read()
    module = re.search(rf"^module {re.escape(args.cell)} \((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        print(f"wrapper: FAIL no module {args.cell} in {args.netlist}")
        sys.exit(1)
    names = [name.strip() for name in module.group(1).split(",")]
    declarations = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?);", module.group(2), re.M):
        declarations[name] = f" {direction} {width or ''}{name};"
    missing = [name for name in names if name not in declarations]
    if missing or not names:
        print(f"wrapper: FAIL ports without a declaration: {' '.join(missing[:10]) or 'no ports'}")
        sys.exit(1)

    # pass every port through to the model
    lines = [f"module {args.cell}_model ({', '.join(names)});"]
    lines += [declarations[name] for name in names]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f" {args.cell} u_model ({connections});", "endmodule"]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"wrapper: {args.out}, {len(names)} ports")


if __name__ == "__main__":
    main()
