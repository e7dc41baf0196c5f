#!/bin/sh
# Seeded bugs in copies of the packer RTL: each must make at least one unit test fail.
set -u
ROOT=${ROOT:-$(cd ../../.. && pwd)}
BUILD=${BUILD:-$ROOT/build/packer}
HERE=$(cd "$(dirname "$0")" && pwd)
status=0

# name @ file @ original text @ seeded text @ tests
cat > "$BUILD/mutants.txt" <<'LIST'
no_bypass@tm_packer_align.sv@assign residue_in = bypass_hit ? bypass_data : s3_residue;@assign residue_in = s3_residue;@back_to_back
commit_any_order@tm_packer_writer.sv@&& ((slot[q][1 - c] == SLOT_FREE) || (newer[q] == 1'(1 - c)));@;@random
no_resend@tm_packer_writer.sv@assign lost_now[c][q] = slot[q][c] == SLOT_LOST;@assign lost_now[c][q] = 1'b0;@channel_down
no_aged_priority@tm_packer_writer.sv@assign aged_residue[q]    = aged[q] && residue_waiting[q] && !has_full[q];@assign aged_residue[q]    = 1'b0;@aged
credit_partial_beat@tm_packer_writer.sv@assign freed    = cm_next[LPOS_W-1:4] - cm_old[LPOS_W-1:4];@assign freed    = cm_next[LPOS_W-1:4] - cm_old[LPOS_W-1:4] + 9'(cm_next[3:0] != 4'd0);@random
commit_before_header@tm_packer_writer.sv@assign commit_req[q] = (retire[0][q] || retire[1][q]) && !fh_pending[q]@assign commit_req[q] = (retire[0][q] || retire[1][q])@random
first_priority_once@tm_packer_writer.sv@if (fire_new && (c_qid == LQID_W'(q)) && fresh_eop[q] && frame_sent) begin@if (fire_new && (c_qid == LQID_W'(q))) begin@aged
stale_check_bits@tm_packer_align.sv@tm_beat_ecc_enc u_enc_full (.data(s4_merged), .ecc(merged_ecc));@tm_beat_ecc_enc u_enc_full (.data(s4_residue), .ecc(merged_ecc));@random
age_round_robin@tm_packer_writer.sv@arb_req[c]   = (first_oldest[c] != '0) ? first_oldest[c] : first_req[c];@arb_req[c]   = first_req[c];@age_order
urgent_low@tm_packer_writer.sv@wr_urgent[c] <= urgent_set[c] != '0;@wr_urgent[c] <= 1'b0;@age_order
urgent_unsent@tm_packer_writer.sv@set[q] = set[q] || urgent_sent[{LQID_W'(q), 1'(c)}];@set[q] = set[q];@age_order
urgent_backlog@tm_packer_writer.sv@set = base[c] & (candidate_aged | candidate_first);@set = base[c] & (candidate_aged | candidate_first | candidate_full);@age_order
wait_of_candidates@tm_packer_writer.sv@wr_wait[c]   <= scan_wait[c + 2];@wr_wait[c]   <= scan_wait[c];@age_order age_scan
tail_off@tm_packer_writer.sv@assign tail[q]            = fresh_eop[q] && long_end[q] && (staged_pos[q] == fresh_end[q]);@assign tail[q]            = 1'b0;@fresh_tail aged
tail_short_frames@tm_packer_writer.sv@assign tail[q]            = fresh_eop[q] && long_end[q] && (staged_pos[q] == fresh_end[q]);@assign tail[q]            = fresh_eop[q] && (staged_pos[q] == fresh_end[q]);@fresh_tail
scan_youngest@tm_age_scan.sv@(!run_found[s] || (wait_now > run_wait[s]));@(!run_found[s] || (wait_now < run_wait[s]));@age_scan age_order
scan_tie_higher@tm_age_scan.sv@(!run_found[s] || (wait_now > run_wait[s]));@(!run_found[s] || (wait_now >= run_wait[s]));@age_scan
no_saturation@tm_age_scan.sv@assign wait_now = restamp[visit] ? '0 : (over ? '1 : elapsed);@assign wait_now = restamp[visit] ? '0 : elapsed;@age_scan
saturation_kept@tm_age_scan.sv@held[q] <= 1'b0;@held[q] <= held[q];@age_scan
LIST

printf '%-22s %-14s %s\n' mutant test verdict | tee "$BUILD/mutants_result.txt"
while IFS='@' read -r name file from to tests; do
  dir="$BUILD/mutant_$name"
  rm -rf "$dir" && mkdir -p "$dir/rtl"
  cp "$ROOT"/rtl/core/tm_packer*.sv "$ROOT"/rtl/lib/tm_age_scan.sv "$dir/rtl/"
  if ! python3 - "$dir/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(old, new))
PY
  then
    printf '%-22s %-14s %s\n' "$name" - "FAIL: seeded text not found once" | tee -a "$BUILD/mutants_result.txt"
    status=1
    continue
  fi
  rtl="$ROOT/rtl/core/tm_pkg.sv $dir/rtl/tm_packer_pkg.sv $(ls "$dir"/rtl/tm_packer*.sv | grep -v _pkg.sv | tr '\n' ' ')"
  rtl="$rtl $ROOT/rtl/lib/tm_secded_enc.sv $ROOT/rtl/lib/tm_secded_fix.sv $ROOT/rtl/lib/tm_secded_locate.sv $ROOT/rtl/lib/tm_secded_flip.sv $ROOT/rtl/lib/tm_beat_ecc_enc.sv"
  rtl="$rtl $ROOT/rtl/lib/tm_beat_ecc_dec.sv $ROOT/rtl/lib/tm_mem_write.sv $ROOT/rtl/lib/tm_mem_check.sv $dir/rtl/tm_age_scan.sv"
  rtl="$rtl $ROOT/rtl/tech/fpga/tm_rf.sv $ROOT/rtl/tech/fpga/tm_sram_1c.sv"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
       -DTB_SIDE=1 --Mdir "$dir/obj" -o Vtb_packer $rtl "$HERE/tb_packer.sv" --top-module tb_packer \
       > "$dir/build.log" 2>&1 < /dev/null; then
    printf '%-22s %-14s %s\n' "$name" - "FAIL: does not build" | tee -a "$BUILD/mutants_result.txt"
    status=1
    continue
  fi
  caught=0
  for t in $tests; do
    timeout 1200 "$dir/obj/Vtb_packer" +test=$t +seed=1 > "$dir/$t.log" 2>&1 < /dev/null
    if grep -q '^PASS' "$dir/$t.log"; then
      verdict="not caught"
    else
      verdict="caught: $(grep -m1 -E '^(ERROR|FAIL)' "$dir/$t.log" | cut -c1-90)"
      caught=1
    fi
    printf '%-22s %-14s %s\n' "$name" "$t" "$verdict" | tee -a "$BUILD/mutants_result.txt"
  done
  [ $caught -eq 1 ] || status=1
done < "$BUILD/mutants.txt"
exit $status
