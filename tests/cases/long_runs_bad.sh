#!/usr/bin/env bash
# =============================================================================
# long_runs_bad.sh    Long runs that must be judged failed
# =============================================================================
set -uo pipefail

long_dir=$1
status=0

# A run name that the bench does not know ends with BENCH FAIL
if make --no-print-directory long-runs LONG_DIR=$long_dir LONG_RUNS=unknown long_unknown=+test=unknown; then
  echo "long_runs_bad: an unknown run passed"
  status=1
fi

# A run cut by its time-out fails, although the bench passes it in full
if make --no-print-directory long-runs LONG_DIR=$long_dir LONG_RUNS=cut long_cut=+test=decimation LONG_TIMEOUT=2; then
  echo "long_runs_bad: a run cut by its time-out passed"
  status=1
fi

[ $status -eq 0 ] && echo "long_runs_bad: both bad runs failed"
exit $status
