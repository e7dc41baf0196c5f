#!/bin/bash
# Builds the testbench once per seeded bug in mutants.txt and fails unless every bug is caught.
# Names given as arguments limit the run to those bugs.
set -u
only=" $* "
ROOT=${ROOT:-$(cd "$(dirname "$0")/../../.." && pwd)}
BUILD=${BUILD:-$ROOT/build/reasm/unit}
HERE=$(cd "$(dirname "$0")" && pwd)
missed=0

# read without -r, so that \| in a field stands for a | and does not split it
while IFS='|' read name file from to tests; do
  name=$(echo $name)
  [ -z "$name" ] && continue
  case "$name" in \#*) continue ;; esac
  if [ "$only" != "  " ] && [ "${only#* $name }" = "$only" ]; then
    continue
  fi
  dir=$BUILD/mutant_$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$ROOT"/rtl/core/tm_pkg.sv "$ROOT"/rtl/core/tm_reasm*.sv "$ROOT"/rtl/lib/tm_age_scan.sv "$dir/rtl/"
  if ! python3 - "$dir/rtl/$(echo $file)" "$from" "$to" <<'PY'
import sys
path = sys.argv[1]
olds = [t.strip() for t in sys.argv[2].split("##")]
news = [t.strip() for t in sys.argv[3].split("##")]
text = open(path).read()
for old, new in zip(olds, news):
    if text.count(old) != 1:
        sys.exit("text to replace found %d times" % text.count(old))
    text = text.replace(old, new)
open(path, "w").write(text)
PY
  then
    echo "$name: NOT APPLIED"
    missed=1
    continue
  fi
  make -s -C "$HERE" VJ=1 BUILD="$dir" RTL_DIR="$dir/rtl" AGE_SCAN="$dir/rtl/tm_age_scan.sv" "$dir/side0/Vtb_reasm" > "$dir/make.log" 2>&1 || {
    echo "$name: does not build"
    missed=1
    continue
  }
  caught=""
  for t in $tests; do
    "$dir/side0/Vtb_reasm" +test=$t +seed=1 > "$dir/$t.log" 2>&1
    if ! grep -q "^PASS" "$dir/$t.log"; then
      caught=$t
      break
    fi
  done
  if [ -n "$caught" ]; then
    echo "$name: caught by $caught ($(grep -m1 -E '^ERROR|Assertion|FAIL|no verdict' "$dir/$caught.log" | cut -c1-100))"
  else
    echo "$name: MISSED"
    missed=1
  fi
done < "$HERE/mutants.txt"

exit $missed
