# Shaping cases and the conformance monitor

The top-level shaping cases and the monitor of `doc/verification.rst` (Shaping monitor) were
run in three places: on the branch itself, whose RTL is release 1.0 without a shaper; in a
scratch worktree with the earlier shaper's `tm_egress_sched.sv` (commit 8e658db) copied in,
as a dry run of the harness; and in a scratch merge of this branch with the shaper branch at
commit 8e55351, the RTL of the reviewed plan. Verilator 5.046, two jobs for the CI cases and
three for the full-length runs, on the 15-core machine beside other runs.

## The monitor seen to fail

`tm_tb --selftest` feeds the monitor streams of 1,000-byte frames for a queue at 100 Mb/s with
a 4,000-byte cap and M = 64, without the chip. Every scenario gave the checks it must:

| Scenario | Checks fired |
|---|---|
| at the rate, backlogged | none, 189 windows of 10 ms checked |
| 3% above the rate | `shape.upper` |
| 3% below the rate, backlogged | `shape.lower` |
| rate doubled in mid-stream | none |
| shaping switched off in mid-stream, then line rate | none |
| burst after 1 ms idle within cap, 2 M and one frame | none |
| the same with two frames more | `shape.upper` |
| two frames at once from a `LEVEL` of 0 | `shape.upper` |

Through the chip, `shape_selftest_rate` has the monitor decode every rate at half its value.
On the merged shaper it passes because its check fires as intended:

    FAIL shape.upper    t=575.372 us: queue 9 at the grants: 3237 bytes started in the 167.428 us from 407.945 to 575.372 us, above its burst 0 + 2 x M 64 + one frame 1522 + 50.0000 Mb/s x 167.428 us = 2696 bytes
    FAIL shape.upper    t=684.368 us: queue 9 at the pins: 3611 bytes started in the 254.952 us from 418.705 to 673.656 us, above the 1717 bytes that its bucket held + 50.0000 Mb/s x 254.952 us = 3311 bytes
    RESULT PASS shape_selftest_rate (check shape.upper fired as intended)

(The wording "its burst" of that run is "its cap" from commit e69a23b on.)

On release 1.0, which has no shaper, every other shaping case fails: the register read-back
of `RATE`, `LEVEL` or `SHAPE` where the case reads one back first, and the monitor's upper
bound everywhere else, for example in `shape_change` (monitor of commit cebaef1):
`queue 9: 3082 bytes started in the 72.595 us from 418.663 to 491.258 us, above the 1849
bytes that its bucket held + 100.0000 Mb/s x 72.595 us = 2756 bytes`.

## A monitor fault found on the merged shaper

The first run on the merge (monitor of commit b48b73d) failed four cases in the grants view:
`shape_burst_min`, `shape_burst_max`, `shape_all_32` and `shape_backpressure`. Each failure fell
on the last write of the case, the one that clears `SHAPE` before the drain. The harness told
the monitor of a write only when the answer came back, but the chip acts on the write while
the command is still under way, so a frame that had waited for its credit was granted at once
and was checked against the old, shaped setting. The trace of `shape_burst_min` showed the
fourth grant at 5,600.093 us, 0.47 us after the command started at 5,599.627 us. The monitor
now opens the looser of the old and new setting at the start of the command and fixes its
settling time from the answer (commit 3d9931c).

| Run on the merge (18 cases and the self-test) | Pass | Fail |
|---|---|---|
| monitor of b48b73d | 15 | 4 (`shape.upper` at the grants, on the final `SHAPE` write) |
| monitor of 3d9931c | 19 | 0 |

The dry run on the earlier shaper passed the cases whose rules it shares and failed where
the reviewed plan changed them (a cap of (B + 1) x 2 KB and 0 for B = 0, and `RATE` and
`LEVEL` swept to 0 by a reset), as expected. It also gave the first measure of the transmit
path's spread, 0.38 to 4.70 us from grant to pin.

