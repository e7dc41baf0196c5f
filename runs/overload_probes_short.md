# Overload probes in short runs

`latency_overload_probes` sends 1,518-byte probes from port 3 to its idle queue 31 while ports
0 to 2 send at line rate with 12-byte gaps (3 Gb/s). We ran it with 12 probes instead of 100
at seeds 1 to 1,600, on the RTL of commit 0b376aa with the testbench of this branch, which
prints each probe's segment offset (the stream position of its header modulo 2,048, from the
reference model). Each run takes 4 to 8 s.

## Survey

1,560 runs passed. 9 runs had one probe over 20 us, and 31 stopped within 20 ns of power-on
at an RTL assertion (below). The 18,828 probes measured, by the block of the segment in which
the probe's header lies:

| Block | Offsets | Probes | Mean (us) | 99th percentile (us) | Worst (us) | Over 18 us | Over 20 us |
|---|---|---|---|---|---|---|---|
| 0 | 0 to 511 | 4,616 | 10.77 | 16.23 | 22.52 | 8 | 1 |
| 1 | 512 to 1023 | 4,919 | 10.90 | 17.09 | 22.87 | 18 | 4 |
| 2 | 1024 to 1535 | 5,075 | 10.85 | 16.43 | 21.14 | 10 | 1 |
| 3 | 1536 to 2047 | 4,218 | 10.88 | 16.90 | 20.99 | 20 | 3 |

A probe whose header lies in block 3 has its second block in the next segment. Those probes
go over 18 us about twice as often as the others, but the misses lie at every offset.

## Failing seeds

A copy of the harness (not committed) printed the side 1 reassembler's reads with their
queue and length, its chain lookups and the commits of queue 31. In every failing run the
probe's last commit came 7.6 to 11.1 us after its last byte, and its first read 5.8 to 11.8 us
after it. At least one of its channel 1 blocks was then read in two parts, with reads of other
queues of the side between them.

| Case | Probe | Segment offset | Latency (us) | Trace |
|---|---|---|---|---|
| `latency_overload_short_seed79` | 11 | 1,649 | 20.13 | block 3 in 22 and 3 beats, the next segment's lookup after the second read, its channel 1 block 2.5 us after the lookup |
| `latency_overload_short_seed877` | 7 | 1,732 | 20.99 | block 3 in 17 and 3 beats, a queue 22 read on channel 1 after the lookup, the next segment's channel 1 block 1.4 us after it |
| `latency_overload_short_seed1565` | 8 | 1,615 | 20.16 | block 3 in 17 and 11 beats, a queue 21 read on channel 1 after the lookup, the next segment's channel 1 block 2.6 us after it |
| `latency_overload_short_seed554` | 12 | 1,399 | 21.14 | block 3 in 25 and 7 beats, a queue 21 read on channel 1 after the lookup, the next segment's channel 1 block 2.0 us after it |
| `latency_overload_short_seed468` | 2 | 537 | 20.05 | one segment, channel 1 blocks in 18 and 13, 30 and 2 beats |
| `latency_overload_short_seed1470` | 10 | 704 | 20.55 | one segment, 17 and 3, 17 and 15 beats |
| `latency_overload_short_seed1471` | 7 | 540 | 21.21 | one segment, 19 and 12, 30 and 2 beats |
| `latency_overload_short_seed1555` | 5 | 333 | 22.52 | one segment, 18 and 14, 17 and 3 beats |
| `latency_overload_short_seed1556` | 4 | 541 | 22.87 | one segment, 18 and 13, 18 and 14 beats |

For example, seed 877, in microseconds after the probe's last byte:

```
 +11.37 rd_req ch=1 q=31 beats=17 addr=0095b0
 +13.27 rd_req ch=1 q=31 beats=3 addr=0095f4
 +13.35 lk_req q=31
 +13.61 rd_req ch=0 q=31 beats=32 addr=009c00
 +14.35 rd_req ch=1 q=22 beats=10 addr=0083c4
 +15.03 rd_req ch=1 q=31 beats=22 addr=009c00
 +17.23 rd_req ch=1 q=31 beats=10 addr=009c58
```

The first four rows meet the segment boundary, three in block 3 and one (seed 554) whose
block 3 is its second block. The other five stay in one segment and show the channel 1 split
already listed for `latency_overload_probes_seed5`. All nine cases are in `tests/cases/full/` and
listed in `tests/known_fail.txt`.

Commands:

```
make sim
build/tb/obj/tm_tb --case <12-probe copy of latency_overload_probes> --seed N     # seeds 1 to 1,600, 3 at once
python3 tb/run_tests.py --bin build/tb/obj/tm_tb --out <dir> --jobs 3 --timeout 900 \
    --known-fail tests/known_fail.txt tests/cases/full/latency_overload_short_seed*.case
```

## Power-on assertions

At 31 of the 1,600 seeds an RTL assertion stopped the run within 19 ns of time 0,
before the first reset edge: `tm_egress_sched` line 445 ("register read met a turn load") at
19 seeds, its line 448 (refill still waiting) at 5, and a `unique case` of `tm_sdram_front`
(line 217) at 7. The seeds are 188, 264, 283, 310, 312, 449, 592, 606, 644, 663, 672, 677, 784,
785, 846, 889, 900, 938, 939, 956, 1090, 1143, 1194, 1209, 1317, 1328, 1330, 1348, 1430, 1445 and
1457. `smoke` and `boot_single_reset` stop the same way at seed 188, so the seed alone decides
it. The scheduler's `check` flop and the other state start at random values, so these checks
can be armed before any reset. `make test-boot` runs seeds 1 to 40 only and does not meet it.

## Not checked

The trace shows the order of the reads, not why the reassembler picked each one, and the
boundary rows are expected, not shown, to pass after a fix of the boundary case. The other
five may not. The controller's side of each wait was not traced.

## After the change

With the backlog hold and whole express channel 1 reads of attempt 6
(`runs/sdram_request_latency.md`), on the RTL of commit 06c38ca (release 1.5's RTL but for the SECDED change, which is proved
equal):
`latency_overload_short_seed79` at seeds 1 to 400 gave 4,740 probes, none over 20 us, 3 over
18 us, the worst 18.97 us and the mean 10.33 us. The nine failing cases above all pass and left
`tests/known_fail.txt`. Five of those 400 seeds (188, 264, 283, 310 and 312) stopped at the
power-on assertions.

The harness now turns the RTL assertions on 100 ns into the power-on pulse, after the first
clock edges under reset (`doc/verification.rst`). With it, the five seeds above run to the end
and pass.
