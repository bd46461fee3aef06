#!/bin/sh
# ============================================================================
# run_faults.sh   every target check seen to fail on a bad input
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

design_dir=${DESIGN_DIR:-build/wpq_slice}
placed_db=${PLACED_DB:-$design_dir/3_place.odb}
tree_db=${TREE_DB:-$design_dir/5_cts.odb}
work=${FAULTS_WORK:-build/targets/faults}
mkdir -p "$work"

wrong=0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# damage SCRIPT GOOD BAD: writes a damaged copy of a database with a script
# of tests/cases
damage() {
  if ! GOOD_DB=$2 BAD_DB=$3 openroad -no_init -no_splash -exit tests/cases/$1.tcl > "$work/$1.log" 2>&1; then
    echo "could not damage $2 with $1.tcl, see $work/$1.log"
    wrong=$((wrong + 1))
    return 1
  fi
}

# expect_fail CASE CHECK PATTERNS [VARIABLE=VALUE ...]: runs the check and
# wants a non-zero exit, a last line 'FAIL CHECK ...' and a line matching
# each of the newline-separated patterns.
expect_fail() {
  case=$1
  check=$2
  patterns=$3
  shift 3
  log=$work/$case.log
  env -u SPEF_SLOW -u SPEF_FAST DESIGN_DIR=$work "$@" \
    openroad -no_init -no_splash -exit scripts/check_targets/$check.tcl > "$log" 2>&1
  status=$?
  last=$(tail -n 1 "$log")

  verdict=ok
  if [ $status -eq 0 ]; then
    verdict="WRONG: exit 0"
  elif ! echo "$last" | grep -q "^FAIL $check "; then
    verdict="WRONG: no FAIL line"
  else
    saved_ifs=$IFS
    IFS='
'
    for pattern in $patterns; do
      if ! grep -Eq "$pattern" "$log"; then
        verdict="WRONG: no line matching '$pattern'"
        break
      fi
    done
    IFS=$saved_ifs
  fi
  if [ "$verdict" != ok ]; then
    wrong=$((wrong + 1))
  fi
  printf '%-28s exit %-2s %s\n' "$case" "$status" "$verdict"
  printf '%-28s %s\n' "" "$last"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for database in "$placed_db" "$tree_db"; do
  if [ ! -f "$database" ]; then
    echo "FAULTS FAIL no database at $database"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

if damage remove_macro "$placed_db" "$work/remove_macro.odb"; then
  expect_fail utilization_no_remap utilization \
    '^utilization +[0-9.]+ % .*FAIL$' \
    TARGET_DB=$work/remove_macro.odb
fi

expect_fail utilization_no_database utilization \
  '^FAIL utilization cannot run: no database' \
  TARGET_DB=$work/absent.odb

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

if damage swap_to_slvt "$placed_db" "$work/swap_to_slvt.odb"; then
  expect_fail slvt_share_third_swapped slvt_share \
    '^SLVT share of [0-9]+ cells +[0-9.]+ % .*FAIL$' \
    TARGET_DB=$work/swap_to_slvt.odb
fi

expect_fail slvt_share_relaxed slvt_share \
  'cannot run: SLVT_MAX_PCT = 50 would relax' \
  TARGET_DB=$placed_db SLVT_MAX_PCT=50

# ----------------------------------------------------------------------------
# Hold buffer area
# ----------------------------------------------------------------------------

if damage add_hold_buffers "$placed_db" "$work/add_hold_buffers.odb"; then
  expect_fail hold_buffers_added hold_buffers \
    '^hold buffers over standard-cell area .*FAIL$' \
    TARGET_DB=$work/add_hold_buffers.odb
fi

mkdir -p "$work/no_record"
expect_fail hold_buffers_no_record hold_buffers \
  '^FAIL hold_buffers cannot run: no repair record' \
  DESIGN_DIR=$work/no_record TARGET_DB=$work/add_hold_buffers.odb

# ----------------------------------------------------------------------------
# Clock tree and offsets
# ----------------------------------------------------------------------------

expect_fail clock_tree_tight clock_tree \
  '^clk_core skew at SS .*FAIL$
^offset u_bank0.u_low.u_macro/clk .*FAIL$
^offset u_missing.u_macro/clk +no such pin .*FAIL$' \
  TARGET_DB=$tree_db SKEW_MAX_PS=5 OFFSET_TABLE=tests/cases/offsets_wrong.tcl

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ $wrong -gt 0 ]; then
  echo "FAULTS FAIL $wrong cases did not fail as they should"
  exit 1
fi
echo "FAULTS PASS every check failed on its bad input"
