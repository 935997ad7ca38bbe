#!/usr/bin/env python3
# =============================================================================
# run_switching.py    Clock switching simulation of a layout at one corner
# =============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
if not os.environ.get("PDK_ROOT"):
    sys.exit("run_switching: PDK_ROOT is not set, so the kit's cell and SRAM models cannot be found")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
MACROS = ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
          "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
          "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
          "RM_IHPSG13_1P_512x64_c2_bm_bist"]


def step(name, command, log, env=None, timeout=None):
    print("run_switching: %s" % name, flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                    timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            sys.exit("run_switching: %s timed out after %d s, see %s" % (name, timeout, log))
    if result.returncode != 0:
        sys.exit("run_switching: %s failed (exit %d), see %s" % (name, result.returncode, log))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=["slow", "typ", "fast"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--database", help="placed or routed database (.odb)")
    parser.add_argument("--netlist", help="netlist of the layout, with --spef or --sdf")
    parser.add_argument("--spef", help="parasitics of the corner")
    parser.add_argument("--sdf", help="delays of the corner, with --netlist")
    parser.add_argument("--delay", choices=["min", "max"], default="max")
    parser.add_argument("--pairs", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--records", type=int, default=128)
    parser.add_argument("--minutes", type=float, default=50.0)
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    os.makedirs(os.path.join(out, "models"), exist_ok=True)

    # Cell models with parameters for their path delays
    models = [(os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"), "sg13g2_stdcell.v")]
    models += [(os.path.join(KIT, "sg13g2_sram", "verilog", macro + ".v"), macro + ".v") for macro in MACROS]
    for source, name in models:
        step("model " + name, [sys.executable, os.path.join(HERE, "cell_models.py"), source,
                               os.path.join(out, "models", name)], os.path.join(out, "models.log"))
    model_files = sorted(glob.glob(os.path.join(out, "models", "*.v")))

    # Netlist and SDF of the corner
    netlist = os.path.join(out, "netlist.v")
    sdf = os.path.join(out, "delays.sdf")
    if arguments.sdf:
        if not arguments.netlist:
            sys.exit("run_switching: --sdf needs --netlist")
        netlist, sdf = os.path.abspath(arguments.netlist), os.path.abspath(arguments.sdf)
    else:
        design = arguments.database or arguments.netlist
        if not design:
            sys.exit("run_switching: give --database, or --netlist with --spef or --sdf")
        env = dict(os.environ, SWITCH_DESIGN=os.path.abspath(design), SWITCH_CORNER=arguments.corner,
                   SWITCH_NETLIST=netlist, SWITCH_SDF=sdf, SWITCH_MACROS=" ".join(MACROS))
        if arguments.spef:
            env["SWITCH_SPEF"] = os.path.abspath(arguments.spef)
        tool = ["openroad", "-no_splash", "-exit", "-threads", "4"] if design.endswith(".odb") \
            else ["sta", "-no_splash", "-exit"]
        step("delays", tool + [os.path.join(HERE, "write_sdf.tcl")], os.path.join(out, "write_sdf.log"), env)

    # Delays written into the netlist, probes on the core_clk tree, and the
    # record store's fill access
    annotated = os.path.join(out, "annotated.v")
    sinks = os.path.join(out, "sinks.sv")
    store = os.path.join(out, "store_access.sv")
    step("annotate", [sys.executable, os.path.join(HERE, "annotate.py"), netlist, sdf, annotated,
                      "--delay", arguments.delay], os.path.join(out, "annotate.log"))
    step("sinks", [sys.executable, os.path.join(HERE, "clock_sinks.py"), annotated, sinks] + model_files,
         os.path.join(out, "sinks.log"))
    step("store", [sys.executable, os.path.join(HERE, "store_access.py"), annotated, store],
         os.path.join(out, "store.log"))
    for log in ("annotate.log", "sinks.log", "store.log"):
        print(open(os.path.join(out, log)).read().strip())

    # Simulation
    simulation = os.path.join(out, "switching.vvp")
    step("compile", ["iverilog", "-g2012", "-gspecify", "-o", simulation, "-s", "switching_tb",
                     os.path.join(HERE, "switching_tb.sv"), os.path.join(HERE, "phase_probe.sv"),
                     os.path.join(ROOT, "tb", "apb_master.sv"), sinks, store, annotated] + model_files
         + [os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
            os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")],
         os.path.join(out, "compile.log"))
    log = os.path.join(out, "switching.log")
    step("simulate", ["vvp", "-n", simulation, "+pairs=%d" % arguments.pairs, "+seed=%d" % arguments.seed,
                      "+records=%d" % arguments.records, "+edges=" + os.path.join(out, "core_clk_edges.txt")], log,
         timeout=int(arguments.minutes * 60))

    # Verdict
    text = open(log).read()
    for line in re.findall(r"^(?:FIGURE|SWITCHING FAIL|shortest) .*$", text, re.M):
        figure = re.match(r"FIGURE (\S+) (\S+)$", line)
        print("FIGURE %s_%s %s" % (figure.group(1), arguments.corner, figure.group(2)) if figure else line)
    if not re.search(r"^SWITCHING PASS$", text, re.M):
        sys.exit("run_switching: %s corner failed, see %s" % (arguments.corner, log))
    print("run_switching: %s corner passed" % arguments.corner)


if __name__ == "__main__":
    main()
