#!/usr/bin/env python3
# =============================================================================
# handshake_reset.py    Register handshake under a reset of one side
# =============================================================================
"""Usage: handshake_reset.py RTL [--work DIR] [--jobs N] [--seed N]

RTL is a folder holding the block's RTL, and --seed picks the gate delays.
Each case moves its reset over every 0.25 ns from 25 ns before the edge
that it names to 25 ns after it. Exit status 1 lists every miss, and 2
means that the simulation could not run.
"""

import argparse
import concurrent.futures
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# Case, the reset that it pulses, and what its edge is
CASES = [
    ("core_reset_request", "rst_n", "pclk edge at which the slave raises the request"),
    ("apb_reset_take", "presetn", "core_clk edge at which the core side takes the request"),
    ("core_reset_response", "rst_n", "pclk edge at which the slave takes the response"),
]
OFFSETS = [step * 0.25 for step in range(-100, 101)]

# Range of a gate's delay in ns, by unit. The longest path of each unit then
# takes less than half of its clock period.
GATE_DELAYS = {
    "apb_slave": (0.1, 1.0),
    "apb_register_file": (0.05, 0.35),
    "reset_control": (0.05, 0.35),
}
GATES = "BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX"

parser = argparse.ArgumentParser()
parser.add_argument("rtl")
parser.add_argument("--work", default="build/handshake_reset")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

work = arguments.work
os.makedirs(work, exist_ok=True)
started = time.time()
for tool in ("yosys", "iverilog", "vvp"):
    if not shutil.which(tool):
        print(f"ERROR {tool} is not installed")
        sys.exit(2)
sources = sorted(glob.glob(os.path.join(arguments.rtl, "*.sv")))
if not sources:
    print(f"ERROR no RTL in {arguments.rtl}")
    sys.exit(2)

# -----------------------------------------------------------------------------
# Gate netlists
# -----------------------------------------------------------------------------
# A zero-delay simulation shows every flop an asynchronous reset at the same
# instant. Each unit is therefore synthesised into generic gates, and every
# gate is given its own delay, so that the flops behind one assertion see it
# at different times, as they do in a layout.
script = []
for unit in GATE_DELAYS:
    script += [
        "design -reset",
        f"read_slang -D SYNTHESIS --ignore-assertions --top {unit} {' '.join(sources)}",
        f"synth -flatten -top {unit}",
        "dfflegalize -cell $_DFF_P_ x -cell $_DFF_PN0_ x -cell $_DFF_PN1_ x",
        "abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX",
        "opt_clean",
        f"write_verilog -noattr -noexpr {work}/{unit}_gates.v",
    ]
with open(os.path.join(work, "synthesis.ys"), "w") as out:
    out.write("\n".join(script) + "\n")
with open(os.path.join(work, "synthesis.log"), "w") as log:
    status = subprocess.run(["yosys", "-m", "slang", "-s", os.path.join(work, "synthesis.ys")],
                            stdout=log, stderr=subprocess.STDOUT).returncode
if status:
    print(f"ERROR synthesis failed (status {status}), see {work}/synthesis.log")
    sys.exit(2)

generator = random.Random(arguments.seed)
netlists = []
for unit, (shortest, longest) in GATE_DELAYS.items():
    gates = 0
    lines = []
    for line in open(os.path.join(work, f"{unit}_gates.v")):
        match = re.match(rf"(\s*\\\$_(?:{GATES})_)(\s.*)", line)
        if match:
            delay = generator.uniform(shortest, longest)
            line = f"{match[1]} #(.DELAY({delay:.3f})){match[2]}\n"
            gates += 1
        lines.append(line)
    netlist = os.path.join(work, f"{unit}_delayed.v")
    with open(netlist, "w") as out:
        out.writelines(lines)
    netlists.append(netlist)
    print(f"{unit}: {gates} gates of {shortest} to {longest} ns")


# -----------------------------------------------------------------------------
# Response error timing
# -----------------------------------------------------------------------------
# A flop's output follows its clock or reset after FLOP_DELAY, as in
# generic_cells.v.
FLOP_DELAY = 0.1


def longest_path(unit, source, pins):
    """Largest gate delay in ns from net source to a flop pin named in pins."""
    text = open(os.path.join(work, f"{unit}_delayed.v")).read()
    fanout = {}
    for match in re.finditer(r"\\\$_(\w+)_\s+(?:#\(\.DELAY\(([\d.]+)\)\)\s+)?\S+\s*(?:/\*.*?\*/)?\s*\((.*?)\);",
                             text, re.S):
        kind, delay, body = match[1], float(match[2] or 0.0), match[3]
        ports = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.M))
        for pin, net in ports.items():
            if kind.startswith("DFF"):
                if pin in pins:
                    fanout.setdefault(net, []).append((0.0, None))
            elif pin != "Y":
                fanout.setdefault(net, []).append((delay, ports["Y"]))
    for target, driver in re.findall(r"^\s*assign\s+([^{};=]+?)\s*=\s*([^{};']+?)\s*;", text, re.M):
        fanout.setdefault(driver, []).append((0.0, target))

    found = {}

    def arrival(net):
        if net not in found:
            found[net] = None
            delays = []
            for delay, output in fanout.get(net, []):
                rest = 0.0 if output is None else arrival(output)
                if rest is not None:
                    delays.append(delay + rest)
            found[net] = max(delays) if delays else None
        return found[net]

    return arrival(source)


