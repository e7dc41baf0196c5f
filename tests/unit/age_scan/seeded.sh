#!/bin/bash
# Seeded bugs in copies of tm_age_scan: each must make the simulation fail.
# Names given as arguments limit the run to those bugs.
set -u
ROOT=${ROOT:-$(cd "$(dirname "$0")/../../.." && pwd)}
BUILD=${BUILD:-$ROOT/build/age_scan}
SWEEPS=${SWEEPS:-6000}
HERE=$(cd "$(dirname "$0")" && pwd)
src=$ROOT/rtl/lib/tm_age_scan.sv
only=" $* "
status=0

mutant() {
  local name=$1 script=$2
  if [ "$only" != "  " ] && [ "${only#* $name }" = "$only" ]; then
    return
  fi
  local dir=$BUILD/seeded/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  sed -e "$script" "$src" > "$dir/tm_age_scan.sv"
  if cmp -s "$src" "$dir/tm_age_scan.sv"; then
    echo "$name: the edit did not apply"
    status=1
    return
  fi
  make -s -C "$HERE" --no-print-directory sim DUT="$dir/tm_age_scan.sv" BUILD="$dir" SWEEPS="$SWEEPS" > "$dir/make.log" 2>&1
  if [ ! -s "$dir/sim.log" ]; then
    echo "$name: no simulation log"
    status=1
  elif grep -q '^PASS' "$dir/sim.log"; then
    echo "$name: MISSED"
    status=1
  else
    echo "$name: caught ($(grep -m1 -E '^ERROR|^FAIL' "$dir/sim.log" | cut -c1-110))"
  fi
}

# equal waits go to the later queue
mutant tie_to_later     's/(wait_now > run_wait\[s\])/(wait_now >= run_wait[s])/'
# the youngest member wins
mutant compare_reversed 's/(wait_now > run_wait\[s\])/(wait_now < run_wait[s])/'
# a wait past 128 steps is not saturated
mutant no_saturation    "s/(over ? '1 : elapsed)/elapsed/"
# saturation only while the 8-bit wait is 128 or more, so a wait past 256 steps looks young
mutant held_ignored     's/assign over     = held\[visit\] || elapsed\[AGE_W-1\];/assign over     = elapsed[AGE_W-1];/'
# a restamp does not end the saturation
mutant held_kept        's/        if (restamp\[q\])$/        if (1'"'"'b0)/'
# a queue restamped in its visit cycle keeps its old wait
mutant restamp_ignored  "s/assign wait_now = restamp\[visit\] ? '0 : /assign wait_now = /"
# the last visit of a sweep is left out of the published results
mutant publish_no_last  's/found\[s\]       <= run_found\[s\] || visit_member\[s\];/found[s]       <= run_found[s];/; s/oldest\[s\]      <= take\[s\] ? visit : run_index\[s\];/oldest[s]      <= run_index[s];/; s/oldest_wait\[s\] <= take\[s\] ? wait_now : run_wait\[s\];/oldest_wait[s] <= run_wait[s];/'
# the running wait is not cleared between sweeps, so an empty set reports a stale wait
mutant empty_stale      "/          run_wait\[s\]    <= '0;/d"

exit $status
