#!/usr/bin/env bash
# =============================================================================
# negative_layout_checks.sh    Own layout checks must fail on bad inputs
# =============================================================================
set -euo pipefail

placed=$1
netlist=$2
work=build/negative_layout
python=${PYTHON_EXE:-python3}
mkdir -p $work

expect_failure() {
  local name=$1
  shift
  if "$@" > $work/$name.log 2>&1; then
    echo "negative layout check: $name passed a bad input"
    exit 1
  fi
  grep -m 3 -E "^MISS|FAIL" $work/$name.log || { echo "negative layout check: $name failed without a reason"; exit 1; }
}

# -----------------------------------------------------------------------------
# Clock tree and clock-pin slew on the placed database
# -----------------------------------------------------------------------------
# The placed database has no tree, so one net drives every core_clk sink
expect_failure clock_tree env CHECK_DATABASE=$placed CHECK_MODE=pri \
  openroad -no_splash -exit -threads 4 tools/check_clock_tree.tcl

expect_failure clock_slew env CHECK_DATABASE=$placed CHECK_MODE=pri CHECK_SDC=tests/cases/clock_slew_limit.sdc \
  openroad -no_splash -exit -threads 4 tools/check_clock_slew.tcl

# -----------------------------------------------------------------------------
# Shift hold exceptions with one synchroniser's scan enable tied low
# -----------------------------------------------------------------------------
# The failure must name the damaged scan enable, so that a miss the good
# database also has cannot pass for it.
GOOD_DATABASE=$placed BAD_DATABASE=$work/shift_enable_low.odb \
  openroad -no_splash -exit -threads 2 tests/cases/shift_enable_tied_low.tcl > $work/shift_enable_low.log 2>&1
expect_failure shift_exceptions env CHECK_DATABASE=$work/shift_enable_low.odb \
  openroad -no_splash -exit -threads 2 tools/check_shift_exceptions.tcl
grep -q "(SCE at 0)" $work/shift_exceptions.log \
  || { echo "negative layout check: shift_exceptions did not find the tied-low scan enable"; exit 1; }

# -----------------------------------------------------------------------------
# Utilisation with an SRAM more than the outline was sized for
# -----------------------------------------------------------------------------
sed 's/^endmodule/  RM_IHPSG13_1P_512x64_c2_bm_bist u_extra_ram ();\nendmodule/' $netlist > $work/extra_sram.v
expect_failure utilisation openroad -python -exit tools/check_utilisation.py $placed $work/extra_sram.v

# -----------------------------------------------------------------------------
# GDS with a TopMetal2 strap and Metal3 in the keep-out
# -----------------------------------------------------------------------------
echo "read_db $placed; write_def $work/placed.def" > $work/write_def.tcl
openroad -no_splash -exit -threads 4 $work/write_def.tcl > $work/write_def.log 2>&1
$python tests/cases/placed_gds.py $work/placed.def $work/placed.gds > $work/placed_gds.log 2>&1
$python tools/check_gds_keepout.py $work/placed.gds > $work/gds_keepout_placed.log 2>&1 \
  || { echo "negative layout check: the keep-out check fails on the placed GDS"; exit 1; }

$python tests/cases/bad_gds.py $work/placed.gds $work/bad.gds > $work/bad_gds.log 2>&1
expect_failure gds_keepout $python tools/check_gds_keepout.py $work/bad.gds

echo "negative layout check: every own layout check fails on its bad input"
