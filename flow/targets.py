#!/usr/bin/env python3
# Target checks of the final layouts

import argparse
import glob
import os
import re
import sys

SLICE_MASTER = "attribution_slice"

# The specification holds SLVT cells to 32% of all cells, in its section
# Floorplan. No settings file carries it, because no stage uses it.
SLVT_LIMIT_PCT = 32.0

# top-level DEF sections that no check here reads
SKIPPED_SECTIONS = {
    "VIAS", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "GROUPS",
    "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "FILLS", "SCANCHAINS", "STYLES", "SLOTS",
}
SKIPPED_STATEMENTS = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID", "TECHNOLOGY",
    "HISTORY", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE",
}
ROTATED = {"E", "W", "FE", "FW"}


class TargetError(Exception):
    pass


def say(text):
    print(f"targets: {text}", flush=True)


def read_settings(path, names):
    if not os.path.isfile(path):
        raise TargetError(f"no settings file {path}")
    values = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+([-+0-9.eE]+)\s*$", line)
            if match and match.group(1) in names:
                values[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        raise TargetError(f"{path} sets no {', '.join(missing)}")
    return values


# Read each master's class and size, and each site's size, in um.
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise TargetError(f"no LEF file {path}")
        kind = None
        name = None
        entry = {}
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) >= 2 and name is None:
                    kind, name, entry = words[0], words[1], {}
                elif name is not None and words[0] == "CLASS":
                    entry["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name is not None and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    entry["size"] = (float(words[1]), float(words[3].rstrip(";")))
                elif name is not None and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    if "size" not in entry:
                        raise TargetError(f"{path}: {kind} {name} has no SIZE")
                    if kind == "SITE":
                        sites[name] = entry["size"]
                    else:
                        found = (entry.get("class", "CORE"), *entry["size"])
                        if name in masters and masters[name] != found:
                            raise TargetError(f"{path}: {name} differs from an earlier LEF")
                        masters[name] = found
                    name = None
    return masters, sites


def kind_of(lef_class):
    words = lef_class.split()
    if words[0] == "BLOCK":
        return "macro"
    if words[0] == "ENDCAP" or words[1:2] == ["WELLTAP"]:
        return "tap"
    if words[1:2] == ["SPACER"]:
        return "fill"
    if words[0] == "CORE":
        return "cell"
    return "other"


# join lines into one statement that ends with ';'
def read_statement(lines, index, path):
    first = index
    while index < len(lines):
        index += 1
        if lines[index - 1].rstrip().endswith(";"):
            return " ".join(lines[first:index]).split(), index
    raise TargetError(f"{path}:{first + 1}: statement without ';'")


def read_def(path, with_nets=False):
    if not os.path.isfile(path):
        raise TargetError(f"no DEF file {path}")
    say(f"reading {path}")
    with open(path) as source:
        lines = source.read().split("\n")
    design = {"path": path, "rows": [], "components": [], "units": None, "die": None, "nets": []}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not words or words[0].startswith("#"):
            index += 1
            continue
        keyword = words[0]
        if keyword == "END" and words[1:2] == ["DESIGN"]:
            break
        if keyword in SKIPPED_SECTIONS or (keyword == "NETS" and not with_nets):
            end = f"END {keyword}"
            index += 1
            while index < len(lines) and lines[index].strip() != end:
                index += 1
            if index == len(lines):
                raise TargetError(f"{path}: section {keyword} has no {end}")
            index += 1
        elif keyword == "COMPONENTS":
            index = read_components(lines, index, design)
        elif keyword == "NETS":
            index = read_nets(lines, index, design)
        elif keyword in SKIPPED_STATEMENTS or keyword in ("UNITS", "DIEAREA", "ROW"):
            statement, index = read_statement(lines, index, path)
            if keyword == "UNITS":
                design["units"] = int(statement[3])
            elif keyword == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(statement))
                design["die"] = [(int(x), int(y)) for x, y in points]
            elif keyword == "ROW":
                design["rows"].append(read_row(statement, path))
        else:
            raise TargetError(f"{path}:{index + 1}: unparsed DEF section {keyword}")
    if design["units"] is None or not design["die"]:
        raise TargetError(f"{path}: no UNITS or DIEAREA")
    if len(design["die"]) == 2:
        (x0, y0), (x1, y1) = design["die"]
        design["die"] = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return design


