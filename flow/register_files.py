#!/usr/bin/env python3
"""Register file margins"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
MACROS = ("fakeregfile_64x64", "fakeregfile_128x64")


def fail(text):
    print(f"register-files: {text}")
    sys.exit(1)


def liberty_values(path, pin_pattern, timing_type):
    """Return every value of one kind of arc of a bus or pin."""
    text = path.read_text()
    values = []
    for block in re.finditer(r"(?:bus|pin)\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
        if not re.fullmatch(pin_pattern, block.group(1)):
            continue
        for arc in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n        \}", block.group(2), re.S):
            body = arc.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if not kind or kind.group(1) != timing_type:
                continue
            tables = re.findall(r"(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\)\s*\n", body, re.S)
            for table in tables:
                values += [float(number) * 1000.0 for number in re.findall(r"[-+]?\d*\.\d+|\d+", table)]
    if not values:
        fail(f"no {timing_type} values of {pin_pattern} in {path}")
    return values


def derates(sdc):
    """Return the late and early cell delay derates of the register files."""
    found = {}
    for line in sdc.read_text().splitlines():
        match = re.match(r"set_timing_derate\s+-(late|early)\s+([\d.]+)\s+-cell_delay\s+\[get_lib_cells\s+\*/(\w+)\]", line)
        if match:
            found.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
    for macro in MACROS:
        if set(found.get(macro, {})) != {"late", "early"}:
            fail(f"no late and early derate of {macro} in {sdc}")
    if len({tuple(sorted(found[macro].items())) for macro in MACROS}) != 1:
        fail("the register files have different derates")
    return found[MACROS[0]]["late"], found[MACROS[0]]["early"]


def read_session(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"unparsed line in {path}: {line}")
        mode, corner, delay, side, slack, start, stop = fields
        rows[side] = (float(slack), start, stop)
    if set(rows) != {"from", "to"}:
        fail(f"{path} lacks a path from or to the register files")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    arguments = parser.parse_args()

    # read the typical view and its derates
    libraries = [arguments.platform / "lib" / "NLDM" / f"{macro}.lib" for macro in MACROS]
    for library in libraries:
        if not library.is_file():
            fail(f"{library} is missing")
    output = max(max(liberty_values(library, r"rdata_out", "rising_edge")) for library in libraries)
    setup = max(max(liberty_values(library, r"\w+_in", "setup_rising")) for library in libraries)
    hold = max(max(liberty_values(library, r"\w+_in", "hold_rising")) for library in libraries)
    late, early = derates(arguments.sdc)
    print(f"register-files: typical view {output:.1f} ps clock to output, {setup:.1f} ps setup, "
          f"{hold:.1f} ps hold; cell delays derated {late:.2f} late and {early:.2f} early")

    # take the worst mode of each corner
    sessions = {(mode, corner): read_session(arguments.folder / f"{mode}_{corner}.tsv")
                for mode in MODES for corner in ("SS", "FF")}
    rows = []
    for corner, side, what in (("SS", "from", "output_max"), ("SS", "to", "setup"),
                               ("FF", "to", "hold"), ("FF", "from", "output_min")):
        mode = min(MODES, key=lambda name: sessions[(name, corner)][side][0])
        slack, start, stop = sessions[(mode, corner)][side]
        if what == "output_max":
            timed = output * late
            bound = f"clock to output at {corner} at most {timed + slack:.1f} ps"
        elif what == "setup":
            timed = setup
            bound = f"setup at {corner} at most {timed + slack:.1f} ps"
        elif what == "hold":
            timed = hold
            bound = f"hold at {corner} at most {timed + slack:.1f} ps"
        else:
            timed = output * early
            bound = f"clock to output at {corner} at least {timed - slack:.1f} ps"
        rows.append((corner, what, mode, slack, timed, bound, start, stop))
        print(f"register-files: {corner} {side} the register files: {slack:+.1f} ps ({mode}, {start} to {stop}), "
              f"timed at {timed:.1f} ps, so {bound}")
    for corner, what, mode, slack, timed, bound, start, stop in rows:
        if slack < 0:
            fail(f"{corner} {what} misses by {-slack:.1f} ps")
    print("register-files: the release's slack allows " + "; ".join(row[5] for row in rows))


if __name__ == "__main__":
    main()
