#!/bin/sh
# ============================================================================
# ring_arcs.sh   timing models without a ring input to output arc
# ============================================================================

VIEWS_DIR=${1:-${VIEWS_DIR:-build/views}}

python3 "$(dirname "$0")/ring_arcs.py" \
  "$VIEWS_DIR/wpq_slice_SS.lib" "$VIEWS_DIR/wpq_slice_TT.lib" "$VIEWS_DIR/wpq_slice_FF.lib"