def read_row(words, path):
    # ROW name site x y orient [DO nx BY ny [STEP sx sy]] ;
    try:
        row = {"site": words[2], "x": int(words[3]), "y": int(words[4]), "nx": 1, "ny": 1, "sx": 0, "sy": 0}
        if "DO" in words:
            at = words.index("DO")
            row["nx"], row["ny"] = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            row["sx"], row["sy"] = int(words[at + 1]), int(words[at + 2])
    except (IndexError, ValueError):
        raise TargetError(f"{path}: unparsed ROW {' '.join(words)}")
    return row


def read_components(lines, index, design):
    path = design["path"]
    header = lines[index].split()
    expected = int(header[1])
    index += 1
    entry = []
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if line == "END COMPONENTS":
            break
        if not line:
            continue
        entry.extend(line.split())
        if not line.endswith(";"):
            continue
        design["components"].append(read_component(entry, path, index))
        entry = []
    else:
        raise TargetError(f"{path}: COMPONENTS has no END COMPONENTS")
    if entry or len(design["components"]) != expected:
        raise TargetError(f"{path}: COMPONENTS {expected} holds {len(design['components'])} entries")
    return index


# keep the pins of each net, without its wiring
def read_nets(lines, index, design):
    path = design["path"]
    expected = int(lines[index].split()[1])
    index += 1
    entry = []
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if line == "END NETS":
            break
        entry.append(line)
        if not line.endswith(";"):
            continue
        text = " ".join(entry)
        if not text.startswith("- "):
            raise TargetError(f"{path}:{index}: unparsed net {text[:60]}")
        connections = text.split(" + ")[0]
        design["nets"].append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
        entry = []
    else:
        raise TargetError(f"{path}: NETS has no END NETS")
    if len(design["nets"]) != expected:
        raise TargetError(f"{path}: NETS {expected} holds {len(design['nets'])} entries")
    return index


