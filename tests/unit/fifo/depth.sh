#!/bin/bash
# Each legal DEPTH of the three FIFOs elaborates and each illegal one stops at its $error
# usage: depth.sh RTL OUT
set -u
RTL=$1
OUT=$2
mkdir -p "$OUT"
SOURCES=("$RTL/core/tm_pkg.sv" "$RTL"/lib/*.sv "$RTL"/tech/fpga/*.sv "$RTL/core/tm_packer_fifo.sv")
failed=0
runs=0

check() {
  local module=$1 reg_read=$2 depth=$3 expect=$4
  local log=$OUT/${module}_${reg_read}_${depth}.log
  runs=$((runs + 1))
  verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR --top-module "$module" \
    -GREG_READ="$reg_read" -GDEPTH="$depth" "${SOURCES[@]}" > "$log" 2>&1
  local status=$?
  if [ "$expect" = legal ] && [ $status -ne 0 ]; then
    echo "ERROR $module REG_READ=$reg_read DEPTH=$depth does not elaborate ($log)"
    failed=$((failed + 1))
  elif [ "$expect" = illegal ] && { [ $status -eq 0 ] || ! grep -q "USERERROR" "$log"; }; then
    echo "ERROR $module REG_READ=$reg_read DEPTH=$depth elaborates without its \$error ($log)"
    failed=$((failed + 1))
  fi
}

for module in tm_sfifo tm_afifo tm_packer_fifo; do
  for depth in 16 32 512; do check $module 1 $depth legal; done
  for depth in 8 24 1024; do check $module 1 $depth illegal; done
  for depth in 2 16 128; do check $module 0 $depth legal; done
  for depth in 12 256; do check $module 0 $depth illegal; done
done

if [ $failed -eq 0 ]; then
  echo "PASS $runs depth checks"
else
  echo "FAIL $failed of $runs depth checks"
  exit 1
fi
