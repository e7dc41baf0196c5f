#!/bin/bash
# Out-of-context synthesis and placement of one unit.
# usage: syn/ooc/ooc.sh <top> <freq_MHz> <outdir> [clock=MHz ...], from the repository root
# OOC_SEEDS (default 1) lists the placement seeds, run side by side after one synthesis.
set -eu
top=$1
freq=$2
out=$3
shift 3
mkdir -p "$out"
export TMPDIR=/tmp TERM=xterm

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources="rtl/core/tm_pkg.sv $(ls rtl/core/*_pkg.sv | grep -v '^rtl/core/tm_pkg.sv$' | tr '\n' ' ')"
sources="$sources $(ls rtl/lib/*.sv rtl/tech/fpga/*.sv | tr '\n' ' ')"
sources="$sources $(ls rtl/core/*.sv | grep -v '_pkg.sv$' | tr '\n' ' ')"

yosys -q -l "$out/synth.log" -p "read_slang -v $cells -v syn/ecp5_stubs.v --empty-blackboxes -D SYNTHESIS $sources --top $top; \
  synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -q -o $out/utilisation.txt stat"

# clocks named on the command line, the rest at freq
{
  echo "# clocks for $top"
  for clock in "$@"; do
    echo "ctx.addClock(\"${clock%%=*}\", ${clock#*=})"
  done
} > "$out/clocks.py"

seeds=${OOC_SEEDS:-1}
for seed in $seeds; do
  mkdir -p "$out/seed_$seed"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed "$seed" \
    --json "$out/$top.json" --freq "$freq" --pre-pack "$out/clocks.py" \
    --report "$out/seed_$seed/report.json" --log "$out/seed_$seed/pnr.log" > /dev/null 2>&1 &
done

status=0
for seed in $seeds; do
  wait -n || status=$?
done

for seed in $seeds; do
  echo "seed $seed:"
  grep -E "Max frequency|Total LUT4s|Total DFFs|DP16KD:|ERROR" "$out/seed_$seed/pnr.log" | tail -n 12 \
    || { echo "ooc.sh: no figures in $out/seed_$seed/pnr.log"; status=1; }
done
[ "$status" = 0 ] || echo "ooc.sh: a nextpnr run failed, see $out/seed_*/pnr.log"
exit "$status"
