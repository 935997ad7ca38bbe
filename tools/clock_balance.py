#!/usr/bin/env python3
# =============================================================================
# clock_balance.py    Duty balance of the core clock mux path
# =============================================================================

import argparse
import os
import re
import sys

# -----------------------------------------------------------------------------
# Corners and chains
# -----------------------------------------------------------------------------

CORNERS = [
    ("slow", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    ("typ",  "sg13g2_stdcell_typ_1p20V_25C.lib"),
    ("fast", "sg13g2_stdcell_fast_1p32V_m40C.lib"),
]

# Stage: instance, cell, input pin, output pin, other load on the output net (pF).
# The test mux also clocks the seven flops of its reference domain.
REFERENCE_FLOPS = 7 * 0.0026

CHAINS = {
    "built": {
        "pri": [
            ("u_pri_test_mux", "sg13g2_mux2_2",  "A0",  "X",    REFERENCE_FLOPS),
            ("u_pri_gate",     "sg13g2_slgcp_1", "CLK", "GCLK", 0.0),
            ("u_pri_invert",   "sg13g2_nand2_1", "A",   "Y",    0.0),
            ("u_combine",      "sg13g2_nand2_2", "A",   "Y",    0.0),
        ],
        "red": [
            ("u_red_test_mux", "sg13g2_mux2_2",  "A0",  "X",    REFERENCE_FLOPS),
            ("u_red_gate",     "sg13g2_slgcp_1", "CLK", "GCLK", 0.0),
            ("u_red_invert",   "sg13g2_nand2_1", "A",   "Y",    0.0),
            ("u_combine",      "sg13g2_nand2_2", "B",   "Y",    0.0),
        ],
    },
    "or": {
        "pri": [
            ("test mux",       "sg13g2_mux2_2",  "A0",  "X",    REFERENCE_FLOPS),
            ("clock gate",     "sg13g2_slgcp_1", "CLK", "GCLK", 0.0),
            ("or",             "sg13g2_or2_2",   "A",   "X",    0.0),
        ],
    },
}

# -----------------------------------------------------------------------------
# Liberty reading
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def cell_text(library, cell):
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), library)
    if start is None:
        sys.exit("clock_balance: cell %s not in the library" % cell)
    depth = 0
    for position in range(start.end() - 1, len(library)):
        if library[position] == "{":
            depth += 1
        elif library[position] == "}":
            depth -= 1
            if depth == 0:
                return library[start.start():position + 1]
    sys.exit("clock_balance: cell %s is not closed" % cell)


def parse_group(tokens, index):
    # A group is a list of (name, arguments, value or child list)
    items = []
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return items, index + 1
        name = token
        index += 1
        if tokens[index] == ":":
            value = tokens[index + 1].strip('"')
            index += 2
            if tokens[index] == ";":
                index += 1
            items.append((name, None, value))
            continue
        arguments = []
        index += 1
        while tokens[index] != ")":
            if tokens[index] != ",":
                arguments.append(tokens[index].strip('"'))
            index += 1
        index += 1
        if index < len(tokens) and tokens[index] == "{":
            children, index = parse_group(tokens, index + 1)
            items.append((name, arguments, children))
        else:
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            items.append((name, arguments, None))
    return items, index


def table(group):
    index_1 = index_2 = values = None
    for name, arguments, _ in group:
        if name == "index_1":
            index_1 = [float(x) for x in arguments[0].split(",")]
        elif name == "index_2":
            index_2 = [float(x) for x in arguments[0].split(",")]
        elif name == "values":
            values = [[float(x) for x in row.split(",")] for row in arguments]
    return index_1, index_2, values


def read_cell(library, cell):
    tokens = TOKEN.findall(cell_text(library, cell).replace("\\\n", " "))
    items, _ = parse_group(tokens, 0)
    body = items[0][2]
    pins = {}
    for name, arguments, children in body:
        if name != "pin" or children is None:
            continue
        pin = {"capacitance": 0.0, "arcs": {}}
        for key, key_arguments, value in children:
            if key == "capacitance":
                pin["capacitance"] = float(value)
            elif key == "timing":
                attributes = {k: v for k, a, v in value if a is None}
                tables = {k: table(v) for k, a, v in value if a is not None and isinstance(v, list)}
                pin["arcs"][attributes.get("related_pin")] = (attributes.get("timing_sense"), tables)
        pins[arguments[0]] = pin
    return pins


