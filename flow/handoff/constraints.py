#!/usr/bin/env python3
"""Self-contained copy of one mode's constraints."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True, help="constraints of the mode, such as constraints/LEVEL/func.sdc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # put every project file that the mode sources in place of its source line
    lines = []
    included = []
    for line in open(args.mode).read().splitlines():
        found = re.fullmatch(r"source (constraints/\S+\.sdc)", line.strip())
        if found:
            path = found.group(1)
            lines += [f"# {path}"] + open(path).read().splitlines() + [f"# end of {path}"]
            included.append(path)
        else:
            lines.append(line)
    if not included:
        print(f"constraints: FAIL {args.mode} sources no project constraints")
        sys.exit(1)

    # The procedures of the port budgets belong to the sign-off
    # installation and stay a source line, so it is listed for the reader.
    sourced = [line.split()[1] for line in lines if line.startswith("source ")]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"constraints: {args.out} from {args.mode} and {' '.join(included)}; still sourced: {' '.join(sourced) or 'nothing'}")


if __name__ == "__main__":
    main()
