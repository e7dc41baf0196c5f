#!/bin/bash
# Runs the shaping tests named as arguments on the built testbench, one process each. A test
# listed in known_fail.txt must end with its FAIL verdict (XFAIL), and fails the run if it
# passes (XPASS) or ends without a verdict. Every other test must print PASS.
set -u
BUILD=${BUILD:?}
SEED=${SEED:-1}
HERE=$(cd "$(dirname "$0")" && pwd)
results=$BUILD/shape_results.txt
rm -f "$results"
for t in "$@"; do
  start=$(date +%s)
  "$BUILD/Vtb_shape" +test=$t +seed=$SEED +verilator+seed+$SEED > "$BUILD/shape_$t.log" 2>&1
  code=$?
  verdict=$(grep -E '^(PASS|FAIL)' "$BUILD/shape_$t.log" || echo "FAIL: no verdict, exit code $code")
  if grep -q "^$t " "$HERE/known_fail.txt"; then
    case "$verdict" in
      PASS*)       verdict="FAIL: XPASS, remove it from known_fail.txt" ;;
      "FAIL $t"*)  verdict="XFAIL ($verdict)" ;;
    esac
  fi
  echo "shape $t: $verdict ($(( $(date +%s) - start )) s)" | tee -a "$results"
done
! grep -q ': FAIL' "$results"
