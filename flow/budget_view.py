#!/usr/bin/env python3
"""Slice view of the port budgets, for the top's layout stages."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import site_legs  # noqa: E402


def fail(message):
    sys.exit(f"budget-view: {message}")


def closing(text, start):
    """Return the index just past the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def constant_tables(body, names, value):
    """Give every table of the named kinds in a timing group one value, in its own shape."""
    count = 0

    def fill(match):
        nonlocal count
        count += 1
        rows = re.findall(r'"([^"]*)"', match.group(2))
        text = ",\\\n".join('"' + ",".join(f"{value:.2f}" for _ in row.split(",")) + '"' for row in rows)
        return f"{match.group(1)}values({text});"

    pattern = r"((?:%s)\(\w*\)\s*\{\s*)values\((.*?)\);" % "|".join(names)
    return re.sub(pattern, fill, body, flags=re.S), count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", type=Path, required=True, help="the slice's timing view of one corner")
    parser.add_argument("--insertion", type=Path, required=True, help="mean insertion against clock slew")
    parser.add_argument("--slew", type=float, required=True, help="clock slew at the slices' pins, ps")
    parser.add_argument("--constraints", type=Path, default=Path("constraints/attribution_slice"))
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--setup-uncertainty", type=float, required=True)
    parser.add_argument("--hold-uncertainty", type=float, required=True)
    parser.add_argument("--late-derate", type=float, required=True)
    parser.add_argument("--early-derate", type=float, required=True)
    parser.add_argument("--check", choices=("late", "early"), required=True,
                        help="late: outputs and setup at their late budgets; early: outputs and hold at their early ones")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        groups = site_legs.read_budgets(args.constraints)["func"]
        insertion = site_legs.interpolate(site_legs.read_insertion(args.insertion), args.slew)
    except site_legs.Unreadable as error:
        fail(str(error))
    text = args.lib.read_text()

    # Rewrite the arcs of every pin that a budget covers.
    pieces = []
    position = 0
    counts = {"output": 0, "input": 0}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if match.start() < position:
            continue
        end = closing(text, match.end() - 1)
        pin = match.group(1)
        body = text[match.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction or direction.group(1) not in counts:
            continue
        group = site_legs.group_of(groups, pin, direction.group(1), "func")
        if group is None:
            continue
        pieces.append(text[position:match.end()])
        edited = []
        at = 0
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            stop = closing(body, timing.end() - 1)
            arc = body[timing.start():stop]
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            kind = kind.group(1) if kind else ""
            tables = 0
            if direction.group(1) == "output" and kind == "rising_edge":
                if args.check == "late":
                    value = (insertion + args.period - args.setup_uncertainty - group["max"]) / args.late_derate
                else:
                    value = (insertion - group["min"]) / args.early_derate
                arc, tables = constant_tables(arc, ("cell_rise", "cell_fall"), value)
            elif direction.group(1) == "input" and kind == "setup_rising" and args.check == "late":
                value = args.period - args.setup_uncertainty - insertion - group["max"]
                arc, tables = constant_tables(arc, ("rise_constraint", "fall_constraint"), value)
            elif direction.group(1) == "input" and kind == "hold_rising" and args.check == "early":
                value = insertion + group["min"] - args.hold_uncertainty
                arc, tables = constant_tables(arc, ("rise_constraint", "fall_constraint"), value)
            counts[direction.group(1)] += tables
            edited.append(body[at:timing.start()] + arc)
            at = stop
        pieces.append("".join(edited) + body[at:])
        position = end
    pieces.append(text[position:])
    if not counts["output"] or not counts["input"]:
        fail(f"{args.lib}: {counts['output']} output and {counts['input']} input tables rewritten")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(pieces))
    print(f"budget-view: {args.out}, {args.check} budgets, {counts['output']} output and {counts['input']} input tables, "
          f"mean insertion {insertion:.1f} ps")


if __name__ == "__main__":
    main()
