#!/usr/bin/env python3
"""Job file of the equivalence checker for one placed level."""
import sys

level, clocks, wall, threads = sys.argv[1:5]
libraries = sys.argv[5:]
boxes = level == "restharrow_hat"

# golden and candidate, with the black boxes' ports where the top has them
reference = "['in/ref.v', 'in/ref.v.boxes']" if boxes else "['in/ref.v']"
candidate = "['in/net.v', 'in/ref.v.boxes']" if boxes else "['in/net.v']"
clock_list = ", ".join(f"'{name}'" for name in clocks.split())
library_list = ", ".join(f"'{name}'" for name in libraries)

print(f"input_paths:\n  - {reference}\n  - {candidate}")
print(f"verilog_design1_top: '{level}'")
print(f"verilog_design2_top: '{level}'")
print(f"liberty_files: [{library_list}]")
print("mode: replace")
print("golden_x: free")
print("coarse_cells: true")
print(f"clock: [{clock_list}]")
print("constants: {scan_en: 0}")
if len(clocks.split()) > 1:
    print("control_rule: off")
print("hints: ['in/stages']")
print(f"threads: {threads}")
print(f"budget_wall_s: {wall}")
print("report_json: 'report.json'")
