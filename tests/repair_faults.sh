#!/bin/sh
# ============================================================================
# repair_faults.sh   repair benches seen to fail on reverted repairs
# ============================================================================

# Usage: sh tests/repair_faults.sh [RTL_DIR [WORK_DIR]]
# Each patch of tests/cases/repairs puts back one fault in a copy of the RTL,
# and the bench named beside it must then fail.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=${1:-rtl}
work=${2:-build/tests/repair_faults}
wrong=0

check() {
  patch_name=$1
  run=$2
  shift 2
  rm -rf "$work/$run"
  mkdir -p "$work/$run"
  cp -r "$rtl" "$work/$run/rtl"
  if ! patch -s -p1 -d "$work/$run" < tests/cases/repairs/$patch_name.patch; then
    echo "repair fault $run: the patch does not apply"
    wrong=$((wrong + 1))
    return
  fi
  if UNIT_RTL=$work/$run/rtl "$@" > "$work/$run.log" 2>&1; then
    echo "repair fault $run: the bench passed, see $work/$run.log"
    wrong=$((wrong + 1))
  elif ! grep -q " FAIL" "$work/$run.log" || grep -q "does not build" "$work/$run.log"; then
    echo "repair fault $run: the bench did not run to a verdict, see $work/$run.log"
    wrong=$((wrong + 1))
  else
    echo "repair fault $run: $(grep -m1 'FAIL [a-z]\|offered at media edge\|merge READ at' "$work/$run.log")"
  fi
}

check init_after_commit init_after_commit sh tests/unit_bench.sh remap_init "$work/init_after_commit/bench"
check commit_after_rewrite commit_after_rewrite sh tests/unit_bench.sh remap_init "$work/commit_after_rewrite/bench"
check commit_after_rewrite commit_after_rewrite_slice sh tests/copy_rewrite.sh "$work/commit_after_rewrite_slice/bench"
check pop_in_core_reset pop_in_core_reset sh tests/core_reset_offer.sh "$work/pop_in_core_reset/bench"

if [ $wrong -ne 0 ]; then
  echo "REPAIR FAULTS FAIL: $wrong"
  exit 1
fi
echo "REPAIR FAULTS PASS"
