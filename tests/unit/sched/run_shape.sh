#!/bin/bash
# Runs the shaping tests named as arguments on the built testbench, one process each, and
# fails unless every one prints PASS.
set -u
BUILD=${BUILD:?}
SEED=${SEED:-1}
results=$BUILD/shape_results.txt
rm -f "$results"
for t in "$@"; do
  start=$(date +%s)
  "$BUILD/Vtb_shape" +test=$t +seed=$SEED +verilator+seed+$SEED > "$BUILD/shape_$t.log" 2>&1
  code=$?
  verdict=$(grep -E '^(PASS|FAIL)' "$BUILD/shape_$t.log" || echo "FAIL: no verdict, exit code $code")
  echo "shape $t: $verdict ($(( $(date +%s) - start )) s)" | tee -a "$results"
done
! grep -q FAIL "$results"
