#!/usr/bin/env python3
# =============================================================================
# phase_split.py    Share of the core_clk high phase taken by the tree, per sink
# =============================================================================
#
# Reads the SDF that the switching simulation writes for one corner and
# walks the clock tree from the combining stage's output through buffers,
# inverters, delay cells and clock gates to every clock pin. For each sink
# it sums the fall-edge less the rise-edge delay (cells and wires, maximum
# values), which is what the tree adds to the high phase that the mux
# output carries. Sinks behind a clock gate and free sinks are reported
# apart. A report, not a check: the switching simulation judges the phases.

import argparse
import collections
import re
import sys

WIRE = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([\d.]+)::([\d.]+)\) \(([\d.]+)::([\d.]+)\)\)")
CELL = re.compile(r"\(CELLTYPE \"(\w+)\"\)\s*\(INSTANCE ([^)]*)\)\s*\(DELAY\s*\(ABSOLUTE\s*((?:\(IOPATH[^\n]*\n\s*)+)")
ARC = re.compile(r"\(IOPATH (?:\(posedge )?(\w+)\)? (\w+) \(([\d.]+)::([\d.]+)\) \(([\d.]+)::([\d.]+)\)\)")
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--root", default=r"u_clock\.u_combine\.u_cell.Y",
                        help="driver pin of core_clk as the SDF names it")
    args = parser.parse_args()

    text = open(args.sdf).read()
    fanout = collections.defaultdict(list)
    for match in WIRE.finditer(text):
        fanout[match.group(1)].append((match.group(2), float(match.group(4)), float(match.group(6))))
    cells = {}
    for match in CELL.finditer(text):
        arcs = {}
        for arc in ARC.finditer(match.group(3)):
            arcs.setdefault((arc.group(1), arc.group(2)), (float(arc.group(4)), float(arc.group(6))))
        cells[match.group(2)] = (match.group(1), arcs)
    if args.root not in fanout:
        sys.exit("phase_split: root pin %s not in %s" % (args.root, args.sdf))

    # Each entry carries the arrival of the edge that leaves the root rising
    # and of the one that leaves it falling, and whether the net is inverted
    sinks = collections.defaultdict(list)
    stack = [(args.root, 0.0, 0.0, False, False)]
    while stack:
        pin, rise, fall, inverted, gated = stack.pop()
        for load, wire_rise, wire_fall in fanout.get(pin, []):
            inst, load_pin = load.rsplit(".", 1)
            at_rise = rise + (wire_fall if inverted else wire_rise)
            at_fall = fall + (wire_rise if inverted else wire_fall)
            cell = cells.get(inst)
            if cell and PASSING.match(cell[0]) and load_pin in ("A", "CLK"):
                kind, arcs = cell
                output = "GCLK" if "slgcp" in kind else ("Y" if "inv" in kind else "X")
                if (load_pin, output) not in arcs:
                    sys.exit("phase_split: no %s to %s delay for %s" % (load_pin, output, inst))
                cell_rise, cell_fall = arcs[(load_pin, output)]
                inverting = "inv" in kind
                # The edge that left the root rising leaves this cell rising
                # unless the net after it is inverted
                out_inverted = inverted != inverting
                next_rise = at_rise + (cell_fall if out_inverted else cell_rise)
                next_fall = at_fall + (cell_rise if out_inverted else cell_fall)
                stack.append((inst + "." + output, next_rise, next_fall,
                              out_inverted, gated or "slgcp" in kind))
            elif not inverted:
                sinks["gated" if gated else "free"].append((at_fall - at_rise, load))
            else:
                sys.exit("phase_split: sink %s sees an inverted clock" % load)
    if not sinks:
        sys.exit("phase_split: no sink found below %s" % args.root)
    for kind in ("free", "gated"):
        shares = sorted(sinks[kind])
        if not shares:
            print("%-6s sinks 0" % kind)
            continue
        print("%-6s sinks %4d  high phase share %+.1f to %+.1f ps  (least at %s)"
              % (kind, len(shares), 1000 * shares[0][0], 1000 * shares[-1][0], shares[0][1]))


if __name__ == "__main__":
    main()
