#!/bin/sh
# Seeded bugs: each row edits one file of a copy of the controller, and its test must fail.
# Arguments, if any, name the rows to run.
REPO=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$REPO/build/sdram/mutants}
status=0
ONLY="$*"

mutant() {
  name=$1
  test=$2
  file=$3
  edit=$4
  if [ -n "$ONLY" ]; then
    case " $ONLY " in
      *" $name "*) ;;
      *) return ;;
    esac
  fi
  dir=$OUT/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$REPO"/rtl/core/tm_sdram_*.sv "$dir/rtl/"
  sed -i "$edit" "$dir/rtl/$file"
  if cmp -s "$REPO/rtl/core/$file" "$dir/rtl/$file"; then
    echo "$name: the edit did not apply"
    status=1
    return
  fi
  if make -C "$REPO/tests/unit/sdram" RTL="$dir/rtl" OUT="$dir" "$test" > "$dir/make.log" 2>&1; then
    echo "$name: $test passed, the bug was not caught"
    status=1
  else
    echo "$name: $test fails: $(cat "$dir/$test.log" "$dir/make.log" 2>/dev/null | grep -m1 -E 'ERROR|SDRAM model: [a-z]|%Error' | sed 's/^ *\[*[0-9]*\]* //')"
  fi
}

# trcd_short (tRCD of 16 ns, 2 cycles) is equivalent: a bank machine takes an ACTIVE a cycle
# late and holds rw_ok low in between, so no READ or WRITE can follow sooner than 3 cycles.
mutant trcd_gap       random      tm_sdram_bank.sv   's/assign rw_due = !act_q \&\& (rw_wait <= 4.d1);/assign rw_due = (rw_wait <= 4'"'"'d1);/'
mutant twr_short      random      tm_sdram_pkg.sv    's/WR_TO_PRE  = BURST_LEN - 1 + T_WR;/WR_TO_PRE  = BURST_LEN - 2 + T_WR;/'
mutant turnaround     random      tm_sdram_pkg.sv    's/RD_TO_WR   = CAS_LAT + BURST_LEN + 2;/RD_TO_WR   = CAS_LAT + BURST_LEN;/'
mutant dqm_polarity   random      tm_sdram_engine.sv 's/sd_dqm   <= ~wd_masks\[wr_word\];/sd_dqm   <= wd_masks[wr_word];/'
# drain_no_pre (leave the drain without waiting for the banks to close) is equivalent: the
# drain is left only once no write beat is on the pins, and by then every bank may be
# precharged, so PRECHARGE ALL goes out in the same cycle either way.
mutant soft_reset_pins reset      tm_sdram_ctrl.sv   's/.pin_rst_n     (pin_rst_n),/.pin_rst_n     (pin_rst_n \&\& !down_req_sd),/'
mutant stale_beats    reset       tm_sdram_front.sv  's/rr_valid <= {2{return_valid \&\& up_next}}/rr_valid <= {2{return_valid}}/'
mutant core_to_sdram  core_reset  tm_sdram_ctrl.sv   's/.arst_n(arst_sdram_n), .rst_n(sdram_n)/.arst_n(arst_sdram_n \&\& rst_core_n), .rst_n(sdram_n)/'
mutant pwrup_short    board_reset tm_sdram_pkg.sv    's/PWRUP_WAIT = 25000;/PWRUP_WAIT = 2500;/'
mutant ecc_uncorrected ecc        tm_sdram_front.sv  's/assign wd.data    = fixed;/assign wd.data    = stage_data.data;/'
mutant poison_kept    poison      tm_sdram_poison.sv "s/update_clear <= write_whole \& ~write_bad;/update_clear <= 2'b00;/"
mutant poison_partial poison      tm_sdram_front.sv  's/half_whole\[h\]   = \&stage_mask/half_whole[h]   = |stage_mask/'
mutant poison_uncounted poison    tm_sdram_poison.sv "s/overflow <= 1'b1;/overflow <= 1'b0;/"
mutant poison_twice   poison      tm_sdram_poison.sv "s/if (match != '0) begin/if (1'b0) begin/"
mutant capture_tap    capture     tm_sdram_rdpath.sv "s/tap <= line\[latency - 1'b1\];/tap <= line[latency];/"
mutant no_lookahead   efficiency  tm_sdram_engine.sv "s/n_prep     = n_ready \&\& c_valid/n_prep     = 1'b0 \&\& n_ready \&\& c_valid/"
mutant late_refresh   refresh     tm_sdram_pkg.sv    's/REF_URGENT         = 4;/REF_URGENT         = 8;/'
mutant ready_unsettled random     tm_sdram_engine.sv 's/c_pre_want = c_pre_ready \&\& c_valid \&\& !c_settle;/c_pre_want = c_pre_ready \&\& c_valid;/'
mutant bank_flag_gap  random      tm_sdram_bank.sv   's/act_ok    <= !(act || pre || refresh || mrs || any_q)/act_ok    <= !(act || pre || refresh || mrs)/'
mutant age_round_robin age_order   tm_sdram_front.sv  "s/assign grant    = (urgent != '0) ? (request \& first) : rotate;/assign grant    = rotate;/"
mutant age_unordered  age_order   tm_sdram_front.sv  's/older\[4 \* i + j\] <= (i != j) \&\& (rank.*;/older[4 * i + j] <= 1'"'"'b0;/'
mutant age_lenient    age_order   tm_sdram_front.sv  "s/assign grant    = (urgent != '0) ? (request \& first) : rotate;/assign grant    = ((request \& first) != '0) ? (request \& first) : rotate;/"
mutant lead_dropped   age_order   tm_sdram_front.sv  "s/rank\[k\]     = {1'b0, wr_wait\[k\]} + (AGE_W + 1)'(WRITE_LEAD);/rank[k]     = {1'b0, wr_wait[k]};/"
mutant lead_wrapped   age_order   tm_sdram_front.sv  "s/rank\[k\]     = {1'b0, wr_wait\[k\]} + (AGE_W + 1)'(WRITE_LEAD);/rank[k]     = {1'b0, AGE_W'(wr_wait[k] + AGE_W'(WRITE_LEAD))};/"
mutant lead_to_reads  age_order   tm_sdram_front.sv  "s/rank\[k\]     = {1'b0, wr_wait\[k\]} + (AGE_W + 1)'(WRITE_LEAD);/rank[k]     = {1'b0, wr_wait[k]};/; s/rank\[k + 2\] = {1'b0, rd_wait\[k\]};/rank[k + 2] = {1'b0, rd_wait[k]} + (AGE_W + 1)'(WRITE_LEAD);/"
mutant taken_side     urgent_read_taken tm_sdram_front.sv 's/assign rd_taken = grant\[3:2\];/assign rd_taken = {grant[2], grant[3]};/'
mutant taken_writes   urgent_read_taken tm_sdram_front.sv 's/assign rd_taken = grant\[3:2\];/assign rd_taken = grant[1:0];/'

exit $status

