#!/usr/bin/env python3
"""Flat timing summary by group and clock skew across both levels."""
import argparse
import math
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CLOCKS = ("clk", "s_axi_aclk")
SIDES = ("setup", "hold")

# the specification's skew limit across both levels
SKEW_LIMIT_PS = 120.0

# The groups that every session must time, then one inside each slice
# instance. Paths from one slice into another need not exist, so that group
# alone may have no path.
GROUPS = ("input_ports", "output_ports", "spine", "top_to_slice", "slice_to_top", "slice_to_slice")
MAY_BE_EMPTY = {"slice_to_slice"}
INSIDE = "inside_"

# The port budgets must count from the top's register nearest the mean
# clock arrival at the top's own registers. Among several thousand
# registers that one lies well within a picosecond of the mean, while the
# mean over both levels lies tens of picoseconds away.
REFERENCE_TOLERANCE_PS = 1.0

# The worst slack of the design and of its groups are rounded alike, so
# they can only differ by the rounding when the groups hold every path.
ROUNDING_PS = 0.05

FIGURES = (
    "mode",
    "corner",
    "unannotated_drivers",
    "partially_annotated_drivers",
    "unannotated_unconnected",
    "unannotated_unloaded",
    "unannotated_loaded",
    "setup_worst_slack",
    "setup_total_negative_slack",
    "hold_worst_slack",
    "hold_total_negative_slack",
    "slice_instances",
    "groups",
) + tuple(f"reference_{part}_{clock}" for clock in CLOCKS for part in ("pin", "early", "late")) + tuple(
    f"register_clock_pins_{clock}" for clock in CLOCKS
)

NUMBERS = {
    "unannotated_drivers",
    "partially_annotated_drivers",
    "unannotated_unconnected",
    "unannotated_unloaded",
    "unannotated_loaded",
    "setup_worst_slack",
    "setup_total_negative_slack",
    "hold_worst_slack",
    "hold_total_negative_slack",
    "slice_instances",
} | {f"register_clock_pins_{clock}" for clock in CLOCKS} | {
    f"reference_{part}_{clock}" for part in ("early", "late") for clock in CLOCKS
}


class Unreadable(Exception):
    pass


def progress(text):
    print(f"flat-summary: {text}", file=sys.stderr)


def number(path, line_number, key, value):
    try:
        result = float(value)
    except ValueError:
        raise Unreadable(f"{path}:{line_number}: {key} is not a number: '{value}'") from None
    if not math.isfinite(result):
        raise Unreadable(f"{path}:{line_number}: {key} is not finite: '{value}'")
    return result


# A group's line is 'group_NAME_SIDE none' or
# 'group_NAME_SIDE SLACK FAILING_ENDPOINTS START END'.
def read_group(path, line_number, key, value):
    if value == "none":
        return None
    parts = value.split()
    if len(parts) != 4 or not parts[1].isdigit():
        raise Unreadable(f"{path}:{line_number}: cannot parse {key} '{value}'")
    return number(path, line_number, key, parts[0]), int(parts[1]), parts[2], parts[3]


