#!/bin/bash
# Seeded bugs in tm_desc from the protocol model: each must make at least one unit test fail.
set -u
BUILD=${BUILD:?} ROOT=${ROOT:?}
here=$(cd "$(dirname "$0")" && pwd)
src=$ROOT/rtl/core/tm_desc.sv
status=0

mutant() {
  local name=$1 script=$2
  local dir=$BUILD/mutants/$name
  mkdir -p "$dir"
  sed -e "$script" "$src" > "$dir/tm_desc.sv"
  if cmp -s "$src" "$dir/tm_desc.sv"; then
    echo "$name: ERROR, the edit did not apply"
    status=1
    return
  fi
  make -C "$here" --no-print-directory sim DUT="$dir/tm_desc.sv" BUILD="$dir" > "$dir/run.log" 2>&1
  if grep -q FAIL "$dir/results.txt" 2>/dev/null; then
    echo "$name: caught ($(grep FAIL "$dir/results.txt" | cut -d: -f1 | paste -sd' '))"
  else
    echo "$name: MISSED"
    status=1
  fi
}

# queue-word bypass only from the previous cycle
mutant no_second_bypass 's/else if (hist2_valid \&\& (hist2.q == s3.q))/else if (1'"'"'b0)/'

# prefetch reads the next entry when one free entry is left
mutant pop_read_last 's/!pf_count\[1\] \&\& fcount_many;/!pf_count[1] \&\& (fcount_many || fcount_one);/; s/!pf_count\[1\] \&\& fcount_one;/1'"'"'b0;/'

# push looks at the free count from before the same-cycle pop
mutant push_ignores_pop 's/(push \&\& (fcount_left != '"'"'0))/(push \&\& (fcount != '"'"'0))/; s/else if (push \&\& (fcount_left == '"'"'0))/else if (push \&\& (fcount == '"'"'0))/'

# a refused pop is not given the next cycle
mutant pop_not_held 's/    if (pop_refused) begin/    if (1'"'"'b0) begin/'

exit $status
