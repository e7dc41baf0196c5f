#!/bin/bash
# Utilisation of sample wrapper configurations under synth_ecp5.
# usage: syn/wrapper_util.sh OUTDIR, from the repository root
set -eu
out=${1:-build/platform/wrapper_util}
mkdir -p "$out"
export TMPDIR=/tmp TERM=xterm

# name, top, parameters
configs=(
  "sram_1c_2048x144_beat tm_sram_1c -G DEPTH=2048 -G WIDTH=144 -G CODE=1"
  "sram_1c_512x144_beat  tm_sram_1c -G DEPTH=512 -G WIDTH=144 -G CODE=1"
  "sram_2c_512x144_beat  tm_sram_2c -G DEPTH=512 -G WIDTH=144 -G CODE=1"
  "sram_1c_16384x14_word tm_sram_1c -G DEPTH=16384 -G WIDTH=14 -G CODE=0"
  "rf_16x144             tm_rf      -G DEPTH=16 -G WIDTH=144"
  "rf_64x40              tm_rf      -G DEPTH=64 -G WIDTH=40"
)

printf "%-24s %8s %8s %8s %8s\n" configuration DP16KD DPR16X4 LUT4 FF
for line in "${configs[@]}"; do
  read -r name top params <<< "$line"
  # shellcheck disable=SC2086
  yosys -q -l "$out/$name.log" -p "read_slang rtl/core/tm_pkg.sv rtl/lib/*.sv rtl/tech/fpga/*.sv --top $top $params; \
    synth_ecp5 -nowidelut -top $top; tee -q -o $out/$name.txt stat" > /dev/null
  count() { awk -v cell="$1" '$2 == cell { n = $1 } END { print n + 0 }' "$out/$name.txt"; }
  printf "%-24s %8s %8s %8s %8s\n" "$name" "$(count DP16KD)" "$(count TRELLIS_DPR16X4)" "$(count LUT4)" "$(count TRELLIS_FF)"
done
