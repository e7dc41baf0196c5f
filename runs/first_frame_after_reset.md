# First frame of a queue after reset

A 1,518-byte frame to an idle queue must leave within 20 us of its last byte. The probe
cases so far sent every probe to queue 31, which had held frames before, so none of them was
the first frame of its queue since reset. The `latency_first_frame_*` cases give port 3 a new
class through `PORT_CFG[3]` before each of eight probes, in random order, while ports 0 to 2
carry the traffic of `latency_overload_probes` (line rate with 12-byte gaps) or
`latency_rated_probes` (833.3 Mb/s each). Each probe is the first frame of queue 24 + class.
The harness change is the `classes` key of `latency`, described in the verification page.

All figures are from the RTL of commit 0b376aa with the testbench of this branch.

## Seed survey

Seeds 1 to 100 of each load, eight probes a seed. The controls are the same cases with one
64-byte frame sent to each of queues 24 to 31 before the traffic starts, so the probes meet
idle queues that have held a frame (a copy of the harness with the first-frame check taken
out, not committed). Their probes start at segment offset 68 instead of 0, so both stay
inside one segment.

| Run | Seeds failing | Probes over 20 us | Over 18 us | Worst (us) | Mean (us) |
|---|---|---|---|---|---|
| first frames, line rate | 68 of 100 | 122 of 800 | 205 | 33.22 | 15.43 |
| first frames, 833.3 Mb/s | 8 of 100 | 8 of 800 | 29 | 23.18 | 12.35 |
| control, line rate | 0 of 100 | 0 of 800 | 2 | 18.76 | 11.02 |
| control, 833.3 Mb/s | 0 of 100 | 0 of 800 | 0 | 17.73 | 10.56 |

## Cause

A second copy of the harness printed the rise of every `fresh` and `idle` bit of the
reassembler engines (`tm_reasm_engine`) for the failing seeds of the table below. Each of the
14 probes over 20 us had its queue never fresh while it waited, and the queue's `idle` bit rose
for the first time within 1.4 us of the probe's first byte leaving, once the frame had been
fetched up to its commit. The engine clears `idle` at reset, and a commit makes a queue fresh
only while `idle` is set, so a first frame is served as backlog unless an early fetch catches
up with its commits. Every probe that did become fresh left within 14.4 us. For example, at
line rate and seed 78:

```
TRACE idle queue=30 t=936.237
MEASURE latency port=3 queue=30 size=1518 probe=8 last_in_us=904.222 last_in_to_first_out_us=33.215 frames_enqueued_ahead=4 segment_offset=0 gap_us=10.09 OVER
```

## Cases

| Case | Result on 0b376aa | Worst probe |
|---|---|---|
| `latency_first_frame_overload_seed78` | fails, 2 of 8 over | 33.22 us, queue 30 |
| `latency_first_frame_overload_seed68` | fails, 5 of 8 over | 31.57 us, queue 25 |
| `latency_first_frame_overload_seed5` | fails, 2 of 8 over | 28.25 us, queue 30 |
| `latency_first_frame_overload_seed1` | fails, 1 of 8 over | 21.42 us, queue 28 |
| `latency_first_frame_overload_seed34` | passes | 16.13 us |
| `latency_first_frame_overload_seed13` | passes | 16.66 us |
| `latency_first_frame_rated_seed56` | fails, 1 of 8 over | 23.18 us, queue 28 |
| `latency_first_frame_rated_seed51` | fails, 1 of 8 over | 22.14 us, queue 24 |
| `latency_first_frame_rated_seed4` | fails, 1 of 8 over | 22.02 us, queue 27 |
| `latency_first_frame_rated_seed37` | fails, 1 of 8 over | 21.77 us, queue 29 |
| `latency_first_frame_rated_seed44` | passes | 12.99 us |
| `latency_first_frame_rated_seed68` | passes | 11.99 us |
| `selftest_latency_used_queue` | passes, `tb.latency` fires at the used queue 27 | |

The failing cases are listed in `tests/known_fail.txt`. Each case takes 3 to 4 s, so the
twelve are in `tests/cases/` and add about 40 s of CPU time to `make test`. The
first-frame check also fired in a draft of the case that left port 3's egress at its
configured default (port 1): `queue 10 has held a frame since reset, so probe 1 is not its first`.

Commands:

```
make sim
python3 tb/run_tests.py --bin build/tb/obj/tm_tb --out <dir> --jobs 3 --timeout 600 --seeds 100 <case>
python3 tb/run_tests.py --bin build/tb/obj/tm_tb --out <dir> --jobs 3 --timeout 900 \
    --known-fail tests/known_fail.txt tests/cases/latency_first_frame_*.case tests/cases/selftest_latency_used_queue.case
```

## Not checked

`TB_JOBS=3 make test` on this branch: the self-test and 93 cases passed, and the 8 listed
first-frame seeds failed as listed (exit code 0). `latency_worst`, `latency_overload_probes` and
`latency_overload_short_seed877` gave the same output with the testbench of 0b376aa, apart from
the new `segment_offset` field, so the harness change moves no seed.

The controls show the probe of a queue that has held a frame, not the fixed RTL, so the
failing cases are expected, not shown, to pass after a fix. `make test-asic`, `make coverage`
and the board-top testbench were not run on this branch. Some seeds stop every case at an RTL
assertion within 19 ns of power-on (`runs/overload_probes_short.md`). None of the seeds above is
one of them.

## After the change

The reassembler's idle flags now reset to 1 (attempt 6 of `runs/sdram_request_latency.md`),
so a queue's first frame after a reset is fresh. On the RTL of commit 06c38ca, which is
release 1.5's (d7dc38e) but for the SECDED encoder and syndrome, proved equal to their earlier
bodies (`make formal-secded`), with this testbench:

| Run | Seeds failing | Probes over 20 us | Over 18 us | Worst (us) | Mean (us) |
|---|---|---|---|---|---|
| first frames, line rate (`latency_first_frame_overload_seed1` at seeds 1 to 100) | 0 of 100 | 0 of 800 | 1 | 18.50 | 11.38 |
| first frames, 833.3 Mb/s (`latency_first_frame_rated_seed4` at seeds 1 to 100) | 0 of 100 | 0 of 800 | 1 | 19.18 | 11.05 |

Every one of the twelve cases passes, the eight listed ones included, so they left
`tests/known_fail.txt`. `make test` on that RTL: 101 passed, 0 failed.
