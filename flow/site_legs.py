#!/usr/bin/env python3
"""Slice site legs and budget margins."""
import argparse
import hashlib
import heapq
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
TIERS = {"1": "near", "2": "far"}
SHORT = {"input": "in", "output": "out"}
DELAY = re.compile(
    r"^set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+(-?[\d.]+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]$")
SOURCE = re.compile(r"^source\s+(\S+)$")


class Unreadable(Exception):
    pass


def progress(text):
    print(f"site-legs: {text}", file=sys.stderr)


def port_pattern(text):
    """Turn an SDC port name with * into a regular expression."""
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def read_delays(path):
    """Read the port delays of one SDC file in their order, and where it sources another file.

    Each delay is named by the comment above it, as the SDC arranges them by
    interface.
    """
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    entries = []
    label = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith("#"):
            label = line.lstrip("# ").strip()
            continue
        source = SOURCE.match(line)
        if source:
            entries.append(("source", Path(source.group(1)).name))
            continue
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match or label is None:
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        direction, delay, value, listed, single = match.groups()
        entries.append(("delay", label, direction, tuple((listed or single).split()), delay, float(value)))
    return entries


def read_budgets(folder):
    """Return the port groups of each mode with their delays.

    A mode's delays are those of its SDC file, with the boundary file's taken
    in where it sources that file; a later delay of a group replaces an
    earlier one, as in the timer.
    """
    boundary = [entry for entry in read_delays(folder / "boundary.sdc") if entry[0] == "delay"]
    budgets = {}
    for mode in MODES:
        path = folder / f"{mode}.sdc"
        entries = []
        sourced = False
        for entry in read_delays(path):
            if entry[0] == "source":
                if entry[1] == "boundary.sdc":
                    entries += boundary
                    sourced = True
                continue
            entries.append(entry)
        if not sourced:
            raise Unreadable(f"{path}: does not source boundary.sdc")
        groups = {}
        for _, label, direction, names, delay, value in entries:
            key = (label, direction, names)
            if key not in groups:
                groups[key] = {"key": key, "label": label, "direction": direction, "ports": names,
                               "patterns": [port_pattern(name) for name in names]}
            groups[key][delay] = value
        for group in groups.values():
            if "max" not in group or "min" not in group:
                raise Unreadable(f"{path}: {group['label']} lacks a max or min delay")
        if not groups:
            raise Unreadable(f"{path}: no port delays")
        budgets[mode] = list(groups.values())
    return budgets


def constraints_digest(folder, mode):
    """Return the digest that a slice pin session writes of the files that set its budgets."""
    text = ""
    for name in ("boundary.sdc", f"{mode}.sdc"):
        path = folder / name
        if not path.is_file():
            raise Unreadable(f"{path}: missing")
        text += f"{hashlib.sha256(path.read_bytes()).hexdigest()}  constraints/attribution_slice/{name}\n"
    return hashlib.sha256(text.encode()).hexdigest()


def read_ports(path, digest):
    """Read one slice session: the slack of every port against the budgets, late and early."""
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"constraints\t{digest}":
        raise Unreadable(f"{path}: timed against other constraints than those read here")
    ports = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if fields[0] != "port" or len(fields) < 5 or fields[2] not in SHORT or fields[3] not in ("max", "min"):
                raise ValueError
            if fields[4] == "untimed" and len(fields) == 5:
                entry = {"direction": fields[2], "timed": False}
            elif fields[4] == "timed" and len(fields) == 8:
                entry = {"direction": fields[2], "timed": True, "slack": float(fields[5]),
                         "start": fields[6], "end": fields[7]}
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        if (fields[1], fields[3]) in ports:
            raise Unreadable(f"{path}:{number}: {fields[1]} {fields[3]} for the second time")
        ports[(fields[1], fields[3])] = entry
    if not ports:
        raise Unreadable(f"{path}: no ports")
    return ports


