#!/bin/bash
# Equivalence of tm_secded_enc and tm_secded_locate with their reference bodies at every width
# the design uses, and a planted bug that must be found. Run from the repository root.
set -u
out=${1:-build/formal/secded}
mkdir -p "$out"
status=0

# prove <reference file> <reference top> <design file> <design top> <width> <expected verdict>
prove() {
  local tag="$4_$5"
  if ! yosys -q -p "read_slang $1 $3 --top $2 --top $4 -G W=$5; proc; opt_clean; \
      miter -equiv -flatten $2 $4 miter; hierarchy -top miter; flatten; techmap; opt -fast; \
      select -assert-count 1 o:trigger; aigmap; write_aiger -zinit $out/$tag.aig" > "$out/$tag.ylog" 2>&1; then
    echo "FAIL $tag: miter not built (see $out/$tag.ylog)"
    status=1
    return
  fi
  timeout 1200 yosys-abc -c "read $out/$tag.aig; iprove" > "$out/$tag.alog" 2>&1
  local verdict
  verdict=$(grep -oE '^(UNSATISFIABLE|SATISFIABLE)' "$out/$tag.alog" | tail -1)
  if [ "$verdict" = "$6" ]; then
    echo "PASS $tag: $verdict"
  else
    echo "FAIL $tag: ${verdict:-no verdict}, expected $6"
    status=1
  fi
}

for width in 12 14 18 28 31 51 64 72; do
  prove tests/formal/secded/ref_secded_enc.sv ref_secded_enc rtl/lib/tm_secded_enc.sv tm_secded_enc $width UNSATISFIABLE
  prove tests/formal/secded/ref_secded_locate.sv ref_secded_locate rtl/lib/tm_secded_locate.sv tm_secded_locate $width UNSATISFIABLE
done
prove tests/formal/secded/ref_secded_enc.sv ref_secded_enc tests/formal/secded/bad_secded_enc.sv bad_secded_enc 64 SATISFIABLE

exit $status
