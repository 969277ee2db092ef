#!/usr/bin/env python3
"""Top level abstract with its L outline."""
import argparse
import re
import sys

# The layers from M8 up carry only the supply grid, so the abstract blocks
# them at the straps alone, and the chip can route over the block there.
GRID_LAYER = "M8"


def fail(text):
    print(f"abstract: FAIL {text}")
    sys.exit(1)


def read_shapes(path):
    outline = None
    straps = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if words and words[0] == "outline" and len(words) >= 9 and len(words) % 2 == 1:
                outline = [(float(x), float(y)) for x, y in zip(words[1::2], words[2::2])]
            elif len(words) == 6 and words[0] == "M8":
                straps.append((words[1], *map(float, words[2:])))
            else:
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    if outline is None:
        fail(f"{path}: no outline")
    if not straps:
        fail(f"{path}: no straps on M8")
    return outline, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="abstract written by the layout tool")
    parser.add_argument("--shapes", required=True, help="outline and M8 straps of the routed top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outline, straps = read_shapes(args.shapes)
    text = open(args.raw).read()

    # check the raw abstract
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        fail(f"{args.raw}: {len(macros)} macros, expected one")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        fail(f"{args.raw}: no SIZE")
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    if abs(float(size.group(1)) - width) > 0.0005 or abs(float(size.group(2)) - height) > 0.0005:
        fail(f"{args.raw}: SIZE {size.group(1)} x {size.group(2)} is not the outline's {width:.3f} x {height:.3f}")
    for supply in ("VDD", "VSS"):
        pin = re.search(rf"^  PIN {supply}\n(.*?)^  END {supply}\n", text, re.M | re.S)
        if not pin or "LAYER M9 ;" not in pin.group(1):
            fail(f"{args.raw}: supply pin {supply} has no port on M9")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstruction:
        fail(f"{args.raw}: no OBS")
    layers = re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M)
    if "M7" not in layers or GRID_LAYER not in layers:
        fail(f"{args.raw}: OBS lacks M7 or M8 ({' '.join(layers)})")
    blocked = layers[:layers.index(GRID_LAYER)]
    print(f"abstract: {macros[0]} {width:.3f} x {height:.3f} um, outline of {len(outline)} corners")

    # block the L on every layer up to M7 and the straps on M8
    points = " ".join(f"{x:.3f} {y:.3f}" for x, y in outline)
    lines = ["  OBS"]
    for layer in blocked:
        lines += [f"    LAYER {layer} ;", f"      POLYGON {points} ;"]
    lines.append("    LAYER M8 ;")
    lines += [f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for _, x0, y0, x1, y1 in straps]
    lines.append("  END\n")
    result = text[:obstruction.start()] + "\n".join(lines) + text[obstruction.end():]

    with open(args.out, "w") as file:
        file.write(result)
    dropped = [layer for layer in layers if layer not in blocked and layer != GRID_LAYER]
    print(f"abstract: L blocked on {len(blocked)} layers ({blocked[0]} to {blocked[-1]}), "
          f"{len(straps)} straps on M8, nothing kept on {' '.join(dropped)}")
    print(f"abstract: {args.out}")


if __name__ == "__main__":
    main()
