#!/usr/bin/env bash
# =============================================================================
# handshake_reset_old.sh    Handshake resets must fail on the old RTL
# =============================================================================
set -uo pipefail

folder=${1:-build/handshake_reset/old}
rm -rf $folder
mkdir -p $folder

# Copy of rtl/ with the handshake of commit 789c8ae
cp -r rtl $folder/rtl
if ! patch -s -p1 -d $folder --forward < tests/cases/handshake_reset_old.patch; then
  echo "handshake resets on the old RTL: the patch does not apply to rtl/"
  exit 2
fi

# Status 1 with every case failing, not a run that could not start
python3 tools/handshake_reset/handshake_reset.py $folder/rtl --work $folder/work > $folder/run.log 2>&1
status=$?
misses=0
for case in core_reset_request apb_reset_take core_reset_response; do
  if ! grep -q "^FAIL $case:" $folder/run.log; then
    echo "handshake resets on the old RTL: $case does not fail"
    misses=$((misses + 1))
  fi
done
grep -E "^(FAIL|  )" $folder/run.log
if [ $status -ne 1 ] || [ $misses -ne 0 ]; then
  echo "handshake resets on the old RTL: status $status, $misses cases pass (see $folder/run.log)"
  exit 1
fi
echo "handshake resets on the old RTL: every case fails"
