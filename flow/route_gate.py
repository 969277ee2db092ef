#!/usr/bin/env python3
"""Placed slack of both levels against the open items of signoff/pending."""
import re
import sys
from pathlib import Path

# where each level's placement log leaves its figures
PATTERNS = {
    "attribution_slice": {
        "setup": r"^place: wns (-?\d+(?:\.\d+)?) ps",
        "hold": r"^place: wns -?[\d.]+ ps, tns -?[\d.]+ ps, hold (-?\d+(?:\.\d+)?) ps",
    },
    "restharrow_hat": {
        "setup": r"^place: estimated from global routes, worst slack max (-?\d+(?:\.\d+)?)",
        "hold": r"^place: estimated from global routes, worst slack min (-?\d+(?:\.\d+)?)",
    },
}


def last_figure(text, pattern):
    found = re.findall(pattern, text, re.MULTILINE)
    return float(found[-1]) if found else None


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    build = Path(sys.argv[1] if len(sys.argv) > 1 else "build")
    pending = pending_keys(sys.argv[2] if len(sys.argv) > 2 else "signoff/pending")
    failures = 0
    for level, patterns in PATTERNS.items():
        log = build / level / "logs" / "place.log"
        if not log.exists():
            print(f"slack: {level}: no placement log at {log}")
            failures += 1
            continue
        text = log.read_text()
        for kind, pattern in patterns.items():
            figure = last_figure(text, pattern)
            key = f"placed_{kind}_{level}"
            if figure is None:
                print(f"slack: {level}: no {kind} figure in {log}")
                failures += 1
            elif figure >= 0:
                print(f"slack: {level}: {kind} {figure:.1f} ps, met")
            elif key in pending:
                print(f"slack: {level}: {kind} {figure:.1f} ps, listed as {key}")
            else:
                print(f"slack: {level}: {kind} {figure:.1f} ps, negative and not listed as {key}")
                failures += 1
    print(f"slack: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
