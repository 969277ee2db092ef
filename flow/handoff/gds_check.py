#!/usr/bin/env python3
"""Read-back of a level's GDS against its abstract."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the level's abstract, for its name and size")
    parser.add_argument("--block", help="hardened block placed in the level")
    parser.add_argument("--blocks", type=int, default=0, help="instances of the block that the level holds")
    args = parser.parse_args()

    # take the name and size from the abstract
    text = open(args.lef).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not macro or not size:
        print(f"gds-check: FAIL no MACRO or SIZE in {args.lef}")
        return 1
    name = macro.group(1)
    width, height = float(size.group(1)), float(size.group(2))

    # read the layout and find its one top cell
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"gds-check: FAIL {args.gds}: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    problems = []
    if tops != [name]:
        problems.append(f"top cells {' '.join(tops) or 'none'}, expected {name}")
    top = layout.cell(name)
    if top is None:
        print(f"gds-check: FAIL no cell {name} in {args.gds}")
        return 1

    # the layout's extent must be the abstract's outline
    box = top.dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
        problems.append(f"extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}, outline 0 0 {width:.3f} {height:.3f}")
    if args.block:
        block = layout.cell(args.block)
        placed = 0 if block is None else sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
        if placed != args.blocks:
            problems.append(f"{placed} instances of {args.block}, expected {args.blocks}")
        elif block.child_instances() == 0:
            problems.append(f"{args.block} holds no cells, only its abstract")

    for problem in problems:
        print(f"gds-check: FAIL {problem}")
    detail = f"{len(list(top.each_inst()))} instances" + (f", {placed} of {args.block}" if args.block else "")
    print(f"gds-check: {'FAIL' if problems else 'PASS'} {name} {box.width():.3f} x {box.height():.3f} um, {detail}, {args.gds}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
