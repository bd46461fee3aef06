#!/bin/sh
# ============================================================================
# move_reference_pin.sh   release 1.1 abstract with host_credit 1 um north
# ============================================================================

set -e

# Bad input for the grade's abstract check: release 1.1's abstract, in
# place, with one pin apart from the grade's LEF, which must then fail
# against it.
reference=${1:-views/wpq_slice_eco1/wpq_slice.lef}

awk '
  /^  PIN host_credit$/ { inside = 1 }
  inside && $1 == "RECT" { $3 = sprintf("%.3f", $3 + 1.0); $5 = sprintf("%.3f", $5 + 1.0); $0 = "        " $0; done = 1 }
  /^  END host_credit$/ { inside = 0 }
  { print }
  END { exit !done }
' "$reference" > "$reference.moved"
mv "$reference.moved" "$reference"