## Results on the shaper of 8e55351

CI cases (`tb/run_tests.py --jobs 2 tests/cases/shape_*.case` in the merge, after 3d9931c):
19 passed, 0 failed, and `shape_pause` (added in the next commit) passed on the merge with
commit e69a23b's harness and the case of the commit after it.

| Case | Result | Figures |
|---|---|---|
| `shape_rate_1m` | pass | 4 frames in 3 ms, `LEVEL` -91 at the end |
| `shape_rate_100m` | pass | 101.77 Mb/s over 3 ms, queues 8 and 10 873.0 |
| `shape_rate_line` | pass | 971.52 Mb/s over 6 ms at 968.75 set, 502 frames |
| `shape_burst_min` | pass | `LEVEL` 0 after 2 ms idle, one frame in the first 200 us (60.7 Mb/s) |
| `shape_burst_max` | pass | `LEVEL` 65,536 after 1.6 ms idle, 954.2 Mb/s over the first 700 us |
| `shape_strict` | pass | queue 31 49.73 Mb/s, 24 and 25 together 916.1 |
| `shape_all_32` | pass | 447.7, 453.6, 455.9, 450.7 Mb/s per port at 450 set |
| `shape_port_over` | pass | class 7 300.25, class 6 201.37, port 975.9 Mb/s |
| `shape_change` | pass | 100.61, 200.68, 51.82 Mb/s in the three settings |
| `shape_off` | pass | 95.57, then 978.75 with shaping off, then 98.60 |
| `shape_backpressure` | pass | port 0 paused, queue 24 0.0 Mb/s over 3 ms, queue 17 48.58 |
| `shape_reset_rx`, `_tx`, `_sdram`, `_host` | pass | registers and buckets kept, rates after the reset |
| `shape_reset_board` | pass | `SHAPE`, `MODE`, `RATE`, `LEVEL` read 0, shaped again from `RATE` alone |
| `shape_pause` | pass | three pauses of 205 us, least margin 82 bytes at the grants, 333 at the pins, grant to pin up to 203.7 us |
| `shape_registers` | pass | 4 patterns on 64 words, `SHAPE` of 4 ports |
| `shape_selftest_rate` | pass | `shape.upper` fired |

The least margin left in the grants' bucket was 22 bytes (`shape_backpressure`), so the
shaper keeps the specification's bound with almost nothing to spare where a queue starts from
an empty bucket with long frames, which is what the bound allows. From grant to pin the
frames took 0.38 to 4.70 us in every case, within the 512 bytes of the transmit FIFO and one
frame that the pins' bound adds.

