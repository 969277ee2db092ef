#!/usr/bin/env python3
"""Slice view for the top's tree builder."""
import argparse
import re
import sys
from pathlib import Path


def read_insertion(path):
    table = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] != "insertion":
            sys.exit(f"tree-view: {path}:{number}: cannot parse '{line}'")
        table.append((float(fields[1]), float(fields[2])))
    if len(table) < 2:
        sys.exit(f"tree-view: {path}: fewer than two slews")
    return sorted(table)


def interpolate(table, slew):
    if slew >= table[-1][0]:
        (slew0, value0), (slew1, value1) = table[-2], table[-1]
    else:
        pairs = list(zip(table, table[1:]))
        (slew0, value0), (slew1, value1) = next(pair for pair in pairs if pair[0][0] <= slew <= pair[1][0])
    return value0 + (value1 - value0) * (slew - slew0) / (slew1 - slew0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", type=Path, required=True, help="the slice's timing view")
    parser.add_argument("--insertion", type=Path, required=True, help="mean insertion against clock slew")
    parser.add_argument("--bias", type=float, required=True, help="ps added to the mean")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.lib.read_text()
    table = read_insertion(args.insertion)

    # slews of each table template
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text):
        index = re.search(r'index_1\("([^"]*)"\)', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]

    # Give both clock tree arcs, earliest and latest, the mean plus the bias
    # at each slew of their table.
    arc = re.compile(r"(timing_type\s*:\s*(min|max)_clock_tree_path\s*;.*?)(?=timing\s*\(\)|\n\s*\}\s*\n\s*pin\s*\()", re.S)
    count = 0

    def rewrite(match):
        nonlocal count
        body = match.group(1)

        def values(table_match):
            nonlocal count
            template = table_match.group(2)
            if template not in templates:
                sys.exit(f"tree-view: template {template} has no slew index")
            delays = ",".join(f"{interpolate(table, slew) + args.bias:.2f}" for slew in templates[template])
            count += 1
            return f'{table_match.group(1)}{template}){table_match.group(3)}values("{delays}")'

        return re.sub(r"(cell_(?:rise|fall)\()(\w+)\)(\s*\{\s*)values\(\"[^\"]*\"\)", values, body)

    text = arc.sub(rewrite, text)
    if count != 4:
        sys.exit(f"tree-view: {count} clock tree tables rewritten in {args.lib}, not 4")
    args.out.write_text(text)
    print(f"tree-view: {args.out}, mean insertion plus {args.bias:g} ps")


if __name__ == "__main__":
    main()