def read_figures(path, mode, corner):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    figures = {}
    groups = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split(maxsplit=1)
        if len(parts) != 2:
            raise Unreadable(f"{path}:{line_number}: cannot parse '{line}'")
        key, value = parts
        if key.startswith("group_"):
            name, _, side = key[len("group_"):].rpartition("_")
            if side not in SIDES or (name, side) in groups:
                raise Unreadable(f"{path}:{line_number}: cannot parse '{line}'")
            groups[(name, side)] = read_group(path, line_number, key, value)
            continue
        if key not in FIGURES or key in figures:
            raise Unreadable(f"{path}:{line_number}: cannot parse '{line}'")
        figures[key] = number(path, line_number, key, value) if key in NUMBERS else value
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    if (figures["mode"], figures["corner"]) != (mode, corner):
        raise Unreadable(f"{path}: holds {figures['mode']} at {figures['corner']}, expected {mode} at {corner}")

    # every group of the list, with both sides
    names = figures["groups"].split()
    inside = [name for name in names if name.startswith(INSIDE)]
    absent = [name for name in GROUPS if name not in names]
    if absent:
        raise Unreadable(f"{path}: no group {', '.join(absent)}")
    if len(inside) != int(figures["slice_instances"]):
        raise Unreadable(f"{path}: {len(inside)} slice groups for {int(figures['slice_instances'])} slices")
    for name in names:
        for side in SIDES:
            if (name, side) not in groups:
                raise Unreadable(f"{path}: no {side} figure of group {name}")
    if len(groups) != len(names) * len(SIDES):
        raise Unreadable(f"{path}: figures of groups that the list does not name")
    figures["group_names"] = names
    figures["group_worst"] = groups
    return figures


# Each line is CLOCK LEVEL KIND EARLY LATE PIN. A pin's arrival is the
# midpoint of its early and late arrival, so that the OCV derates do not
# count as skew.
def read_arrivals(path, figures):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    sinks = {clock: [] for clock in CLOCKS}
    counts = {clock: 0 for clock in CLOCKS}
    macros = []
    levels = set()
    seen = set()
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split(maxsplit=5)
        if len(parts) != 6 or parts[0] not in CLOCKS or parts[2] not in ("flop", "macro"):
            raise Unreadable(f"{path}:{line_number}: cannot parse '{line}'")
        clock, level, kind, early, late, pin = parts
        try:
            arrival = (float(early) + float(late)) / 2
        except ValueError:
            arrival = math.nan
        if not math.isfinite(arrival):
            raise Unreadable(f"{path}:{line_number}: no clock arrival at {pin} ('{early}' '{late}')")
        if pin in seen:
            raise Unreadable(f"{path}:{line_number}: {pin} is clocked by more than one clock")
        seen.add(pin)
        levels.add(level)
        counts[clock] += 1
        if kind == "macro":
            macros.append((arrival, pin))
        else:
            sinks[clock].append((arrival, pin, level))
    for clock in CLOCKS:
        expected = int(figures[f"register_clock_pins_{clock}"])
        if not sinks[clock]:
            raise Unreadable(f"{path}: no register on {clock}")
        if counts[clock] != expected:
            raise Unreadable(f"{path}: {counts[clock]} clock pins on {clock}, the session counted {expected}")
    slices = len(levels - {"top"})
    if "top" not in levels:
        raise Unreadable(f"{path}: no register of the top")
    if slices != int(figures["slice_instances"]):
        raise Unreadable(f"{path}: registers in {slices} of {int(figures['slice_instances'])} slices")
    return sinks, macros


def spread(sinks):
    earliest = min(sinks)
    latest = max(sinks)
    return latest[0] - earliest[0], earliest, latest


def read_session(folder, mode, corner):
    session = folder / f"{mode}_{corner}"
    progress(f"reading {session}")
    figures = read_figures(session / "figures.txt", mode, corner)
    sinks, macros = read_arrivals(session / "arrivals.txt", figures)
    skew = {clock: spread(sinks[clock]) for clock in CLOCKS}
    skew["both"] = spread(sinks["clk"] + sinks["s_axi_aclk"])
    top_means = {}
    for clock in CLOCKS:
        top = [arrival for arrival, _, level in sinks[clock] if level == "top"]
        top_means[clock] = sum(top) / len(top) if top else math.nan
    return figures, skew, macros, top_means


def group_label(name):
    return f"inside {name[len(INSIDE):]}" if name.startswith(INSIDE) else name.replace("_", " ")


# Return the verdict of one group on one side, and whether it fails.
def group_verdict(name, worst):
    if worst is None:
        return ("no path", name not in MAY_BE_EMPTY)
    return ("FAIL", True) if worst[0] < 0 else ("pass", False)