# The core reset reaches the register file's response error flag through its
# reset tree, and the flag's value reaches the slave's flops through the
# slave's logic. The read must end with apb_pslverr where the core reset
# falls at the register file at least this long before the edge at which the
# slave takes the response. One register file gate delay is the margin.
reset_tree = longest_path("apb_register_file", "reset_n", {"R"})
response_path = longest_path("apb_slave", "response_error", {"D"})
if reset_tree is None or response_path is None:
    print("ERROR the response error timing cannot be found in the gate netlists")
    sys.exit(2)
response_settle = reset_tree + FLOP_DELAY + response_path + GATE_DELAYS["apb_register_file"][1]
print(f"response error: reset tree {reset_tree:.3f} ns, slave path {response_path:.3f} ns, "
      f"apb_pslverr required {response_settle:.3f} ns after the core reset")

# -----------------------------------------------------------------------------
# Icarus build
# -----------------------------------------------------------------------------
simulation = os.path.join(work, "handshake.vvp")
build = ["iverilog", "-g2012", "-s", "handshake_tb", "-o", simulation,
         os.path.join(HERE, "handshake_tb.sv"), os.path.join(HERE, "generic_cells.v")] + netlists
with open(os.path.join(work, "build.log"), "w") as log:
    status = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode
if status:
    print(f"ERROR Icarus build failed (status {status}), see {work}/build.log")
    sys.exit(2)


def simulate(case, reset_at=None):
    """One run, as its log text; a run without END has failed."""
    command = ["vvp", "-n", simulation, f"+case={case}", f"+response_settle={response_settle:.3f}"]
    name = f"{case}_reference"
    if reset_at is not None:
        command.append(f"+reset_at={reset_at:.3f}")
        name = f"{case}_{reset_at:.3f}"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "FAIL the simulation timed out after 120 s\n"
    with open(os.path.join(work, "runs", f"{name}.log"), "w") as out:
        out.write(text)
    if not re.search(r"^END ", text, re.M):
        text += "FAIL the simulation ended without its report\n"
    return text


def ranges(values):
    """Consecutive offsets as (first, last) pairs."""
    spans = []
    for value in values:
        if spans and abs(value - spans[-1][1] - 0.25) < 1e-6:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return spans


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
os.makedirs(os.path.join(work, "runs"), exist_ok=True)
misses = []
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    references = {case: pool.submit(simulate, case) for case, _, _ in CASES}
    edges = {}
    for case, reset, description in CASES:
        text = references[case].result()
        edge = re.search(r"^EDGE (\S+)", text, re.M)
        failed = re.findall(r"^FAIL (.*)", text, re.M)
        if failed or not edge or float(edge[1]) < 0.0:
            misses.append(case)
            reason = failed[0] if failed else "its edge was not seen"
            print(f"FAIL {case}: the run without a reset fails, {reason}")
            continue
        edges[case] = float(edge[1])
    trials = {(case, offset): pool.submit(simulate, case, edges[case] + offset)
              for case, _, _ in CASES if case in edges for offset in OFFSETS}

    for case, reset, description in CASES:
        if case not in edges:
            continue
        failed = {}
        required = []
        for offset in OFFSETS:
            text = trials[case, offset].result()
            found = re.findall(r"^FAIL (.*)", text, re.M)
            if found:
                failed[offset] = found[0]
            if re.search(r"^REQUIRED ", text, re.M):
                required.append(offset)
        print(f"{case}: {reset} falls around the {description}, at {edges[case]:.3f} ns")
        for first, last in ranges(required):
            print(f"{case}: apb_pslverr required from {first:+.2f} to {last:+.2f} ns")
        span = f"{OFFSETS[0]:+.2f} to {OFFSETS[-1]:+.2f} ns"
        if not failed:
            print(f"PASS {case}: all {len(OFFSETS)} positions from {span}")
            continue
        misses.append(case)
        print(f"FAIL {case}: {len(failed)} of {len(OFFSETS)} positions from {span}")
        for first, last in ranges(sorted(failed)):
            print(f"  {first:+.2f} to {last:+.2f} ns: {failed[first]}")

print(f"FIGURE handshake_reset_seconds {time.time() - started:.0f}")
print(f"handshake resets: {'PASS' if not misses else 'FAIL'} on {arguments.rtl}")
sys.exit(1 if misses else 0)
