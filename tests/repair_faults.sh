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
  shift
  rm -rf "$work/$patch_name"
  mkdir -p "$work/$patch_name"
  cp -r "$rtl" "$work/$patch_name/rtl"
  if ! patch -s -p1 -d "$work/$patch_name" < tests/cases/repairs/$patch_name.patch; then
    echo "repair fault $patch_name: the patch does not apply"
    wrong=$((wrong + 1))
    return
  fi
  if UNIT_RTL=$work/$patch_name/rtl "$@" > "$work/$patch_name.log" 2>&1; then
    echo "repair fault $patch_name: the bench passed, see $work/$patch_name.log"
    wrong=$((wrong + 1))
  elif ! grep -q " FAIL" "$work/$patch_name.log" || grep -q "does not build" "$work/$patch_name.log"; then
    echo "repair fault $patch_name: the bench did not run to a verdict, see $work/$patch_name.log"
    wrong=$((wrong + 1))
  else
    echo "repair fault $patch_name: $(grep -m1 'FAIL [a-z]\|offered at media edge' "$work/$patch_name.log")"
  fi
}

check init_after_commit sh tests/unit_bench.sh remap_init "$work/init_after_commit/bench"
check pop_in_core_reset sh tests/core_reset_offer.sh "$work/pop_in_core_reset/bench"

if [ $wrong -ne 0 ]; then
  echo "REPAIR FAULTS FAIL: $wrong"
  exit 1
fi
echo "REPAIR FAULTS PASS"
