#!/usr/bin/env python3
"""Scan shift simulation of one level."""
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

HEADER = re.compile(r"^chain (\S+) clock (\S+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+)$")
MEMBER = re.compile(r"^  (\S+) (\S+)$")
FOOTER = re.compile(r"^end (\S+)$")

# Every scan flop of the kit has only QN, so each stage inverts.
INVERTING_MASTERS = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")

CELL_FLAVOURS = ("L", "SL")

RESULT = re.compile(r"^SCAN chain (\d+) in (\d+) out (\d+) length (\d+) invert (\d) measured (\d+) "
                    r"mismatches (\d+) first (\d+)$")


class Chain:
    def __init__(self, name, clock, in_bit, out_bit, length, source):
        self.name = name
        self.clock = clock
        self.in_bit = in_bit
        self.out_bit = out_bit
        self.length = length
        self.source = source
        self.members = []

    def inverting(self):
        return sum(1 for _, master in self.members if INVERTING_MASTERS.match(master)) % 2


def read_listing(path, clocks, problems):
    chains = []
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        header = HEADER.match(line)
        member = MEMBER.match(line)
        footer = FOOTER.match(line)
        if header and chain is None:
            name, clock, in_bit, out_bit, length = header.groups()
            chain = Chain(name, clock, int(in_bit), int(out_bit), int(length), where)
            if clock not in clocks:
                problems.append(f"{where}: chain {name} on clock {clock}, not one of {', '.join(clocks)}")
        elif member and chain is not None:
            instance, master = member.groups()
            if not INVERTING_MASTERS.match(master):
                problems.append(f"{where}: {instance} is a {master}, not a scan flop")
            chain.members.append((instance, master))
        elif footer and chain is not None and footer.group(1) == chain.name:
            if len(chain.members) != chain.length:
                problems.append(f"{where}: chain {chain.name} lists {len(chain.members)} flops "
                                f"under length {chain.length}")
            chains.append(chain)
            chain = None
        else:
            problems.append(f"{where}: unparsed line: {line.strip()}")
    if chain is not None:
        problems.append(f"{path}: chain {chain.name} has no end line")
    return chains


def through_slices(slice_chains, slices):
    # The chain on a slice's scan_in[c] runs from the top's scan_in[4k+c] in
    # slice k, with four chains a slice.
    width = len(slice_chains)
    chains = []
    for index in range(slices):
        for inner in slice_chains:
            chain = Chain(f"u_slice_{index}/{inner.name}", inner.clock, width * index + inner.in_bit,
                          width * index + inner.out_bit, inner.length, inner.source)
            chain.members = inner.members
            chains.append(chain)
    return chains


def check_ports(chains, ports, problems):
    for direction, key in (("scan_in", "in_bit"), ("scan_out", "out_bit")):
        owners = {}
        for chain in chains:
            bit = getattr(chain, key)
            if bit >= ports:
                problems.append(f"{chain.source}: chain {chain.name} on {direction}[{bit}], "
                                f"beyond the {ports} ports")
            owners.setdefault(bit, []).append(chain.name)
        for bit in range(ports):
            names = owners.get(bit, [])
            if not names:
                problems.append(f"{direction}[{bit}]: no chain listed")
            elif len(names) > 1:
                problems.append(f"{direction}[{bit}]: chains {', '.join(names)} share it")


