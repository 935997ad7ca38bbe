#!/usr/bin/env bash
# =============================================================================
# negative_simulations.sh    Scan and reset simulations must fail on damage
# =============================================================================
set -uo pipefail

stitched=$1
synthesised=$2
folder=${3:-build/simulation/negative}
mkdir -p $folder

python3 tests/cases/scan_chain_damage.py $stitched $folder || exit 2
python3 tests/cases/reset_pin_damage.py $synthesised $folder/reset_dl_last.v dl_last || exit 2
python3 tests/cases/reset_pin_damage.py $synthesised $folder/reset_irq.v irq || exit 2

# Each damaged copy must fail for its own damage, not only for a fault that
# the good netlist shares. Status 2 means the simulation did not run.
expect() {
  local tool=$1 netlist=$2 pattern=$3 status
  python3 $tool $folder/$netlist.v --work $folder/$netlist > $folder/$netlist.log 2>&1
  status=$?
  if [ $status -ne 1 ] || ! grep -q "$pattern" $folder/$netlist.log; then
    echo "negative simulation: $netlist gave status $status without '$pattern'"
    misses=$((misses + 1))
    return
  fi
  grep -m 2 "$pattern" $folder/$netlist.log
}

misses=0
expect tools/scan_shift/scan_shift.py             broken_link   "^FIGURE scan_chain_3_shift -1"
expect tools/scan_shift/scan_shift.py             swapped_links "^FIGURE scan_chain_1_shift -1"
expect tools/reset_simulation/reset_simulation.py reset_dl_last "^FAIL dl_last"
expect tools/reset_simulation/reset_simulation.py reset_irq     "^FAIL irq"

# The handshake resets on a copy of rtl/ with the old handshake
tests/cases/handshake_reset_old.sh $folder/handshake_old || misses=$((misses + 1))

if [ $misses -ne 0 ]; then
  exit 1
fi
echo "negative simulation: every damaged netlist fails"