def slack_lines(sessions):
    lines = [
        "Flat timing, both levels, extracted parasitics (ps)",
        "",
        f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}"
        f" {'no parasitics':>14} {'with loads':>11}",
    ]
    for (mode, corner), (figures, _, _, _) in sessions.items():
        lines.append(
            f"{mode:<6} {corner:<6} {figures['setup_worst_slack']:>10.1f} {figures['setup_total_negative_slack']:>12.1f}"
            f" {figures['hold_worst_slack']:>10.1f} {figures['hold_total_negative_slack']:>12.1f}"
            f" {int(figures['unannotated_drivers']):>14d}"
            f" {int(figures['unannotated_loaded'] + figures['partially_annotated_drivers']):>11d}"
        )
    lines += [
        "",
        "Reference pin of the port budgets, its early and late clock arrival, and the mean at the top's registers (ps)",
        "",
    ]
    for (mode, corner), (figures, _, _, top_means) in sessions.items():
        for clock in CLOCKS:
            early = figures[f"reference_early_{clock}"]
            late = figures[f"reference_late_{clock}"]
            lines.append(
                f"{mode:<6} {corner:<6} {clock:<11} {early:>7.1f} {late:>7.1f}  mean {top_means[clock]:>7.1f}"
                f"  {figures[f'reference_pin_{clock}']}"
            )
    return lines


def group_lines(sessions):
    lines = []
    for (mode, corner), (figures, _, _, _) in sessions.items():
        lines += [
            "",
            f"Worst path of each group, {mode} at {corner} (ps)",
            "",
            f"{'group':<18} {'side':<6} {'slack':>8} {'failing':>8}  {'verdict':<8} startpoint -> endpoint",
        ]
        for name in figures["group_names"]:
            for side in SIDES:
                worst = figures["group_worst"][(name, side)]
                verdict, _ = group_verdict(name, worst)
                if worst is None:
                    lines.append(f"{group_label(name):<18} {side:<6} {'---':>8} {'---':>8}  {verdict}")
                else:
                    slack, count, start, end = worst
                    lines.append(
                        f"{group_label(name):<18} {side:<6} {slack:>8.1f} {count:>8d}  {verdict:<8} {start} -> {end}"
                    )
    return lines


# Return the failures of the slack: a group with negative slack, a group
# that must have paths and has none, a path that no group holds, port
# budgets that count from elsewhere than the top's mean, and a driver that
# has loads but no parasitics.
def slack_failures(sessions):
    failures = []
    for (mode, corner), (figures, _, _, top_means) in sessions.items():
        where = f"{mode} at {corner}"
        for side in SIDES:
            slacks = []
            for name in figures["group_names"]:
                worst = figures["group_worst"][(name, side)]
                verdict, failed = group_verdict(name, worst)
                if worst is not None:
                    slacks.append(worst[0])
                if failed and worst is None:
                    failures.append(f"{where}: {side} of group {group_label(name)} has no path")
                elif failed:
                    failures.append(
                        f"{where}: {side} of group {group_label(name)} at {worst[0]:.1f} ps, {worst[1]} endpoints,"
                        f" worst {worst[3]}"
                    )
            design = figures[f"{side}_worst_slack"]
            if not slacks or abs(min(slacks) - design) > ROUNDING_PS:
                worst_group = f"{min(slacks):.1f}" if slacks else "none"
                failures.append(f"{where}: {side} worst slack {design:.1f} ps, but {worst_group} in the groups")
        for clock in CLOCKS:
            middle = (figures[f"reference_early_{clock}"] + figures[f"reference_late_{clock}"]) / 2
            if abs(middle - top_means[clock]) > REFERENCE_TOLERANCE_PS:
                failures.append(
                    f"{where}: the {clock} port budgets count from {middle:.1f} ps, the top's registers' mean is"
                    f" {top_means[clock]:.1f} ps"
                )
        loaded = int(figures["unannotated_loaded"] + figures["partially_annotated_drivers"])
        if loaded:
            failures.append(f"{where}: {loaded} drivers with loads lack parasitics")
    return failures