def write_cells(kit, folder):
    # The kit models RVT cells only, with the fill, decap and tap cells as
    # empty modules. LVT and SLVT copies differ in the module names alone, and
    # their primitives are skipped by the kit's own guards.
    folder.mkdir(parents=True, exist_ok=True)
    sources = sorted(Path(kit).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(kit) / "empty.v"]
    missing = [str(source) for source in sources if not source.is_file()]
    if len(sources) < 2 or missing:
        raise FileNotFoundError(f"no cell models in {kit} {' '.join(missing)}")
    files = list(sources)
    for flavour in CELL_FLAVOURS:
        for source in sources:
            copy = folder / f"{source.stem}_{flavour}.v"
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text())
            if not copy.exists() or copy.read_text() != text:
                copy.write_text(text)
            files.append(copy)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("attribution_slice", "restharrow_hat"))
    parser.add_argument("--listing", required=True, help="chain listing of the level")
    parser.add_argument("--slice-listing", help="chain listing of the slice, at the top")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--ports", type=int, required=True, help="width of scan_in and scan_out")
    parser.add_argument("--clocks", default="clk", help="clock ports, comma separated")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--harness", default="tb/scan_shift_tb.sv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command, with {list} for the argument file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and the run")
    arguments = parser.parse_args()

    start = time.monotonic()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    clocks = arguments.clocks.split(",")
    problems = []
    level = arguments.level

    # read the listings, the level's own first
    chains = []
    if Path(arguments.listing).is_file():
        chains = read_listing(arguments.listing, clocks, problems)
        print(f"scan-shift: {arguments.listing}: {len(chains)} chains")
    else:
        problems.append(f"{arguments.listing}: missing listing")
    if arguments.slice_listing:
        if Path(arguments.slice_listing).is_file():
            slice_chains = read_listing(arguments.slice_listing, ["clk"], problems)
            listed = {chain.in_bit for chain in chains}
            through = [chain for chain in through_slices(slice_chains, arguments.slices)
                       if chain.in_bit not in listed]
            chains += through
            print(f"scan-shift: {arguments.slice_listing}: {len(slice_chains)} chains in each of "
                  f"{arguments.slices} slices, {len(through)} taken")
        else:
            problems.append(f"{arguments.slice_listing}: missing listing")
    check_ports(chains, arguments.ports, problems)
    chains = [chain for chain in chains if chain.in_bit < arguments.ports and chain.out_bit < arguments.ports]

    # check the inputs
    missing = [path for path in arguments.netlist + arguments.model + [arguments.harness]
               if not Path(path).is_file()]
    for path in missing:
        problems.append(f"{path}: missing file")
    if missing or not chains:
        for problem in problems:
            print(f"scan-shift: {problem}")
        print(f"scan-shift {level}: FAIL (nothing simulated)")
        return 1

    # write the chain table and the argument file
    table = out / "chains.hex"
    with table.open("w") as handle:
        handle.write(f"// {level}: input bit, output bit, length, polarity\n")
        for chain in chains:
            handle.write(f"{chain.in_bit:02x} {chain.out_bit:02x} {chain.length:08x} {chain.inverting():x}"
                         f"  // {chain.name}\n")
    cells = write_cells(arguments.cells, out / "cells")
    argument_file = out / "sim.f"
    lines = [f"-GPORTS={arguments.ports}"]
    if level == "restharrow_hat":
        lines.append("-DSCAN_TOP")
    lines += [f"-v {path}" for path in cells]
    lines += arguments.model + arguments.netlist + [arguments.harness]
    lines += ["--top scan_shift_tb", f"+chains={table}", f"+chain_count={len(chains)}",
              f"+seed={arguments.seed}"]
    argument_file.write_text("\n".join(lines) + "\n")

    # build and run, showing the harness's progress
    command = arguments.simulator.replace("{list}", shlex.quote(str(argument_file)))
    log_path = out / "sim.log"
    print(f"scan-shift: simulating {len(chains)} chains of {level}, log {log_path}")
    results = {}
    with log_path.open("w") as log, subprocess.Popen(command, shell=True, stdout=subprocess.PIPE,
                                                      stderr=subprocess.STDOUT, text=True,
                                                      start_new_session=True) as process:
        watchdog = threading.Timer(arguments.timeout, os.killpg, (process.pid, signal.SIGKILL))
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            result = RESULT.match(line)
            if result:
                results[int(result.group(1))] = [int(value) for value in result.groups()[1:]]
            elif line == "SCAN PASS":
                print("scan-shift: harness PASS", flush=True)
            elif line.startswith("SCAN "):
                print(f"scan-shift: {line[5:]}", flush=True)
        code = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        problems.append(f"simulator stopped after {arguments.timeout} s")
    elif code != 0:
        problems.append(f"simulator exit {code} (see {log_path})")

    # one line a chain
    passed = 0
    for index, chain in enumerate(chains):
        polarity = "inverting" if chain.inverting() else "same polarity"
        if index not in results:
            problems.append(f"chain {chain.name}: no result")
            print(f"scan-shift: {chain.name:24} scan_in[{chain.in_bit}] -> scan_out[{chain.out_bit}] "
                  f"{chain.clock} length {chain.length} {polarity}: NO RESULT")
            continue
        in_bit, out_bit, length, invert, measured, mismatches, first = results[index]
        good = (in_bit, out_bit, length, invert) == (chain.in_bit, chain.out_bit, chain.length,
                                                      chain.inverting())
        good = good and mismatches == 0 and measured == chain.length
        verdict = "PASS" if good else f"FAIL ({mismatches} wrong bits from clock {first})"
        if good:
            passed += 1
        print(f"scan-shift: {chain.name:24} scan_in[{chain.in_bit}] -> scan_out[{chain.out_bit}] "
              f"{chain.clock} length {chain.length} measured {measured} {polarity}: {verdict}")

    for problem in problems:
        print(f"scan-shift: {problem}")
    flops = sum(chain.length for chain in chains)
    seconds = time.monotonic() - start
    failed = passed != len(chains) or problems
    print(f"scan-shift {level}: {'FAIL' if failed else 'PASS'} ({passed} of {len(chains)} chains, "
          f"{flops} flops, {len(problems)} other faults, {seconds:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