def lookup(entry, slew, load):
    index_1, index_2, values = entry

    def bracket(axis, x):
        low = 0
        while low < len(axis) - 2 and x > axis[low + 1]:
            low += 1
        return low, (x - axis[low]) / (axis[low + 1] - axis[low])

    row, row_fraction = bracket(index_1, slew)
    column, column_fraction = bracket(index_2, load)
    top = values[row][column] + (values[row][column + 1] - values[row][column]) * column_fraction
    bottom = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * column_fraction
    return top + (bottom - top) * row_fraction

# -----------------------------------------------------------------------------
# Edge propagation
# -----------------------------------------------------------------------------


def walk(chain, cells, edge, slew, wire, final_load):
    # Follow one source edge down the chain, each stage driven by the last
    rows = []
    for position, (instance, cell, input_pin, output_pin, extra) in enumerate(chain):
        if position + 1 < len(chain):
            next_cell = chain[position + 1][1]
            next_pin = chain[position + 1][2]
            load = cells[next_cell][next_pin]["capacitance"] + wire + extra
        else:
            load = final_load
        sense, tables = cells[cell][output_pin]["arcs"][input_pin]
        if sense == "negative_unate":
            edge = "fall" if edge == "rise" else "rise"
        delay = lookup(tables["cell_" + edge], slew, load)
        slew = lookup(tables[edge + "_transition"], slew, load)
        rows.append((instance, cell, delay))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Fall-minus-rise delay through the core clock mux path")
    parser.add_argument("--chain", choices=sorted(CHAINS), default="built")
    parser.add_argument("--lib-dir", help="the kit's cell Liberty folder, by default under PDK_ROOT")
    parser.add_argument("--slew", type=float, default=0.05, help="transition at the clock port, ns")
    parser.add_argument("--wire", type=float, default=0.004, help="wire on each inner net, pF")
    parser.add_argument("--load", type=float, default=0.012, help="load on the core_clk net, pF")
    parser.add_argument("--limit", type=float, default=0.015, help="largest sum allowed, ns")
    arguments = parser.parse_args()
    if arguments.lib_dir is None:
        if not os.environ.get("PDK_ROOT"):
            sys.exit("clock_balance: PDK_ROOT is not set; set it or give --lib-dir")
        arguments.lib_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib")

    paths = CHAINS[arguments.chain]
    failed = False
    print("chain %s: port slew %.3f ns, inner wire %.4f pF, core_clk load %.4f pF, limit %.0f ps"
          % (arguments.chain, arguments.slew, arguments.wire, arguments.load, arguments.limit * 1e3))

    for corner, file_name in CORNERS:
        with open(os.path.join(arguments.lib_dir, file_name)) as handle:
            library = handle.read()
        needed = {stage[1] for chain in paths.values() for stage in chain}
        cells = {cell: read_cell(library, cell) for cell in needed}

        for path, chain in paths.items():
            rising = walk(chain, cells, "rise", arguments.slew, arguments.wire, arguments.load)
            falling = walk(chain, cells, "fall", arguments.slew, arguments.wire, arguments.load)

            print()
            print("%-5s %-4s %-16s %-16s %8s %8s %8s" % ("", "", "stage", "cell", "rise", "fall", "diff"))
            total = 0.0
            for up, down in zip(rising, falling):
                total += down[2] - up[2]
                print("%-5s %-4s %-16s %-16s %8.1f %8.1f %8.1f" % (corner, path, up[0], up[1], up[2] * 1e3,
                                                                 down[2] * 1e3, (down[2] - up[2]) * 1e3))
            verdict = "ok" if abs(total) <= arguments.limit else "OVER"
            print("%-5s %-4s %-16s %-16s %8.1f %8.1f %8.1f  %s" % (corner, path, "sum", "",
                                                                 sum(r[2] for r in rising) * 1e3,
                                                                 sum(r[2] for r in falling) * 1e3,
                                                                 total * 1e3, verdict))
            failed = failed or verdict != "ok"

    print()
    if failed:
        print("FAIL: fall-minus-rise over %.0f ps" % (arguments.limit * 1e3))
        return 1
    print("PASS: fall-minus-rise within %.0f ps at every corner" % (arguments.limit * 1e3))
    return 0


if __name__ == "__main__":
    sys.exit(main())
