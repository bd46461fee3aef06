#!/bin/sh
# ============================================================================
# unit_bench.sh   unit benches of the remap unit and the registers
# ============================================================================

# Usage: sh tests/unit_bench.sh BENCH [WORK_DIR]
#   remap_cycle   remap unit through a full start-gap cycle of 32,768 moves
#   remap_init    remap unit initialization and table writes while a copy
#                 is pending
#   event_count   event counters of the register block past 2^20
# The bench works in WORK_DIR, by default build/tests/BENCH, on the RTL in
# UNIT_RTL, by default rtl.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
bench=${1:-}
work=${2:-build/tests/$bench}
rtl=${UNIT_RTL:-rtl}
threads=2

fail() {
  echo "$1"
  echo "UNIT BENCH FAIL $bench"
  exit 1
}

case $bench in
  remap_cycle)
    top=wpq_remap_cycle_tb
    sources="models/fakeram7_2048x39.sv $rtl/wpq_sram_2048x39.sv $rtl/wpq_remap.sv"
    verdict="REMAP CYCLE PASS"
    ;;
  remap_init)
    top=wpq_remap_init_tb
    sources="models/fakeram7_2048x39.sv $rtl/wpq_sram_2048x39.sv $rtl/wpq_remap.sv"
    verdict="REMAP INIT PASS"
    ;;
  event_count)
    top=wpq_event_count_tb
    sources="$rtl/wpq_sync.sv $rtl/wpq_csr.sv"
    verdict="EVENT COUNT PASS"
    ;;
  *)
    fail "no bench named '$bench'"
    ;;
esac

command -v verilator > /dev/null || fail "verilator is not installed"
rm -rf "$work"
mkdir -p "$work"

verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$work/obj" --top-module $top -o bench \
  tb/wpq_tb_pkg.sv $sources tb/$top.sv > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  fail "the bench does not build"
}

start=$(date +%s)
"$work/obj/bench" > "$work/run.log" 2>&1
seconds=$(( $(date +%s) - start ))
grep -v '^- ' "$work/run.log"
echo "$bench: run took $seconds s"
grep -q "^$verdict\$" "$work/run.log" || fail "see $work/run.log"
