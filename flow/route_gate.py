#!/usr/bin/env python3
"""Routed slack, router markers and limits of both levels against signoff/pending."""
import re
import sys
from pathlib import Path

# where each level's logs leave their figures
FIGURES = {
    "setup": ("finish.log", r"^finish: extracted, wns (-?\d+(?:\.\d+)?) ps"),
    "hold": ("finish.log", r"^finish: extracted, wns -?[\d.]+ ps, tns -?[\d.]+ ps, hold (-?\d+(?:\.\d+)?) ps"),
    "markers": ("route.log", r"^route: (\d+) router markers after repair"),
    "eco_markers": ("eco.log", r"^eco: (\d+) router markers after repair"),
    "slew": ("finish.log", r"^finish: limits, (\d+) slew, \d+ capacitance and \d+ fanout violations"),
    "capacitance": ("finish.log", r"^finish: limits, \d+ slew, (\d+) capacitance and \d+ fanout violations"),
    "fanout": ("finish.log", r"^finish: limits, \d+ slew, \d+ capacitance and (\d+) fanout violations"),
}
COUNTS = ("markers", "eco_markers", "slew", "capacitance", "fanout")
LEVELS = ("attribution_slice", "restharrow_hat")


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
    for level in LEVELS:
        for kind, (log_name, pattern) in FIGURES.items():
            log = build / level / "logs" / log_name
            key = f"routed_{kind}_{level}"
            if not log.exists():
                print(f"gate: {level}: no log at {log}")
                failures += 1
                continue
            figure = last_figure(log.read_text(), pattern)
            if figure is None:
                print(f"gate: {level}: no {kind} figure in {log}")
                failures += 1
                continue
            met = figure == 0 if kind in COUNTS else figure >= 0
            unit = "" if kind in COUNTS else " ps"
            if met:
                print(f"gate: {level}: {kind} {figure:g}{unit}, met")
            elif key in pending:
                print(f"gate: {level}: {kind} {figure:g}{unit}, listed as {key}")
            else:
                print(f"gate: {level}: {kind} {figure:g}{unit}, not met and not listed as {key}")
                failures += 1
    print(f"gate: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
