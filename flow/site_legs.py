#!/usr/bin/env python3
"""Slice site legs and budget margins."""
import argparse
import heapq
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
TIERS = {"1": "near", "2": "far"}
SHORT = {"input": "in", "output": "out"}


class Unreadable(Exception):
    pass


def progress(text):
    print(f"site-legs: {text}", file=sys.stderr)


def port_pattern(text):
    """Turn an SDC port name with * into a regular expression."""
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def read_budgets(path):
    """Read the slice's port groups and their delays from its boundary SDC.

    Each group is named by the comment above its first delay, as the SDC
    arranges them by interface.
    """
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    groups = []
    label = None
    command = re.compile(
        r"^set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+(-?[\d.]+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith("#"):
            label = line.lstrip("# ").strip()
            continue
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = command.match(line)
        if not match or label is None:
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        direction, delay, value, listed, single = match.groups()
        names = tuple((listed or single).split())
        key = (label, direction, names)
        group = next((g for g in groups if g["key"] == key), None)
        if group is None:
            group = {"key": key, "label": label, "direction": direction, "ports": names,
                     "patterns": [port_pattern(name) for name in names]}
            groups.append(group)
        group[delay] = float(value)
    for group in groups:
        if "max" not in group or "min" not in group:
            raise Unreadable(f"{path}: {group['label']} lacks a max or min delay")
    if not groups:
        raise Unreadable(f"{path}: no port delays")
    return groups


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


def group_of(groups, port, direction):
    for group in groups:
        if group["direction"] == direction and any(p.match(port) for p in group["patterns"]):
            return group
    return None


def margins(leg_max, leg_min, reference, group):
    """Return the late and early margins of one pin in ps, and the top's late part."""
    if group["direction"] == "input":
        part = leg_max["value"] - reference
        early = leg_min["value"] - reference - group["min"]
    else:
        part = leg_max["value"] + reference - leg_max["capture"]
        need = leg_min["capture"] - leg_min["value"] - reference
        early = -group["min"] - need
    return group["max"] - part, early, part


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("legs", type=Path, help="folder of the timer sessions' tables")
    parser.add_argument("--spef", type=Path, required=True, help="the top's extracted parasitics")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/attribution_slice/boundary.sdc"))
    parser.add_argument("--run", required=True, help="the run that made the layout, for the caption")
    parser.add_argument("--out", type=Path, help="write the tables here as well")
    parser.add_argument("--flat", type=Path, help="a flat timing run of the same layout, to compare the references")
    args = parser.parse_args()

    try:
        groups = read_budgets(args.sdc)
        progress(f"{len(groups)} port groups in {args.sdc}")
        insertion = {}
        sessions = {}
        for mode in MODES:
            for corner in CORNERS:
                insertion[(mode, corner)] = read_insertion(args.legs / f"slice_{mode}_{corner}.tsv")
                sessions[(mode, corner)] = read_top(args.legs / f"top_{mode}_{corner}.tsv")
                progress(f"read the {mode} session at {corner}")
        slices = sorted(sessions[("func", "SS")]["clocks"])
        rc = read_spef(args.spef, set(slices))
        progress(f"{len(rc)} slice pins in {args.spef}")

        # reference of each slice: clock at its pin plus its mean insertion
        references = {}
        for (mode, corner), session in sessions.items():
            for name, clock in session["clocks"].items():
                pin = (clock["early"] + clock["late"]) / 2
                references[(mode, corner, name)] = pin + interpolate(insertion[(mode, corner)], clock["slew"])

        pins = sorted({(name, port, leg["direction"]) for (name, port, delay), leg in sessions[("func", "SS")]["legs"].items()})
        rows = defaultdict(list)
        untimed = set()
        for name, port, direction in pins:
            group = group_of(groups, port, direction)
            if group is None:
                raise Unreadable(f"{name}/{port} belongs to no port group of {args.sdc}")
            if (name, port) not in rc:
                raise Unreadable(f"{name}/{port} has no net in {args.spef}")
            for mode in MODES:
                for corner in CORNERS:
                    for delay in ("max", "min"):
                        if (name, port, delay) not in sessions[(mode, corner)]["legs"]:
                            raise Unreadable(f"{name}/{port} is missing from the {mode} session at {corner}")
            mode = next((m for m in MODES if sessions[(m, "SS")]["legs"][(name, port, "max")]["timed"]), None)
            record = {"port": port, "R": rc[(name, port)][0], "C": rc[(name, port)][1], "mode": mode}
            if mode is not None:
                late = []
                early = []
                for corner in CORNERS:
                    legs = sessions[(mode, corner)]["legs"]
                    leg_max = legs[(name, port, "max")]
                    leg_min = legs[(name, port, "min")]
                    if not leg_max["timed"] or not leg_min["timed"]:
                        raise Unreadable(f"{name}/{port} is timed in {mode} at SS but not at {corner}")
                    late_margin, early_margin, part = margins(leg_max, leg_min, references[(mode, corner, name)], group)
                    late.append((late_margin, part, corner))
                    early.append((early_margin, corner))
                    if corner == "SS":
                        record["wire"] = leg_max["wire"]
                        record["slew"] = leg_max["slew"]
                record["late"], record["part"], record["late_corner"] = min(late)
                record["early"], record["early_corner"] = min(early)
            else:
                untimed.add(port)
            rows[(id(group), name)].append(record)

        # tables
        flat = read_flat(args.flat) if args.flat else {}
        pin_rows = []
        for group in groups:
            count = sum(1 for name, port, direction in pins
                        if name == slices[0] and group_of(groups, port, direction) is group)
            pin_rows.append([group["label"], SHORT[group["direction"]], " ".join(group["ports"]), count,
                             f"{group['max']:g}", f"{group['min']:g}"])
        clock_rows = []
        for name in slices:
            row = [name, sessions[("func", "SS")]["clocks"][name]["site"]]
            for corner in CORNERS:
                clock = sessions[("func", corner)]["clocks"][name]
                reference = references[("func", corner, name)]
                row += [f"{(clock['early'] + clock['late']) / 2:.1f}", f"{clock['slew']:.1f}", f"{reference:.1f}"]
                if flat:
                    row.append(f"{flat[corner][name]:.1f}")
                row.append(f"{reference - sessions[('func', corner)]['top_mean']:+.1f}")
            clock_rows.append(row)
        leg_rows = []
        below = []
        for group in groups:
            for name in slices:
                records = rows.get((id(group), name), [])
                if not records:
                    continue
                timed = [record for record in records if record["mode"] is not None]
                row = [group["label"], SHORT[group["direction"]], name, len(records),
                       f"{max(r['R'] for r in records) / 1000:.2f}", f"{max(r['C'] for r in records):.1f}"]
                if not timed:
                    leg_rows.append(row + ["", "", "", "", "", "untimed"])
                    continue
                late = min(timed, key=lambda r: r["late"])
                early = min(timed, key=lambda r: r["early"])
                row += [f"{max(r['wire'] for r in timed):.1f}", f"{max(r['slew'] for r in timed):.1f}",
                        f"{max(r['part'] for r in timed):.1f}", f"{late['late']:.1f}", f"{early['early']:.1f}",
                        ",".join(sorted({r["mode"] for r in timed}))]
                leg_rows.append(row)
                if late["late"] < 0 or early["early"] < 0:
                    below.append(f"{group['label']} {group['direction']} {name}: late {late['late']:.1f} ps"
                                 f" ({late['port']} at {late['late_corner']}), early {early['early']:.1f} ps"
                                 f" ({early['port']} at {early['early_corner']})")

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
        lines = []
        for name, header, body in (
                ("pins", ["Interface", "Dir", "Ports", "Pins", "Max (ps)", "Min (ps)"], pin_rows),
                ("clocks", clock_header, clock_rows),
                ("clock pins", ["Corner", "clk to AXI setup", "clk to AXI hold", "AXI to clk setup",
                                "AXI to clk hold", "AXI pin later by", "AXI pin earlier by"], skew_rows),
                ("legs", ["Interface", "Dir", "Slice", "Pins", "R (kOhm)", "C (fF)", "Wire (ps)",
                          "Slew (ps)", "Top (ps)", "Late (ps)", "Early (ps)", "Mode"], leg_rows)):
            lines += [f".. site legs table: {name}, run {args.run}", ""]
            lines += simple_table(header, body)
            lines += [""]
        text = "\n".join(lines) + "\n"
        sys.stdout.write(text)
        if args.out:
            args.out.write_text(text)
        if untimed:
            progress(f"pins with no timed path: {' '.join(sorted(untimed))}")
        if below:
            progress(f"{len(below)} of {len(leg_rows)} rows below zero margin:")
            for entry in below:
                progress(f"  {entry}")
            return 1
        progress("every timed pin keeps its budget at every site")
        return 0
    except Unreadable as error:
        progress(f"cannot make the tables: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