`make test TB_JOBS=2` in the same merge (commit e69a23b's harness with `shape_pause`): 71
passed, 0 failed, the 52 cases of release 1.0 among them.

On this branch alone (release 1.0 RTL, harness of commit 8bb1342), `make test TB_JOBS=2`
gives 53 passed and 18 failed: the 52 cases of release 1.0 and `shape_selftest_rate` pass,
and every other shaping case fails, as it must without a shaper.

## Full-length runs on the merge

`tb/run_tests.py --jobs 3 --timeout 14400` over every case of `tests/cases/full/` in the merge
of this branch (commit 3d9931c) with 8e55351, then `full_shape_32q` again after its fix
(commit e69a23b), each with shaping off unless the case sets it.

| Case | Result | Figures | Wall time |
|---|---|---|---|
| `full_shape_32q` (3d9931c) | fail | only `shape.unchecked`: the slowest queues sent 75 frames against the case's 100; every bound kept, 2,400.5 Mb/s out | 150 s |
| `full_shape_32q` (e69a23b) | pass | 2,400.5 Mb/s out (600.1 a port), per queue over 24 ms 31.37 to 118.91 Mb/s, each within 0.62% of its rate, least 10 ms window 0.9715 of rate x window (allowed 0.99 less one frame), least margin 25 bytes at the grants and 33 at the pins, no loss, no pause | 138 s |
| `full_shape_rates` | pass | 0.985 Mb/s at 1.0010 set, 100.033 at 100, 967.15 at 968.75 over 25 ms; 254 and 1,267 windows of 10 ms, least 0.9879 and 0.9966 | 126 s |
| `full_shape_backlog` | pass | port 0 sent 3 XOFF and 2 XON, queue 17 99.986 Mb/s and queue 24 4.05 Mb/s over 30 ms, 235 windows of 10 ms for queue 17, no loss | 201 s |
| `full_1518` | pass | 2,482.2 Mb/s, no loss, no pause, utilisation 0.627 and 0.626, as release 1.0 | 102 s |
| `full_64` | pass | 2,496.8 Mb/s, no loss, no pause, utilisation 0.665 and 0.662, as release 1.0 | 117 s |
| `full_lockstep_2q` | pass | 982.4 Mb/s on each of ports 1 and 3, utilisation 0.498 | 51 s |
| `full_lockstep_3q` | pass | 830.6 Mb/s on each of three ports, utilisation 0.631 | 53 s |
| `latency_flush_limit` | pass | six probes 16.5 to 19.9 us | 12 s |
| `proto_free_pool` | pass | held and drained, none lost | 798 s |
| `admission_floor` | pass | `FREE_MIN` 71 (0x47), none lost | 857 s |

The 1 Mb/s queue's 10 ms windows are met by any output, because a window holds 1,251 bytes of
credit, less than one frame. Its long-run rate is the scheduler unit test's to measure.

## Again on the shaper of d9d2876

The shaper branch then changed the scheduler's state RAM wrapper (`SPLIT_ACCESS`, commit
c909a55) and its page (d9d2876). A new scratch merge of that commit with this branch (harness
of commit 8bb1342) gave:

| Run | Result |
|---|---|
| `tb/run_tests.py --jobs 2 tests/cases/shape_*.case` | 20 passed (19 cases and the self-test), 0 failed |
| `make test TB_JOBS=2` | 71 passed, 0 failed |
| every case of `tests/cases/full/`, `--jobs 3` | 11 passed (10 cases and the self-test), 0 failed, every figure the same as on 8e55351 to the last digit printed: `full_shape_32q` 2,400.5 Mb/s with least window 0.9715 and least margins 25 and 33 bytes, `full_1518` 2,482.2, `full_64` 2,496.8, `admission_floor` `FREE_MIN` 71 |

## Again on the shaper of 8c9a950

The shaper branch's last RTL change (commit a8d1432, a refill requested before a charge runs
before it) came with size records and page edits up to commit 8c9a950. A scratch merge of
that commit with this branch (harness of commit 91e61aa) gave:

| Run | Result |
|---|---|
| `tb/run_tests.py --jobs 2 tests/cases/shape_*.case` | 20 passed, 0 failed |
| every case of `tests/cases/full/`, `--jobs 3` | 11 passed, 0 failed, every figure as on 8e55351 and d9d2876 |
| `make test TB_JOBS=2` | 71 passed, 0 failed |
| `make test-asic TB_JOBS=2` (ASIC wrapper bodies) | 71 passed, 0 failed |
| `make coverage TB_JOBS=2` | 71 passed, RTL line coverage 96.5% (4,460 of 4,624 lines), `tm_egress_sched.sv` 216 of 217 (99.5%) |

## Not run, and limits

- The full `make release`, `make test-boot`, the four-state run and the netlist smoke test
  were not run on the merge.
- The lower bound depends on the case to say where a port has no room (`shape_exempt`); the
  monitor itself only knows of pauses, resets and channel stops.
- The 20 us age that makes a frame count as backlogged is the idle-queue latency limit. A queue
  whose frames took longer to reach the scheduler would be counted as backlogged too early;
  no case showed it.
- The matching of frames to grants that gives `grant_to_pin_us` is a measurement only, and is
  restarted at every transmit or board reset.
