#!/bin/sh
# ============================================================================
# copy_rewrite.sh   slice bench of table rewrites behind a pending copy
# ============================================================================

# Usage: sh tests/copy_rewrite.sh [WORK_DIR]
# By default in build/tests/copy_rewrite, on the RTL in UNIT_RTL, by default
# rtl.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${1:-build/tests/copy_rewrite}
rtl=${UNIT_RTL:-rtl}
threads=2
top=wpq_copy_rewrite_tb
verdict="COPY REWRITE PASS"

fail() {
  echo "$1"
  echo "COPY REWRITE FAIL"
  exit 1
}

for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# The slice RTL as design.json lists it, taken from UNIT_RTL
slice=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "design.json cannot be read"
sources=$(echo "$slice" | sed "s#rtl/#$rtl/#g")
for file in $sources; do
  [ -f "$file" ] || fail "$file is missing"
done

verilator --binary --timing -j $threads --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --Mdir "$work/obj" --top-module $top -o bench \
  tb/wpq_tb_pkg.sv models/*.sv tests/scan_flush_icg.sv $sources tb/wpq_ring_ctrl.sv \
  tb/$top.sv > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  fail "the bench does not build"
}

start=$(date +%s)
"$work/obj/bench" > "$work/run.log" 2>&1
seconds=$(( $(date +%s) - start ))
grep -v '^- ' "$work/run.log"
echo "copy_rewrite: run took $seconds s"
[ "$(grep -v '^- ' "$work/run.log" | tail -1)" = "$verdict" ] || fail "see $work/run.log"
