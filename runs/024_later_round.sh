#!/bin/bash
# =============================================================================
# 024_later_round.sh    One later ECO round on run 024's routed block
# =============================================================================
# Run from the top of a checkout at commit 3b16318 (ROUND third) or 69be8c1
# (ROUND fourth), whose build/flow holds the routed eco variant of the round
# before. Neither make nor CI runs this script. A clean make signoff runs the
# same steps inside the ECO stage (flow/flow.mk), so it is kept only as the
# record of how run 024's third and fourth rounds were made.

set -e
round=${1:?round name, third or fourth}
cores=${2:-8}

# Same settings as the flow's ECO stage
flow_make() {
  TMPDIR=/tmp make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME=build/flow NUM_CORES="$cores" \
    FLOW_VARIANT=eco ECO_PARASITICS="$PWD/build/signoff/base_parasitics/parasitics" "$@"
}

# Extraction of the block rerouted by the round before
signoff run signoff/harebell_sbp.toml --only parasitics --out "build/signoff/eco_parasitics_$round" || true
spef="$PWD/build/signoff/eco_parasitics_$round/parasitics/slow_1p08V_125C.spef"
test -s "$spef"

# Upsizing and repeaters, then reroute while a pin is over the limit. At
# commit 3b16318 the upsizing writes no count, and the round always reroutes.
flow_make run RUN_SCRIPT=flow/scripts/eco_upsize.tcl RUN_LOG_NAME_STEM="6_eco_upsize_$round" UPSIZE_SPEF="$spef"
over=$(cat build/flow/results/ihp-sg13g2/harebell_sbp/eco/6_eco_upsize_over.txt 2>/dev/null || echo unknown)
if [ "$over" != 0 ]; then
  flow_make run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM="6_eco_route_$round" ECO_INPUT=6_eco_upsize.odb
  flow_make do-6_report
fi
flow_make do-gds

# The ECO stamp of this commit, so that make signoff goes on from the ECO
make --no-print-directory build/flow/eco.hash
touch build/flow/eco.done
