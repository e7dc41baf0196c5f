#!/bin/bash
# Builds the testbench once per seeded bug in mutants.txt and fails unless every bug is caught.
# Names given as arguments limit the run to those bugs. A test written bench:test runs on that
# bench (tb_shape for shape:rate), and a plain name on tb_sched.
set -u
only=" $* "
ROOT=${ROOT:-$(cd "$(dirname "$0")/../../.." && pwd)}
BUILD=${BUILD:-$ROOT/build/reasm/sched}
HERE=$(cd "$(dirname "$0")" && pwd)
missed=0

while IFS='|' read -r name file from to tests; do
  name=$(echo $name)
  [ -z "$name" ] && continue
  case "$name" in \#*) continue ;; esac
  if [ "$only" != "  " ] && [ "${only#* $name }" = "$only" ]; then
    continue
  fi
  dir=$BUILD/mutant_$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$ROOT"/rtl/core/tm_pkg.sv "$ROOT"/rtl/core/tm_egress_sched.sv "$dir/rtl/"
  if ! python3 - "$dir/rtl/$(echo $file)" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1], sys.argv[2].strip(), sys.argv[3].strip()
text = open(path).read()
if text.count(old) != 1:
    sys.exit("text to replace found %d times" % text.count(old))
open(path, "w").write(text.replace(old, new))
PY
  then
    echo "$name: NOT APPLIED"
    missed=1
    continue
  fi
  caught=""
  built=""
  for t in $tests; do
    bench=sched
    case "$t" in *:*) bench=${t%%:*}; t=${t#*:} ;; esac
    if [ "${built#* $bench }" = "$built" ]; then
      make -s -C "$HERE" VJ=${VJ:-1} BUILD="$dir" RTL_DIR="$dir/rtl" "$dir/Vtb_$bench" > "$dir/make_$bench.log" 2>&1 || {
        caught="none, tb_$bench does not build"
        break
      }
      built="$built $bench "
    fi
    "$dir/Vtb_$bench" +test=$t +seed=1 > "$dir/${bench}_$t.log" 2>&1
    if ! grep -q "^PASS" "$dir/${bench}_$t.log"; then
      caught=$t
      log="$dir/${bench}_$t.log"
      break
    fi
  done
  if [ "${caught#none}" != "$caught" ]; then
    echo "$name: does not build"
    missed=1
    continue
  fi
  if [ -n "$caught" ]; then
    echo "$name: caught by $caught ($(grep -m1 -E '^ERROR|Assertion|FAIL|no verdict' "$log" | cut -c1-100))"
  else
    echo "$name: MISSED"
    missed=1
  fi
done < "$HERE/mutants.txt"

exit $missed
