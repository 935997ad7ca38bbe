#!/usr/bin/env bash
# =============================================================================
# negative_checks.sh    Placement checks must fail on a damaged database
# =============================================================================
set -euo pipefail

good=$1
bad=build/negative/bad_place.odb
mkdir -p build/negative

GOOD_DATABASE=$good BAD_DATABASE=$bad \
  openroad -no_splash -exit -threads 4 tests/cases/bad_placement.tcl > build/negative/damage.log 2>&1

status=0
for check in placed floorplan; do
  if [ $check = placed ]; then
    CHECK_DATABASE=$bad openroad -no_splash -exit -threads 4 tools/check_placed.tcl \
      > build/negative/$check.log 2>&1 || status=$?
  else
    openroad -python -exit tools/check_floorplan.py $bad > build/negative/$check.log 2>&1 || status=$?
  fi
  if [ $status -eq 0 ]; then
    echo "negative check: $check passed a damaged database"
    exit 1
  fi
  grep -m 3 FAIL build/negative/$check.log
  status=0
done
echo "negative check: both placement checks fail on the damaged database"