def read_component(words, path, line):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise TargetError(f"{path}:{line}: unparsed component {' '.join(words[:6])}")
    component = {"name": words[1], "master": words[2], "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
    at = 3
    while at < len(words) - 1:
        if words[at] != "+":
            raise TargetError(f"{path}:{line}: unparsed component {words[1]} at '{words[at]}'")
        option = words[at + 1]
        if option in ("PLACED", "FIXED", "COVER"):
            if words[at + 2] != "(" or words[at + 5] != ")":
                raise TargetError(f"{path}:{line}: unparsed location of {words[1]}")
            component.update(status=option, x=int(words[at + 3]), y=int(words[at + 4]), orient=words[at + 6])
            at += 7
        elif option == "UNPLACED":
            at += 2
        elif option in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            at += 3
        elif option in ("HALO", "ROUTEHALO", "PROPERTY", "GENERATE"):
            at += 2
            while at < len(words) - 1 and words[at] != "+":
                at += 1
        else:
            raise TargetError(f"{path}:{line}: unknown option + {option} of {words[1]}")
    return component


# sort the components by kind and add their boxes in um
def classify(design, masters):
    unit = design["units"]
    unknown = sorted({component["master"] for component in design["components"] if component["master"] not in masters})
    if unknown:
        shown = ", ".join(unknown[:5])
        raise TargetError(f"{design['path']}: {len(unknown)} masters in no LEF ({shown})")
    for component in design["components"]:
        lef_class, width, height = masters[component["master"]]
        component["kind"] = kind_of(lef_class)
        if component["kind"] == "other":
            raise TargetError(f"{design['path']}: {component['name']} is a {component['master']} of class {lef_class}")
        if component["orient"] in ROTATED:
            width, height = height, width
        x0 = component["x"] / unit
        y0 = component["y"] / unit
        component["box"] = (x0, y0, x0 + width, y0 + height)
        component["area"] = width * height


def row_box(row, sites, unit, path):
    if row["site"] not in sites:
        raise TargetError(f"{path}: row site {row['site']} is in no LEF")
    width, height = sites[row["site"]]
    x0 = row["x"] / unit
    y0 = row["y"] / unit
    x1 = x0 + (row["nx"] - 1) * row["sx"] / unit + width
    y1 = y0 + (row["ny"] - 1) * row["sy"] / unit + height
    return (x0, y0, x1, y1)


def slvt_counts(design):
    cells = [component["master"] for component in design["components"] if component["kind"] == "cell"]
    return sum(1 for master in cells if master.endswith("_SL")), len(cells)


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def check_slice(arguments, masters, sites):
    failures = []
    settings = read_settings(arguments.slice_settings,
                             ["utilization", "utilization_tolerance", "placed_utilization_limit", "core_margin"])

    # core from the rows, held to the die less the margin
    final = read_def(arguments.slice_def)
    classify(final, masters)
    boxes = [row_box(row, sites, final["units"], final["path"]) for row in final["rows"]]
    if not boxes:
        raise TargetError(f"{final['path']}: no rows")
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))
    die_x1 = max(x for x, _ in final["die"]) / final["units"]
    die_y1 = max(y for _, y in final["die"]) / final["units"]
    margin = settings["core_margin"]
    planned = (margin, margin, die_x1 - margin, die_y1 - margin)
    if any(abs(a - b) > 0.001 for a, b in zip(core, planned)):
        shown = " ".join(f"{value:.3f}" for value in core)
        raise TargetError(f"{final['path']}: the rows span {shown} um, not the core that a margin of {margin} um leaves")
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    say(f"slice core {core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2")

    # Leave out the tie cells that hold the scan inputs low until the chains
    # are stitched, because the floorplan sizes the core without them.
    scan = read_def(arguments.scan_def, with_nets=True)
    classify(scan, masters)
    tie_lows = {c["name"] for c in scan["components"] if masters[c["master"]][0] == "CORE TIELOW"}
    scan_ties = set()
    for pins in scan["nets"]:
        ties = {inst for inst, _ in pins if inst in tie_lows}
        if ties and all(inst in ties or pin == "SI" for inst, pin in pins):
            scan_ties |= ties
    tie_area = sum(c["area"] for c in scan["components"] if c["name"] in scan_ties)

    # outline utilization, before placement repair
    outline = {kind: sum(c["area"] for c in scan["components"] if c["kind"] == kind) for kind in ("cell", "tap", "macro")}
    outline["cell"] -= tie_area
    outline_pct = share(sum(outline.values()), core_area)
    target = settings["utilization"]
    tolerance = settings["utilization_tolerance"]
    verdict = "PASS" if abs(outline_pct - target) <= tolerance else "FAIL"
    say(f"{verdict} slice outline utilization {outline_pct:.2f}% (cells {outline['cell']:.1f}, taps {outline['tap']:.1f}, "
        f"macros {outline['macro']:.1f} um2 before placement repair, {len(scan_ties)} scan input ties of "
        f"{tie_area:.1f} um2 left out), target {target:.1f} +- {tolerance:.1f}%")
    if verdict == "FAIL":
        failures.append("slice outline utilization")

    # final utilization, without fill and decap
    placed = {kind: sum(c["area"] for c in final["components"] if c["kind"] == kind) for kind in ("cell", "tap", "macro", "fill")}
    placed_pct = share(placed["cell"] + placed["tap"] + placed["macro"], core_area)
    limit = settings["placed_utilization_limit"]
    verdict = "PASS" if placed_pct <= limit else "FAIL"
    say(f"{verdict} slice final utilization {placed_pct:.2f}% (cells {placed['cell']:.1f}, taps {placed['tap']:.1f}, "
        f"macros {placed['macro']:.1f} um2, fill and decap {placed['fill']:.1f} um2 left out), limit {limit:.1f}%")
    if verdict == "FAIL":
        failures.append("slice final utilization")

    # SLVT share of the slice
    slvt, cells = slvt_counts(final)
    verdict = "PASS" if share(slvt, cells) <= SLVT_LIMIT_PCT else "FAIL"
    say(f"{verdict} slice SLVT share {share(slvt, cells):.2f}% ({slvt} of {cells} cells), limit {SLVT_LIMIT_PCT:.0f}%")
    if verdict == "FAIL":
        failures.append("slice SLVT share")
    return failures