def skew_lines(sessions):
    lines = [
        f"Clock skew across both levels, spread of register clock arrival (ps), limit {SKEW_LIMIT_PS:.0f}",
        "",
        f"{'mode':<6} {'corner':<6} {'clk':>8} {'s_axi_aclk':>11} {'both':>8}  verdict",
    ]
    over = []
    for (mode, corner), (_, skew, _, _) in sessions.items():
        worst = max(skew[key][0] for key in skew)
        verdict = "pass" if worst <= SKEW_LIMIT_PS else "FAIL"
        if verdict == "FAIL":
            over.append((mode, corner))
        lines.append(
            f"{mode:<6} {corner:<6} {skew['clk'][0]:>8.1f} {skew['s_axi_aclk'][0]:>11.1f} {skew['both'][0]:>8.1f}  {verdict}"
        )
    lines += ["", "Earliest and latest register of both clocks", ""]
    for (mode, corner), (_, skew, macros, _) in sessions.items():
        _, earliest, latest = skew["both"]
        lines.append(f"{mode:<6} {corner:<6} earliest {earliest[0]:8.1f}  {earliest[1]}")
        lines.append(f"{mode:<6} {corner:<6} latest   {latest[0]:8.1f}  {latest[1]}")
        if macros:
            lines.append(
                f"{mode:<6} {corner:<6} register files {len(macros)}, {min(macros)[0]:.1f} to {max(macros)[0]:.1f} (not in the skew)"
            )
    return lines, over


# Print the worst slack of every group in every session as a
# reStructuredText table.
def table_lines(sessions):
    keys = list(sessions)
    names = sessions[keys[0]][0]["group_names"]
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Group"]
    lines += [f"     - {side.capitalize()}, {mode} {corner} (ps)" for mode, corner in keys for side in SIDES]
    for name in names:
        lines.append(f"   * - {group_label(name).capitalize()}")
        for key in keys:
            for side in SIDES:
                worst = sessions[key][0]["group_worst"].get((name, side))
                lines.append(f"     - {'no path' if worst is None else format(worst[0], '.1f')}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the flat timing sessions")
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--skew", action="store_true", help="print the skew and its verdict only")
    choice.add_argument("--table", action="store_true", help="print the groups' worst slack as a reStructuredText table")
    arguments = parser.parse_args()

    sessions = {}
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            try:
                sessions[(mode, corner)] = read_session(arguments.folder, mode, corner)
            except Unreadable as error:
                failures.append(str(error))
    for failure in failures:
        print(f"flat-summary: FAIL {failure}")
    if failures:
        print(f"flat-summary: FAIL {len(failures)} of {len(MODES) * len(CORNERS)} sessions cannot be read")
        return 1

    if arguments.table:
        print("\n".join(table_lines(sessions)))
        return 0

    lines = [] if arguments.skew else slack_lines(sessions) + group_lines(sessions) + [""]
    skew, over = skew_lines(sessions)
    print("\n".join(lines + skew))
    print()
    failures = [] if arguments.skew else slack_failures(sessions)
    if over:
        names = ", ".join(f"{mode} at {corner}" for mode, corner in over)
        failures.append(f"skew over {SKEW_LIMIT_PS:.0f} ps in {names}")
    for failure in failures:
        print(f"flat-summary: FAIL {failure}")
    if failures:
        return 1
    if arguments.skew:
        print(f"flat-summary: PASS skew within {SKEW_LIMIT_PS:.0f} ps in every mode and corner")
    else:
        print("flat-summary: PASS no negative slack in any group, every loaded driver annotated,"
              f" skew within {SKEW_LIMIT_PS:.0f} ps, in every mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
