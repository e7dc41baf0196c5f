#!/bin/sh
# Build one variant of a Murphi model with rumur, run it and judge the outcome.
# usage: check_variant.sh BUILD NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the error the run must stop on.
set -u
build=$1 name=$2 model=$3 expect=$4
shift 4
mkdir -p "$build"
src=$build/$name.m
cp "$model" "$src"

# constant overrides, each must match exactly one declaration
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if [ "$(grep -c "^  $constant : " "$src")" -ne 1 ]; then
    echo "FAIL $name: no single declaration of $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$src"
done

rumur ${RUMUR_FLAGS:---threads 2 --deadlock-detection stuttering} --output "$build/$name.c" "$src" || exit 1
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

log=$build/$name.log
"$build/$name" > "$log" 2>&1
rc=$?
summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
error=$(grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')

# covers this configuration cannot reach, given as 'name|name' in UNHIT
unhit=$(sed -n 's/^[[:space:]]*cover "\(.*\)" not hit$/\1/p' "$log" | sort | paste -sd'|')
waived=$(printf '%s' "${UNHIT:-}" | tr '|' '\n' | sort | paste -sd'|')

if [ "$expect" = pass ]; then
  if [ -z "$error" ] && [ -n "$summary" ] && [ "$unhit" = "$waived" ] \
     && { [ $rc -eq 0 ] || [ -n "$unhit" ]; }; then
    echo "PASS $name: $summary${unhit:+, unreachable here: $unhit}"
    exit 0
  fi
  echo "FAIL $name: exit $rc, ${error:-no error trace}, covers not hit: ${unhit:-none}, log $log"
  exit 1
fi

# seeded variant, must stop on the expected error. EXPECT may name several errors as
# 'text|text', because a planted bug can break more than one property and the verifier's
# threads decide which one it reports first.
old_ifs=$IFS
IFS='|'
for text in $expect; do
  case "$error" in
    *"$text"*)
      if [ $rc -ne 0 ]; then
        echo "CAUGHT $name: $error ($summary)"
        exit 0
      fi ;;
  esac
done
IFS=$old_ifs
echo "MISSED $name: expected \"$expect\", exit $rc, got \"${error:-no error}\", log $log"
exit 1