def check_top(arguments, masters, sites, slice_counts):
    failures = []
    settings = read_settings(arguments.top_settings, ["channel_width_max"])
    widest = settings["channel_width_max"]
    top = read_def(arguments.top_def)
    classify(top, masters)
    unit = top["units"]
    die_width = max(x for x, _ in top["die"]) / unit
    die_height = max(y for _, y in top["die"]) / unit
    notch_y = die_height / 2

    # channels between neighbouring slices, as the floorplan check finds them
    slices = {c["name"]: c["box"] for c in top["components"] if c["master"] == SLICE_MASTER}
    if not slices:
        raise TargetError(f"{top['path']}: no {SLICE_MASTER} instance")
    unplaced = [c["name"] for c in top["components"] if c["master"] == SLICE_MASTER and c["status"] == "UNPLACED"]
    if unplaced:
        raise TargetError(f"{top['path']}: {', '.join(unplaced)} not placed")
    channels = []
    for a, (ax0, ay0, ax1, ay1) in sorted(slices.items()):
        for b, (bx0, by0, bx1, by1) in sorted(slices.items()):
            gap = None
            if bx0 >= ax1 and by0 < ay1 and by1 > ay0:
                gap = bx0 - ax1
            if by0 >= ay1 and bx0 < ax1 and bx1 > ax0:
                gap = by0 - ay1
            if a != b and gap is not None and gap <= 3 * widest:
                channels.append((f"{a} to {b}", gap))

    # The channel beside the branch runs from the north slices to the first
    # row of the branch.
    north = [box for box in slices.values() if box[3] > notch_y]
    if north:
        north_x1 = max(box[2] for box in north)
        north_y0 = min(box[1] for box in north)
        rows = [row_box(row, sites, unit, top["path"]) for row in top["rows"]]
        branch_x0 = min((box[0] for box in rows if box[1] >= north_y0), default=die_width)
        channels.append(("north slices to branch", branch_x0 - north_x1))

    if not channels:
        raise TargetError(f"{top['path']}: no channel between slices found")
    for name, gap in channels:
        verdict = "PASS" if 0 < gap <= widest else "FAIL"
        say(f"{verdict} channel {name} {gap:.3f} um")
        if verdict == "FAIL":
            failures.append(f"channel {name}")
    widest_seen = max(gap for _, gap in channels)
    say(f"{'FAIL' if any(f.startswith('channel') for f in failures) else 'PASS'} channels: {len(channels)}, widest "
        f"{widest_seen:.3f} um, limit {widest:.1f} um")

    # SLVT share of the top's own cells and of the assembled design
    slvt, cells = slvt_counts(top)
    verdict = "PASS" if share(slvt, cells) <= SLVT_LIMIT_PCT else "FAIL"
    say(f"{verdict} top SLVT share {share(slvt, cells):.2f}% ({slvt} of {cells} cells, slices left out), "
        f"limit {SLVT_LIMIT_PCT:.0f}%")
    if verdict == "FAIL":
        failures.append("top SLVT share")
    copies = len(slices)
    slice_slvt, slice_cells = slice_counts
    total_slvt = slvt + copies * slice_slvt
    total_cells = cells + copies * slice_cells
    verdict = "PASS" if share(total_slvt, total_cells) <= SLVT_LIMIT_PCT else "FAIL"
    say(f"{verdict} assembled SLVT share {share(total_slvt, total_cells):.2f}% ({total_slvt} of {total_cells} cells, "
        f"top and {copies} slices), limit {SLVT_LIMIT_PCT:.0f}%")
    if verdict == "FAIL":
        failures.append("assembled SLVT share")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the targets that the sign-off command does not measure.")
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--slice-def", default="build/attribution_slice/final.def")
    parser.add_argument("--scan-def", default="build/attribution_slice/scan.def")
    parser.add_argument("--top-def", default="build/restharrow_hat/final.def")
    parser.add_argument("--slice-lef", default="build/attribution_slice/views/attribution_slice.lef")
    parser.add_argument("--slice-settings", default="flow/attribution_slice/settings.tcl")
    parser.add_argument("--top-settings", default="flow/restharrow_hat/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR")
                        or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    try:
        lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "*.lef")))
        if not lefs:
            raise TargetError(f"no LEF files in {arguments.platform}/lef")
        if arguments.level == "top":
            lefs.append(arguments.slice_lef)
        masters, sites = read_lefs(lefs)
        say(f"{len(masters)} masters from {len(lefs)} LEF files")

        if arguments.level == "slice":
            failures = check_slice(arguments, masters, sites)
        else:
            # the assembled share needs the slice's counts
            slice_final = read_def(arguments.slice_def)
            classify(slice_final, masters)
            failures = check_top(arguments, masters, sites, slvt_counts(slice_final))
    except (TargetError, OSError, ValueError, IndexError) as error:
        say(f"FAIL {error}")
        sys.exit(2)

    if failures:
        say(f"{arguments.level}: {len(failures)} targets missed ({', '.join(failures)})")
        sys.exit(1)
    say(f"{arguments.level}: every target met")


if __name__ == "__main__":
    main()
