#!/usr/bin/env bash
# =============================================================================
# dump_restart_removed.sh    red_timing must fail without the dump restart
# =============================================================================
set -uo pipefail

folder=${1:-build/negative_bench}
mkdir -p $folder/rtl
cp rtl/*.sv $folder/rtl/

# Damage: mode_switch no longer restarts the dump counter
schedule=$folder/rtl/demod_schedule.sv
sed -i "/end else if (mode_switch) begin/{N;/sample_index <= '0;/d}" $schedule
if grep -q "if (mode_switch)" $schedule; then
  echo "dump_restart_removed: the damage was not applied to $schedule"
  exit 2
fi

sources=$(python3 -c '
import json, sys
design = json.load(open("design.json"))
rtl = [sys.argv[1] + "/rtl/" + name.split("/")[-1] for name in design["files"]]
print(" ".join(rtl + design["bench"]["files"]))' $folder)

if make --no-print-directory long-runs LONG_DIR=$folder LONG_SOURCES="$sources" \
     LONG_RUNS=restart long_restart=+test=red_timing; then
  echo "dump_restart_removed: red_timing passed without the dump restart"
  exit 1
fi
if ! grep -m 1 "where no dump ends after the restart" $folder/restart.log; then
  echo "dump_restart_removed: red_timing failed for another reason"
  exit 1
fi
echo "dump_restart_removed: red_timing fails without the dump restart"