def read_insertion(path):
    """Read the slice's mean register clock arrival against the slew at its clock pin."""
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    table = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] != "insertion":
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        table.append((float(fields[1]), float(fields[2])))
    if len(table) < 2:
        raise Unreadable(f"{path}: fewer than two slews")
    return sorted(table)


def interpolate(table, slew):
    for (slew0, value0), (slew1, value1) in zip(table, table[1:]):
        if slew0 <= slew <= slew1:
            return value0 + (value1 - value0) * (slew - slew0) / (slew1 - slew0)
    raise Unreadable(f"clock slew {slew} ps lies outside the insertion table")


def read_top(path):
    """Read one top session: clock pins, the top's mean arrival and every leg."""
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    session = {"clocks": {}, "legs": {}, "crossings": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "top_mean" and len(fields) == 2:
                session["top_mean"] = float(fields[1])
            elif fields[0] == "clock" and len(fields) == 9:
                name, column, side, tier, orient = fields[1:6]
                session["clocks"][name] = {
                    "site": f"{column}, {side}, {TIERS[tier]}, {orient}",
                    "early": float(fields[6]), "late": float(fields[7]), "slew": float(fields[8])}
            elif fields[0] == "crossing" and len(fields) == 5 and fields[4] == "none":
                session["crossings"][(fields[1], fields[2], fields[3])] = None
            elif fields[0] == "crossing" and len(fields) == 7:
                session["crossings"][(fields[1], fields[2], fields[3])] = (float(fields[4]), fields[5], fields[6])
            elif fields[0] == "leg" and len(fields) == 7 and fields[5] == "untimed":
                session["legs"][(fields[1], fields[2], fields[4])] = {"direction": fields[3], "timed": False}
            elif fields[0] == "leg" and len(fields) == 12 and fields[5] == "timed":
                session["legs"][(fields[1], fields[2], fields[4])] = {
                    "direction": fields[3], "timed": True,
                    "value": float(fields[6]), "capture": float(fields[7]) if fields[7] else None,
                    "wire": float(fields[8]), "slew": float(fields[9]),
                    "neighbour": fields[10], "far_end": fields[11]}
            else:
                raise ValueError
        except (ValueError, KeyError):
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
    if "top_mean" not in session or len(session["clocks"]) != 8 or len(session["crossings"]) != 4:
        raise Unreadable(f"{path}: no mean arrival, not eight slice clocks or not four crossings")
    return session


def read_spef(path, instances):
    """Return {(instance, pin): (R ohm, C fF)} for every net on a pin of the instances.

    R is the resistance from the net's driver to the pin of an input, or
    to the farthest load of an output. C is the net's total capacitance,
    coupling included.
    """
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    names = {}
    units = {}
    legs = {}
    section = None
    net = None
    with path.open() as spef:
        for number, line in enumerate(spef, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith(("*R_UNIT", "*C_UNIT")):
                fields = line.split()
                units[fields[0]] = (float(fields[1]), fields[2])
                continue
            if line == "*NAME_MAP":
                section = "names"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = {"cap": float(fields[2]), "conn": [], "res": []}
                section = None
                continue
            if line in ("*CONN", "*CAP", "*RES"):
                section = line
                continue
            if line == "*END":
                if net is not None:
                    finish_net(net, names, instances, legs)
                net = None
                section = None
                continue
            if section == "names":
                fields = line.split(maxsplit=1)
                if line.startswith("*") and len(fields) == 2:
                    names[fields[0]] = fields[1]
                    continue
                section = None
            if net is None:
                continue
            fields = line.split()
            if section == "*CONN":
                if fields[0] not in ("*I", "*P") or len(fields) < 3:
                    raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
                net["conn"].append((fields[0], fields[1], fields[2]))
            elif section == "*RES":
                if len(fields) != 4:
                    raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
                net["res"].append((fields[1], fields[2], float(fields[3])))
    if units.get("*R_UNIT") != (1.0, "OHM") or units.get("*C_UNIT") != (1.0, "PF"):
        raise Unreadable(f"{path}: units other than 1 OHM and 1 PF")
    return legs


def finish_net(net, names, instances, legs):
    pins = []
    driver = None
    for kind, node, direction in net["conn"]:
        if kind == "*I":
            owner, pin = node.rsplit(":", 1)
            owner = names.get(owner, owner.lstrip("*"))
            if owner in instances:
                pins.append((owner, pin, node, direction))
            if direction == "O":
                driver = node
        elif direction == "I":
            driver = node
    if not pins or driver is None:
        return
    graph = defaultdict(list)
    for node0, node1, ohms in net["res"]:
        graph[node0].append((node1, ohms))
        graph[node1].append((node0, ohms))
    loads = [node for kind, node, direction in net["conn"] if node != driver]
    for owner, pin, node, direction in pins:
        source = node if direction == "O" else driver
        distance = shortest(graph, source)
        targets = loads if direction == "O" else [node]
        if not targets or any(target not in distance for target in targets):
            raise Unreadable(f"the net on {owner}/{pin} does not connect its driver to its loads")
        ohms = max(distance[target] for target in targets)
        legs[(owner, pin)] = (ohms, net["cap"] * 1000.0)


def shortest(graph, source):
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        ohms, node = heapq.heappop(queue)
        if ohms > distance.get(node, float("inf")):
            continue
        for neighbour, step in graph[node]:
            if ohms + step < distance.get(neighbour, float("inf")):
                distance[neighbour] = ohms + step
                heapq.heappush(queue, (ohms + step, neighbour))
    return distance


def read_flat(folder):
    """Return the mean register clock arrival of each slice in a flat timing run, by corner."""
    means = {}
    for corner in CORNERS:
        path = folder / f"func_{corner}" / "arrivals.txt"
        if not path.is_file():
            raise Unreadable(f"{path}: missing")
        sums = defaultdict(lambda: [0.0, 0])
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 6:
                raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
            clock, level, kind, early, late, pin = fields
            if clock == "clk" and kind == "flop" and level.startswith("u_slice_"):
                sums[level][0] += (float(early) + float(late)) / 2
                sums[level][1] += 1
        means[corner] = {level: total / count for level, (total, count) in sums.items()}
    return means


def group_of(groups, port, direction, mode):
    found = [group for group in groups if group["direction"] == direction
             and any(pattern.match(port) for pattern in group["patterns"])]
    if len(found) > 1:
        raise Unreadable(f"{port} is in more than one port group of {mode}")
    return found[0] if found else None


def top_side(leg_max, leg_min, reference, direction):
    """Return the top's late part of one pin in ps, and the largest minimum delay that it accepts."""
    if direction == "input":
        part = leg_max["value"] - reference
        bound = leg_min["value"] - reference
    else:
        part = leg_max["value"] + reference - leg_max["capture"]
        bound = reference + leg_min["value"] - leg_min["capture"]
    return part, bound


def slice_side(ports, port):
    """Return the worst late and early slack of one slice port, each with its corner.

    Each is None where the port has no timed path.
    """
    sides = []
    for delay in ("max", "min"):
        entries = [(ports[corner][(port, delay)], corner) for corner in CORNERS]
        timed = [(entry["slack"], corner, entry) for entry, corner in entries if entry["timed"]]
        if timed and len(timed) != len(entries):
            raise Unreadable(f"the slice's {port} {delay} is timed at {timed[0][1]} but not at every corner")
        sides.append(min(timed, key=lambda item: item[0]) if timed else None)
    return sides


def simple_table(header, rows, spans=None):
    """Return the lines of a simple table; spans are (label, columns) over the header, left to right."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    if spans:
        first = 0
        for label, count in spans:
            width = sum(widths[first:first + count]) + 2 * (count - 1)
            widths[first + count - 1] += max(0, len(label) - width)
            first += count
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    if spans:
        labels = []
        marks = []
        first = 0
        for label, count in spans:
            width = sum(widths[first:first + count]) + 2 * (count - 1)
            labels.append(label.ljust(width))
            marks.append("-" * width)
            first += count
        lines += ["  ".join(labels).rstrip(), "  ".join(marks)]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("legs", type=Path, help="folder of the timer sessions' tables")
    parser.add_argument("--spef", type=Path, required=True, help="the top's extracted parasitics")
    parser.add_argument("--constraints", type=Path, default=Path("constraints/attribution_slice"),
                        help="folder of the slice's boundary.sdc, func.sdc and shift.sdc")
    parser.add_argument("--ports", type=Path, help="folder of the slice's port sessions, for the budgets table")
    parser.add_argument("--balanced", action="store_true",
                        help="judge every site at the top's mean clock arrival, for a derivation")
    parser.add_argument("--run", required=True, help="the run that made the layout, for the caption")
    parser.add_argument("--out", type=Path, help="write the tables here as well")
    parser.add_argument("--flat", type=Path, help="a flat timing run of the same layout, to compare the references")
    parser.add_argument("--reference-tolerance", type=float, default=10.0,
                        help="ps by which a site's reference may differ from the spine's mean arrival")
    args = parser.parse_args()

    try:
        if not args.run.strip():
            raise Unreadable("no run named for the caption")
        budgets = read_budgets(args.constraints)
        for mode in MODES:
            progress(f"{len(budgets[mode])} port groups in {mode} from {args.constraints}")
        keys = []
        for mode in MODES:
            keys += [group["key"] for group in budgets[mode] if group["key"] not in keys]
        insertion = {}
        sessions = {}
        for mode in MODES:
            for corner in CORNERS:
                insertion[(mode, corner)] = read_insertion(args.legs / f"slice_{mode}_{corner}.tsv")
                sessions[(mode, corner)] = read_top(args.legs / f"top_{mode}_{corner}.tsv")
                progress(f"read the {mode} session at {corner}")
        ports = {}
        if args.ports:
            for mode in MODES:
                digest = constraints_digest(args.constraints, mode)
                ports[mode] = {corner: read_ports(args.ports / f"ports_{mode}_{corner}.tsv", digest) for corner in CORNERS}
                progress(f"read the slice's {mode} port sessions")
        slices = sorted(sessions[("func", "SS")]["clocks"])
        rc = read_spef(args.spef, set(slices))
        progress(f"{len(rc)} slice pins in {args.spef}")

        # reference of each slice: clock at its pin plus its mean insertion
        measured = {}
        references = {}
        for (mode, corner), session in sessions.items():
            for name, clock in session["clocks"].items():
                pin = (clock["early"] + clock["late"]) / 2
                measured[(mode, corner, name)] = pin + interpolate(insertion[(mode, corner)], clock["slew"])
                references[(mode, corner, name)] = session["top_mean"] if args.balanced else measured[(mode, corner, name)]
        if args.balanced:
            progress("every site judged at the top's mean clock arrival")

        # the top's side of every pin, in every mode that times it
        pins = sorted({(name, port, leg["direction"]) for (name, port, delay), leg in sessions[("func", "SS")]["legs"].items()})
        records = defaultdict(list)
        untimed = set()
        for name, port, direction in pins:
            if (name, port) not in rc:
                raise Unreadable(f"{name}/{port} has no net in {args.spef}")
            timed_modes = []
            for mode in MODES:
                group = group_of(budgets[mode], port, direction, mode)
                if group is None:
                    raise Unreadable(f"{name}/{port} belongs to no port group of {mode} in {args.constraints}")
                legs = {}
                for corner in CORNERS:
                    for delay in ("max", "min"):
                        leg = sessions[(mode, corner)]["legs"].get((name, port, delay))
                        if leg is None:
                            raise Unreadable(f"{name}/{port} is missing from the {mode} session at {corner}")
                        legs[(corner, delay)] = leg
                timed = [key for key, leg in legs.items() if leg["timed"]]
                if timed and len(timed) != len(legs):
                    corner, delay = timed[0]
                    raise Unreadable(f"{name}/{port} is timed in {mode} at {corner} ({delay}) but not at every corner and delay")
                record = {"name": name, "port": port, "R": rc[(name, port)][0], "C": rc[(name, port)][1],
                          "timed": bool(timed)}
                if timed:
                    late = []
                    early = []
                    for corner in CORNERS:
                        part, bound = top_side(legs[(corner, "max")], legs[(corner, "min")],
                                               references[(mode, corner, name)], direction)
                        late.append((group["max"] - part, part, corner))
                        early.append((bound - group["min"], bound, corner))
                    record["late"], record["part"], record["late_corner"] = min(late)
                    record["early"], record["bound"], record["early_corner"] = min(early)
                    record["wire"] = legs[("SS", "max")]["wire"]
                    record["slew"] = legs[("SS", "max")]["slew"]
                    timed_modes.append(mode)
                records[(group["key"], mode, name)].append(record)
            if not timed_modes:
                untimed.add(port)

        # the slice's side of every port, from its own sessions
        allowances = {}
        if args.ports:
            slice_ports = {(port, direction) for name, port, direction in pins if name == slices[0]}
            for mode in MODES:
                for corner in CORNERS:
                    listed = {(port, entry["direction"]) for (port, delay), entry in ports[mode][corner].items()}
                    if listed != slice_ports:
                        odd = sorted(port for port, direction in listed ^ slice_ports)
                        raise Unreadable(f"the {mode} port session at {corner} and the top differ in ports: {' '.join(odd[:8])}")
                    if len(ports[mode][corner]) != 2 * len(listed):
                        raise Unreadable(f"the {mode} port session at {corner} lacks a max or min line")
                for port, direction in sorted(slice_ports):
                    group = group_of(budgets[mode], port, direction, mode)
                    late, early = slice_side(ports[mode], port)
                    side = allowances.setdefault((group["key"], mode), {"late": None, "early": None})
                    if late is not None:
                        allowance = (group["max"] + late[0], port, late[1])
                        if side["late"] is None or allowance[0] < side["late"][0]:
                            side["late"] = allowance
                    if early is not None:
                        bound = (group["min"] - early[0], port, early[1])
                        if side["early"] is None or bound[0] > side["early"][0]:
                            side["early"] = bound

        # tables
        flat = read_flat(args.flat) if args.flat else {}
        pin_rows = []
        for key in keys:
            groups = {mode: next((g for g in budgets[mode] if g["key"] == key), None) for mode in MODES}
            mode = next(mode for mode in MODES if groups[mode])
            count = sum(1 for name, port, direction in pins
                        if name == slices[0] and group_of(budgets[mode], port, direction, mode) is groups[mode])
            row = [key[0], SHORT[key[1]], " ".join(key[2]), count]
            for mode in MODES:
                row += [f"{groups[mode]['max']:g}", f"{groups[mode]['min']:g}"] if groups[mode] else ["", ""]
            pin_rows.append(row)
        clock_rows = []
        unbalanced = []
        for name in slices:
            row = [name, sessions[("func", "SS")]["clocks"][name]["site"]]
            for corner in CORNERS:
                clock = sessions[("func", corner)]["clocks"][name]
                reference = measured[("func", corner, name)]
                row += [f"{(clock['early'] + clock['late']) / 2:.1f}", f"{clock['slew']:.1f}", f"{reference:.1f}"]
                if flat:
                    row.append(f"{flat[corner][name]:.1f}")
                offset = reference - sessions[('func', corner)]['top_mean']
                row.append(f"{offset:+.1f}")
                if abs(offset) > args.reference_tolerance:
                    unbalanced.append(f"{name} at {corner}: {offset:+.1f} ps from the spine's mean arrival")
            clock_rows.append(row)

        # one leg row per interface, direction, mode and slice
        leg_rows = []
        below = []
        for key in keys:
            label, direction = key[0], key[1]
            for mode in MODES:
                for name in slices:
                    group_records = records.get((key, mode, name), [])
                    if not group_records:
                        continue
                    row = [label, SHORT[direction], name, len(group_records),
                           f"{max(r['R'] for r in group_records) / 1000:.2f}", f"{max(r['C'] for r in group_records):.1f}"]
                    timed = [r for r in group_records if r["timed"]]
                    if not timed:
                        first = next(m for m in MODES if records.get((key, m, name)))
                        elsewhere = any(r["timed"] for m in MODES for r in records.get((key, m, name), []))
                        if mode == first and not elsewhere:
                            leg_rows.append(row + ["", "", "", "", "", "untimed"])
                        continue
                    late = min(timed, key=lambda r: r["late"])
                    early = min(timed, key=lambda r: r["early"])
                    row += [f"{max(r['wire'] for r in timed):.1f}", f"{max(r['slew'] for r in timed):.1f}",
                            f"{max(r['part'] for r in timed):.1f}", f"{late['late']:.1f}", f"{early['early']:.1f}", mode]
                    leg_rows.append(row)
                    if late["late"] < 0 or early["early"] < 0:
                        below.append(f"{label} {direction} {name} {mode}: late {late['late']:.1f} ps"
                                     f" ({late['port']} at {late['late_corner']}), early {early['early']:.1f} ps"
                                     f" ({early['port']} at {early['early_corner']})")

        # one budget row per interface, direction and mode, both sides
        budget_rows = []
        missed = []
        for key in keys if args.ports else []:
            label, direction = key[0], key[1]
            for mode in MODES:
                group = next((g for g in budgets[mode] if g["key"] == key), None)
                if group is None:
                    continue
                timed = [r for name in slices for r in records.get((key, mode, name), []) if r["timed"]]
                side = allowances.get((key, mode), {"late": None, "early": None})
                late_row = [f"{group['max']:g}"]
                early_row = [f"{group['min']:g}"]
                misses = []
                if timed:
                    worst = max(timed, key=lambda r: r["part"])
                    lowest = min(timed, key=lambda r: r["bound"])
                    late_margin = group["max"] - worst["part"]
                    early_margin = lowest["bound"] - group["min"]
                    late_row += [f"{worst['part']:.1f}", f"{worst['name']} {worst['late_corner']}"]
                    early_row += [f"{lowest['bound']:.1f}", f"{lowest['name']} {lowest['early_corner']}"]
                    if late_margin < 0:
                        misses.append(f"top late {late_margin:.1f} ps ({worst['name']}/{worst['port']} at {worst['late_corner']})")
                    if early_margin < 0:
                        misses.append(f"top early {early_margin:.1f} ps ({lowest['name']}/{lowest['port']} at {lowest['early_corner']})")
                else:
                    late_margin = early_margin = None
                    late_row += ["no path", ""]
                    early_row += ["no path", ""]
                late_row.append(f"{side['late'][0]:.1f}" if side["late"] else "no path")
                early_row.append(f"{side['early'][0]:.1f}" if side["early"] else "no path")
                late_row.append("no path" if late_margin is None else f"{late_margin:.1f}")
                early_row.append("no path" if early_margin is None else f"{early_margin:.1f}")
                if side["late"]:
                    margin = side["late"][0] - group["max"]
                    late_row.append(f"{margin:.1f}")
                    if margin < 0:
                        misses.append(f"slice late {margin:.1f} ps ({side['late'][1]} at {side['late'][2]})")
                else:
                    late_row.append("no path")
                if side["early"]:
                    margin = group["min"] - side["early"][0]
                    early_row.append(f"{margin:.1f}")
                    if margin < 0:
                        misses.append(f"slice early {margin:.1f} ps ({side['early'][1]} at {side['early'][2]})")
                else:
                    early_row.append("no path")
                budget_rows.append([label, SHORT[direction], mode] + late_row + early_row)
                if misses:
                    missed.append(f"{label} {direction} {mode}: {', '.join(misses)}")

        clock_header = ["Slice", "Site"]
        for corner in CORNERS:
            clock_header += [f"Pin {corner}", f"Slew {corner}", f"Reference {corner}"]
            if flat:
                clock_header.append(f"Flat {corner}")
            clock_header.append(f"To top {corner}")
        skew_rows = []
        for corner in CORNERS:
            crossings = sessions[("func", corner)]["crossings"]
            if None in crossings.values():
                raise Unreadable(f"no path between the clocks in func at {corner}")
            later = min(crossings[("clk", "s_axi_aclk", "min")][0], crossings[("s_axi_aclk", "clk", "max")][0])
            earlier = min(crossings[("clk", "s_axi_aclk", "max")][0], crossings[("s_axi_aclk", "clk", "min")][0])
            skew_rows.append([corner] + [f"{crossings[key][0]:.1f}" for key in (
                ("clk", "s_axi_aclk", "max"), ("clk", "s_axi_aclk", "min"),
                ("s_axi_aclk", "clk", "max"), ("s_axi_aclk", "clk", "min"))] + [f"{later:.1f}", f"{earlier:.1f}"])

        # Mark each table with a comment, so that it can be found and
        # replaced in the documents when the layout changes.
        balanced = ", references balanced" if args.balanced else ""
        tables = [
            ("pins", "", ["Interface", "Dir", "Ports", "Pins", "Max", "Min", "Max", "Min"], pin_rows,
             [("Port group", 4), ("func (ps)", 2), ("shift (ps)", 2)]),
            ("clocks", "", clock_header, clock_rows, None),
            ("clock pins", "", ["Corner", "clk to AXI setup", "clk to AXI hold", "AXI to clk setup",
                                "AXI to clk hold", "AXI pin later by", "AXI pin earlier by"], skew_rows, None),
            ("legs", balanced, ["Interface", "Dir", "Slice", "Pins", "R (kOhm)", "C (fF)", "Wire (ps)",
                                "Slew (ps)", "Top (ps)", "Late (ps)", "Early (ps)", "Mode"], leg_rows, None)]
        if args.ports:
            tables.append(("budgets", balanced, ["Interface", "Dir", "Mode",
                                                 "Max", "Top", "At", "Slice", "Top margin", "Slice margin",
                                                 "Min", "Top", "At", "Slice", "Top margin", "Slice margin"],
                           budget_rows, [("Budget", 3), ("Late (ps)", 6), ("Early (ps)", 6)]))
        lines = []
        for name, note, header, body, spans in tables:
            lines += [f".. site legs table: {name}, run {args.run}{note}", ""]
            lines += simple_table(header, body, spans)
            lines += [""]
        text = "\n".join(lines) + "\n"
        sys.stdout.write(text)
        if args.out:
            args.out.write_text(text)
        if untimed:
            progress(f"pins with no timed path: {' '.join(sorted(untimed))}")
        if not args.ports:
            progress("no port sessions named with --ports, so the slice's side of the budgets is not judged")
        if below:
            progress(f"{len(below)} of {len(leg_rows)} leg rows below zero margin:")
            for entry in below:
                progress(f"  {entry}")
        if missed:
            progress(f"{len(missed)} of {len(budget_rows)} budget rows below zero margin:")
            for entry in missed:
                progress(f"  {entry}")
        if unbalanced:
            progress(f"{len(unbalanced)} site references beyond {args.reference_tolerance:g} ps of the spine's:")
            for entry in unbalanced:
                progress(f"  {entry}")
        if below or missed or unbalanced:
            return 1
        progress("every timed pin keeps its budget at every site, and every site's reference is balanced")
        return 0
    except Unreadable as error:
        progress(f"cannot make the tables: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
