#!/usr/bin/env python3
"""Port slack of a timing model against a session of the netlist."""
import argparse
import re
import sys

HEADER = ("view", "corner", "mode", "reference")


class Unreadable(Exception):
    pass


def read_ports(path):
    header = {}
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 2 and words[0] in HEADER and words[0] not in header:
            header[words[0]] = words[1]
        elif len(words) == 5 and words[0] == "port" and words[1] not in ports and words[2] in ("input", "output", "bidirect"):
            slacks = []
            for word in words[3:]:
                if word == "none":
                    slacks.append(None)
                    continue
                try:
                    slacks.append(float(word))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: slack is not a number: '{word}'") from None
            ports[words[1]] = (words[2], *slacks)
        else:
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
    missing = [key for key in HEADER if key not in header]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    if not ports:
        raise Unreadable(f"{path}: no ports")
    return header, ports


# head3_record[16] and head5_valid fall in the groups head_record and head_valid
def group(port):
    return re.sub(r"^head\d+_", "head_", re.sub(r"\[\d+\]$", "", port))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="port slack of the model")
    parser.add_argument("--reference", required=True, help="port slack of the netlist or a flat session")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, in ps")
    parser.add_argument("--exception", action="append", default=[], help="port whose bound the model leaves out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        model_header, model = read_ports(args.model)
        reference_header, reference = read_ports(args.reference)
    except Unreadable as error:
        print(f"compare: FAIL {error}")
        return 1
    print(f"compare: {model_header['view']} against {reference_header['view']} at {model_header['corner']}")

    # the two files must time the same mode, corner and ports
    problems = []
    for key in ("corner", "mode", "reference"):
        if model_header[key] != reference_header[key]:
            problems.append(f"{key} {model_header[key]} against {reference_header[key]}")
    for port in sorted(set(model) ^ set(reference)):
        problems.append(f"{port} is in one file only")
    for port in args.exception:
        if port not in reference or reference[port][1] is None:
            problems.append(f"exception {port} is not a timed port")

    # difference of every port timed in both, model minus reference
    groups = {}
    compared = 0
    for port in sorted(set(model) & set(reference)):
        if port in args.exception:
            continue
        direction = reference[port][0]
        for index, check in ((1, "setup"), (2, "hold")):
            ours = model[port][index]
            theirs = reference[port][index]
            if (ours is None) != (theirs is None):
                problems.append(f"{port} {check}: {ours} against {theirs}")
                continue
            if ours is None:
                continue
            difference = ours - theirs
            compared += 1
            entry = groups.setdefault((group(port), direction), {"ports": set(), "setup": None, "hold": None})
            entry["ports"].add(port)
            if entry[check] is None or abs(difference) > abs(entry[check][0]):
                entry[check] = (difference, port, ours, theirs)
            if abs(difference) > args.tolerance:
                problems.append(f"{port} {check}: model {ours:.2f} ps, reference {theirs:.2f} ps, off by {difference:+.2f}")
    if compared == 0:
        problems.append("no port is timed in both files")

    # write the table by interface group
    lines = [f"model {args.model}", f"reference {args.reference}",
             f"corner {model_header['corner']} mode {model_header['mode']} reference {model_header['reference']}",
             f"tolerance {args.tolerance:.1f} ps", "",
             f"{'group':<18} {'dir':<6} {'ports':>5} {'setup':>8} {'hold':>8}  worst port"]
    largest = 0.0
    for (name, direction), entry in sorted(groups.items()):
        worst = max((entry[check] for check in ("setup", "hold") if entry[check]), key=lambda item: abs(item[0]))
        largest = max(largest, abs(worst[0]))
        figures = [f"{entry[check][0]:+8.2f}" if entry[check] else f"{'-':>8}" for check in ("setup", "hold")]
        lines.append(f"{name:<18} {direction:<6} {len(entry['ports']):>5} {figures[0]} {figures[1]}  {worst[1]}")
    untimed = [port for port in reference if port in model and reference[port][1:] == (None, None) == model[port][1:]]
    lines.append(f"untimed in both: {len(untimed)} ports ({' '.join(sorted({group(port) for port in untimed}))})")
    for port in args.exception:
        if port in reference and port in model:
            lines.append(f"not compared: {port}, model {model[port][1]} ps, reference {reference[port][1]} ps")
    lines += [""] + [f"problem: {problem}" for problem in problems]
    verdict = "FAIL" if problems else "PASS"
    lines.append(f"{verdict} {compared} slacks compared, largest difference {largest:.2f} ps, {len(problems)} problems")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    for problem in problems[:20]:
        print(f"compare: {problem}")
    print(f"compare: {verdict} {model_header['corner']}, {compared} slacks compared, "
          f"largest difference {largest:.2f} ps against {args.tolerance:.1f} ps, {len(problems)} problems, {args.out}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
