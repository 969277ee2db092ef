#!/usr/bin/env python3
"""Flat timing summary and clock skew across both levels."""
import argparse
import math
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CLOCKS = ("clk", "s_axi_aclk")

# the specification's skew limit across both levels
SKEW_LIMIT_PS = 120.0

FIGURES = (
    "mode",
    "corner",
    "setup_worst_slack",
    "setup_total_negative_slack",
    "hold_worst_slack",
    "hold_total_negative_slack",
    "unannotated_drivers",
    "slice_instances",
    "boundary_setup_worst_slack",
    "boundary_setup_startpoint",
    "boundary_setup_endpoint",
    "boundary_hold_worst_slack",
    "boundary_hold_startpoint",
    "boundary_hold_endpoint",
) + tuple(f"register_clock_pins_{clock}" for clock in CLOCKS)

NUMBERS = {
    "setup_worst_slack",
    "setup_total_negative_slack",
    "hold_worst_slack",
    "hold_total_negative_slack",
    "unannotated_drivers",
    "slice_instances",
    "boundary_setup_worst_slack",
    "boundary_hold_worst_slack",
} | {f"register_clock_pins_{clock}" for clock in CLOCKS}


class Unreadable(Exception):
    pass


def progress(text):
    print(f"flat-summary: {text}", file=sys.stderr)


def read_figures(path, mode, corner):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split(maxsplit=1)
        if len(parts) != 2 or parts[0] not in FIGURES or parts[0] in figures:
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        key, value = parts
        if key in NUMBERS:
            try:
                value = float(value)
            except ValueError:
                raise Unreadable(f"{path}:{number}: {key} is not a number: '{value}'") from None
        figures[key] = value
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    if (figures["mode"], figures["corner"]) != (mode, corner):
        raise Unreadable(f"{path}: holds {figures['mode']} at {figures['corner']}, expected {mode} at {corner}")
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
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split(maxsplit=5)
        if len(parts) != 6 or parts[0] not in CLOCKS or parts[2] not in ("flop", "macro"):
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        clock, level, kind, early, late, pin = parts
        try:
            arrival = (float(early) + float(late)) / 2
        except ValueError:
            arrival = math.nan
        if not math.isfinite(arrival):
            raise Unreadable(f"{path}:{number}: no clock arrival at {pin} ('{early}' '{late}')")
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
    return figures, skew, macros


def slack_table(sessions):
    lines = [
        "Flat timing, both levels, extracted parasitics (ps)",
        "",
        f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}"
        f" {'boundary setup':>15} {'boundary hold':>14} {'unannotated':>12}",
    ]
    for (mode, corner), (figures, _, _) in sessions.items():
        lines.append(
            f"{mode:<6} {corner:<6} {figures['setup_worst_slack']:>10.1f} {figures['setup_total_negative_slack']:>12.1f}"
            f" {figures['hold_worst_slack']:>10.1f} {figures['hold_total_negative_slack']:>12.1f}"
            f" {figures['boundary_setup_worst_slack']:>15.1f} {figures['boundary_hold_worst_slack']:>14.1f}"
            f" {int(figures['unannotated_drivers']):>12d}"
        )
    lines += ["", "Worst paths across the slice boundary", ""]
    for (mode, corner), (figures, _, _) in sessions.items():
        for side in ("setup", "hold"):
            lines.append(
                f"{mode:<6} {corner:<6} {side:<6} {figures[f'boundary_{side}_worst_slack']:>8.1f}"
                f"  {figures[f'boundary_{side}_startpoint']} -> {figures[f'boundary_{side}_endpoint']}"
            )
    return lines


def skew_table(sessions):
    lines = [
        f"Clock skew across both levels, spread of register clock arrival (ps), limit {SKEW_LIMIT_PS:.0f}",
        "",
        f"{'mode':<6} {'corner':<6} {'clk':>8} {'s_axi_aclk':>11} {'both':>8}  verdict",
    ]
    over = []
    for (mode, corner), (_, skew, _) in sessions.items():
        worst = max(skew[key][0] for key in skew)
        verdict = "pass" if worst <= SKEW_LIMIT_PS else "FAIL"
        if verdict == "FAIL":
            over.append((mode, corner))
        lines.append(
            f"{mode:<6} {corner:<6} {skew['clk'][0]:>8.1f} {skew['s_axi_aclk'][0]:>11.1f} {skew['both'][0]:>8.1f}  {verdict}"
        )
    lines += ["", "Earliest and latest register of both clocks", ""]
    for (mode, corner), (_, skew, macros) in sessions.items():
        _, earliest, latest = skew["both"]
        lines.append(f"{mode:<6} {corner:<6} earliest {earliest[0]:8.1f}  {earliest[1]}")
        lines.append(f"{mode:<6} {corner:<6} latest   {latest[0]:8.1f}  {latest[1]}")
        if macros:
            lines.append(
                f"{mode:<6} {corner:<6} register files {len(macros)}, {min(macros)[0]:.1f} to {max(macros)[0]:.1f} (not in the skew)"
            )
    return lines, over


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the flat timing sessions")
    parser.add_argument("--skew", action="store_true", help="print the skew and its verdict only")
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

    lines = [] if arguments.skew else slack_table(sessions) + [""]
    skew_lines, over = skew_table(sessions)
    print("\n".join(lines + skew_lines))
    print()
    if over:
        names = ", ".join(f"{mode} at {corner}" for mode, corner in over)
        print(f"flat-summary: FAIL skew over {SKEW_LIMIT_PS:.0f} ps in {names}")
        return 1
    print(f"flat-summary: PASS skew within {SKEW_LIMIT_PS:.0f} ps in every mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
