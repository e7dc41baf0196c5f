# SDRAM request latency of an idle queue

## Cause

A 1,518-byte frame on an idle queue must leave within 20 us of its last byte. Probes with the
other ports at the rated 2.5 Gb/s and at line rate measured up to 22 us and 26 us. The
controller's core side granted a read whenever the command FIFO had room, so the 16-entry
FIFO could hold up to 16 bursts of reads (about 16 us) ahead of an idle queue's short request,
served in order. Writes were held back only by their data, so the write side queued little and
the reads filled the FIFO. The budget counted one burst ahead per channel at each step, which
nothing in the design bounded.

## Fix

`tm_sdram_front` grants a request only while fewer than `AHEAD_LIMIT` (12) granted beats wait
to be performed, counted in `clk_core` from grants, the write-data FIFO's write-side level
and read beats returned. A request in the holding register then has at most 11 + 4 x 32 = 139
beats ahead. The limit is derived on the controller page from the read return (220 ns, 7
beats) and the grant-to-engine path with the bank opened (128 ns, 4 beats): 7 + 4 + 1 = 12.
The latency budget was derived again on the budgets page from the mended request path.

The derivation shows that the limit is not enough. With the controller's backlog bounded, the
waits move to the requesters and the round robin: the packer's channel engine and the
holding register each hold a burst of another queue, each request of a requester waits one
round of the controller's round robin (up to 128 beats), and the reassembler serves a queue
round robin with 15 others once it is no longer fresh. The derived worst case under load is
119 us, against 5.8 us with the rest of the buffer idle. The target is not met at the worst
alignment under load.

A second step was tried and withdrawn (commit c16feb0, reverted in the next commit): the last
burst of an idle queue's long frame took its residue along, and a reassembler queue stayed fresh
until a burst reached a committed frame end. It lowered the medians by about 0.7 and 1.5 us
but not the tails (table below), and the packer unit test `aged` failed on it, because that
test expects the residue as a separate write ("full beats of the idle queue's frame not
committed", "residue written 319 cycles after its age, bound 204"). `make test` passed 80 of
80 on that step.

## Probes

The probes are quick cases outside the tree, in the shape of the defect's cases A and B:
ports 0 and 2 send 1,518-byte VLAN frames and port 1 sends 64 to 1,518 bytes, to classes 0 to
6 of egress ports 1, 2 and 0, and port 3 sends 150 probes of 1,518 bytes to its idle queue 31
(egress 3, class 7), each once the queue has been idle for 5 us. A is 833 Mb/s per port, B is
line rate (`load=1.0`). Each case ran at seeds 1 to 4 (`tb/run_tests.py --seeds 4`), and each
probe measures its own frame from its last byte in to its first byte out. Figures in us over
600 probes per row.

| RTL | Case | Median | 95th percentile | Worst | Over 20 us |
|---|---|---|---|---|---|
| b9673b1 (before) | A | 14.09 | 17.32 | 22.07 | 4 |
| | B | 13.77 | 20.50 | 26.49 | 35 |
| 670f48d (limit) | A | 13.94 | 17.18 | 20.60 | 1 |
| | B | 14.15 | 20.69 | 31.29 | 40 |
| c16feb0 (withdrawn) | A | 13.41 | 17.43 | 25.62 | 3 |
| | B | 12.61 | 19.26 | 28.85 | 27 |

The probe cases of the latency test branch (`latency_rated_probes` and
`latency_overload_probes`, 100 probes each, with that branch's testbench) were run against
f211267 outside the tree:

| Case | b9673b1 (as that branch records it) | f211267 |
|---|---|---|
| `latency_rated_probes` | fail, probe 6 at 20.15 us | pass, 7.96 to 16.63 us, mean 12.17 |
| `latency_overload_probes` | fail, 6 of 100 over 20 us, up to 25.3 us | fail, 3 of 100 over 20 us (20.43, 21.19 and 21.41 us), mean 14.08 |
| `full/latency_rated_probes_long` | pass, 600 probes, up to 19.62 us, mean 11.71 | pass, up to 19.29 us, mean 11.95, 9 over 18 us |
| `full/latency_overload_probes_long` | fail, 25 of 600 over 20 us, up to 30.73 us, mean 13.92 | fail, 23 of 600 over 20 us, up to 29.42 us, mean 14.21 |

A trace of the 27.1 us probe of B at seed 4 on c16feb0 (grants, completions, commits and
fetches of queue 31) showed where the time goes: each write and read of the frame waited 1.2
to 1.9 us from the holding register to its grant, behind one round of the other requesters'
32-beat bursts, and the packer's channel engine picked the frame's next burst 3.0 and 3.6 us
after the queue's slot was free, while it held bursts of other queues waiting for the
controller. These are the waits that the budget now derives, and none of them is in the
command FIFO.

## Controller unit test

`make -C tests/unit/sdram bound` saturates all four requesters with up to 16 requests each,
32-beat and then random bursts, and checks that every request completes within 139 beats of
other requests after it was accepted, plus 7 beats for the completion or last beat to come
back (146).

| RTL | Result |
|---|---|
| b9673b1 (controller of the release, package with the new constant) | fail, 417 errors: reads waited up to 645 beats and writes up to 6,848 |
| 670f48d | pass: 539 writes, worst 112 beats; 546 reads, worst 141 beats |

## Throughput

| Case | b9673b1 (`runs/release_verification.md`) | 670f48d |
|---|---|---|
| `full_1518` | 2,482.2 Mb/s, utilisation 0.627, 0.626 | 2,482.2 Mb/s, utilisation 0.627, 0.626 |
| `full_64` | 2,496.8 Mb/s, utilisation 0.665, 0.662 | 2,496.7 Mb/s, utilisation 0.665, 0.662 |

Both passed with no loss and no pause. `full_64` carried 0.1 Mb/s less in its 20 ms window,
about four 64-byte frames, at the same utilisation. Whether that is the window's alignment or
a real loss of rate was not decided.

## Controller unit tests

`make -C tests/unit/sdram test` passed at f211267 (lint, four-state run, all ten tests). The
efficiency figures with the limit are 97.3% (32 beats, write and read alternating), 97.5%
(32 beats, four requesters), 86.3% (4 beats) and 51.4% (single beats), against 97.7%, 97.8%,
85.0% and 51.5% recorded on the controller page at 02afb28. The alternating case lost 0.4
points. It stays above its 95% floor, and the full-length runs show no loss of rate at the
channels' real load.

## Out-of-context timing

`make ooc-tm_sdram_ctrl OOC_SEEDS="1 2 3"` at 670f48d, and `syn/ooc/ooc.sh` with the same clocks
on an export of b9673b1 (`clk_core` 67 MHz, `clk_sdram` and `clk_sdram_rd` 167 MHz, from
`syn/ooc/tm_sdram_ctrl_clocks.py`). Final figures after routing.

| Commit | Seed | `clk_sdram` (MHz) | `clk_core` (MHz) |
|---|---|---|---|
| b9673b1 (before) | 1 | 173.7 | 97.2 |
| | 2 | 166.7, fail | 99.7 |
| | 3 | 171.5 | 98.8 |
| 670f48d (after) | 1 | 165.5, fail | 93.5 |
| | 2 | 181.9 | 100.5 |
| | 3 | 172.6 | 97.0 |

LUT4 went from 3,718 to 3,790 and flip-flops from 2,410 to 2,418. Each commit misses
`clk_sdram` on one seed by 0.3 and 1.5 MHz. The miss after the change is on an engine path
(`any_col` through the settle logic into the command pins) that the change does not touch,
since the limit is all in `clk_core`, which keeps about 40% of margin on every seed.

## Not checked

- The worst alignment derived on the budgets page was not reached by a probe, and no probe
  drove the reassembler's round robin with 15 other queues of the frame's side.
- The official latency cases of the defect (rated load and overload with many probes) were
  not available to run.
- `make test` (TB_JOBS=3) passed 80 of 80 at f211267, with `latency_idle` 7.97 to 8.24 us,
  `latency_loaded` 11.57 to 17.77 us, `latency_overload` 10.29 to 14.62 us and `latency_worst`
  14.76 to 15.61 us. `make test-asic` (TB_JOBS=2) passed 80 of 80. `make lint` passed.
- `tm_sdram_ctrl` misses `clk_sdram` on one of three seeds out of context, before and after
  the change.
- The full-length runs were made at 670f48d, whose RTL differs from f211267 only in a comment.

## Attempt 3: urgent requests of an idle queue

Attempt 3 is commit 8eafc30 with its records, merged in fc25028 and withdrawn in the commit
after it, because it made the rated-load probes worse and left the target missed. The RTL,
the budgets page and the unit pages are those of attempt 1 again.

The third step made an idle queue's requests pass the bursts of backlogged queues. The packer
raises `wr_urgent` on a channel while a burst of an idle queue's first frame or an aged
residue waits for it or is not yet performed. The reassembler raises `rd_urgent` while a fresh
queue waits to fetch on the channel or has a read out there, and a queue now stays fresh until
a fetch reaches its committed frame end. `tm_sdram_front` grants urgent requesters first,
round robin among them, under `AHEAD_LIMIT`, and holds the others back while an urgent one
waits. The budgets page derives the new worst case per step: 33.1 us under load when no other
requester of the channel is urgent at the same time, 99.6 us when the other three are (119 us
before). The target is not met.

The probes did not improve. Rated load, 600 probes (`full/latency_rated_probes_long`, seed of
the case): 3 over 20 us, where b9673b1 had none on the same case.

```
MEASURE latency_summary port=3 queue=31 probes=600 max_us=23.325 mean_us=11.858 over_18us=7 over_limit=3 limit_us=20.0
MEASURE latency_summary port=3 queue=31 probes=600 max_us=25.772 mean_us=13.828 over_18us=61 over_limit=16 limit_us=20.0
```

| RTL | Case | Probes | Max (us) | Mean (us) | Over 20 us |
|---|---|---|---|---|---|
| b9673b1 (before, `runs/latency_probes_rate_check.md`) | `full/latency_rated_probes_long` | 600 | 19.622 | 11.706 | 0 |
| | `full/latency_overload_probes_long` | 600 | 30.729 | 13.924 | 25 |
| 8eafc30 (urgent requests) | `full/latency_rated_probes_long` | 600 | 23.325 | 11.858 | 3 |
| | `full/latency_overload_probes_long` | 600 | 25.772 | 13.828 | 16 |
| | `latency_rated_probes` (CI) | 100 | 20.490 | 11.709 | 1 |
| | `latency_overload_probes` (CI) | 100 | 24.406 | 13.976 | 6 |

A trace of probe 68 of `latency_overload_probes` (24.4 us, last byte in at 5,723.3 us) shows
why. Times in us after the last byte, lines from the trace of queue 31's requests and the
grant vector `urgent` ({read 1, read 0, write 1, write 0}) at each grant:

```
 4.22 wr_hand c0 beats=3 urg=0      first burst, 3 beats to the block end, picked as full beats
 5.26 grant w=1 beats=3 urgent=0000
 7.16 wr_hand c1 beats=32 urg=1
 9.04 grant w=1 beats=32 urgent=0110
13.78 rd_hand c1 beats=16 urg=1
15.48 grant w=0 beats=16 urgent=1111
16.60 rd_hand c1 beats=2 urg=1
17.48 commit pos=155437 frame=1     last commit (the residue)
19.12 grant w=0 beats=2 urgent=1011
19.72 rd_hand c1 beats=1 urg=1
22.36 grant w=0 beats=1 urgent=1100
```

The first write reaches the controller 4.2 us after the last byte (classifier and transfer).
Each later request waits 1.6 to 2.6 us from its hand-over to its grant, and at almost every
grant two to four requesters are urgent. Under this load the other ports' queues empty between
frames, so their next frames are urgent too and the round robin among urgent requesters is the
same round robin as before. The reads also wait for the reads of other queues that the
reassembler handed over before the fresh queue's fetch, up to 5 requests in the far channel's
register slice and holding register, which urgency only hurries along. The first burst of the
frame, cut at a block end before the frame's end was staged, is not urgent because the packer's
first-frame class needs the frame's end or a full block staged.

What this attempt leaves open, as the budgets page derives it: the requests a requester has
already handed over, the round robin among urgent requesters (nothing bounds how many are
urgent), and the classifier's wait of up to 5.8 us. A bound within 20 us under load needs an
idle queue's requests to overtake requests already handed over (a second holding register per
requester for urgent requests, or no hand-over of backlogged reads ahead of the controller's
grant) and a limit on urgent traffic per requester, which are larger changes than this one.

Checks on 8eafc30: `make lint` clean; packer unit tests (all, both sides) and reassembler unit
tests (all on side 0, `mixed` on side 1) pass; the SDRAM unit suite (`make test` in
`tests/unit/sdram`: lint, four-state run and every test) passes, with `bound` at 141 of 146
beats and the new `urgent_write` and `urgent_read` at 39 and 43 of 50. Both new tests fail with
the urgent choice taken out of `tm_sdram_front` (`pool = request`): urgent requests waited 111
and 137 beats. `make test TB_JOBS=3`: 81 passed and the 7 listed cases failed as listed
(`latency_worst` passed, 6 probes, worst 15.71 us). `full/latency_rated_probes_long` now fails
and is listed in `tests/known_fail.txt` with the other probe cases. The throughput cases, `make
test-asic` and the out-of-context timing are in the commit that adds their figures, or listed
there as not run.

Throughput on 8eafc30 (`tb/run_tests.py --jobs 3`, the cases of `tests/cases/full/`), against
the runs of `runs/latency_probes_rate_check.md` and `runs/release_verification.md`:

| Case | Before | 8eafc30 | Result |
|---|---|---|---|
| `full_1518` | 625.0 Mb/s out on each port, 5,440,512 of 5,440,512 bytes, utilisation 0.628, 0.628 | the same | pass, 111 s |
| `full_64` | 5,439,424 of 5,439,488 bytes, utilisation 0.665, 0.663 | 5,439,168 of 5,439,488 bytes (0.99994), 624.4 to 625.4 Mb/s per port, utilisation 0.665, 0.663 | pass, 117 s |
| `full_lockstep_2q` | 985.0 Mb/s on ports 1 and 3, 2,216,280 of 2,219,316 bytes | the same | pass, 59 s |
| `full_shape_32q` | 600.1 Mb/s per port, utilisation 0.625, 0.625 | the same | pass, 164 s |
| `latency_flush_limit` | six probes 16.5 to 19.9 us | six probes 16.52 to 18.82 us | pass, 10 s |

No run lost a frame or sent XOFF. `full_64` carried 256 bytes (four 64-byte frames) less in
its window than before, at the same utilisation.

Out-of-context timing on 8eafc30, `make ooc-tm_sdram_ctrl ooc-tm_packer ooc-tm_reasm
OOC_SEEDS="1 2"` (clocks from `syn/ooc/*_clocks.py`: 67 MHz for `clk_core` and `clk`, 167 MHz
for `clk_sdram` and `clk_sdram_rd`), figures after routing:

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | LUT4 | DFF |
|---|---|---|---|---|---|---|
| `tm_sdram_ctrl` | `clk_sdram` | 167 | 177.9 | 175.7 | 3,811 | 2,418 |
| | `clk_core` | 67 | 91.5 | 95.6 | | |
| `tm_packer` | `clk` | 67 | 83.4 | 76.6 | 8,404 | 4,354 |
| `tm_reasm` | `clk` | 67 | 75.7 | 71.5 | 6,392 | 3,154 |

All pass. `make test-asic TB_JOBS=3`: 81 passed and the 7 listed cases failed as listed. The
controller grew by 21 LUT4 against 670f48d (3,790). The packer and reassembler were not run
at 670f48d, and `runs/ooc_units.md` holds them from older commits (8,325 and 5,715 LUT4), so
their growth is not separated from the changes in between. Not run on this attempt: `make
sim-4state`, coverage, the board and netlist runs, and place and route of the whole design.

## Outcome

Three attempts missed the target: the beat limit (kept), the residue with the last burst and
a longer fresh state (c16feb0, withdrawn), and urgent requests (8eafc30, withdrawn). The
release keeps the beat limit, which bounds the controller's backlog, and the latency target
stays open with its derived bound of 119 us and the measured figures of the release run.

## Attempt 4: express requests served oldest first

Attempt 4 is merged in aa6955a (branch commits from 85018b2 to 2df1a07) and is the RTL of the
release run that follows it.

### Where the time went at 8cee685

Every probe of `full/latency_overload_probes_long` (600) and both rated cases was traced with
`$display` lines under a `LAT_TRACE` define (kept outside the tree), and each probe's latency was
split along its gating chain; the parts add up to the measured latency on all 600 probes. Over
the 69 probes above 18 us (mean 20.0 us), 13.8 us lay between a request's hand-over and its
completion: 4.2 us of reads and 2.7 us of writes waiting in the front's holding register for the
round robin, 2.7 us getting into the holding register (reads of other queues of the same side
queued in the far channel's two-stage slice), and 4.2 us of bursts being performed. The two
slowest probes (29.42 and 25.43 us) each waited behind one or two such reads in the slice. The
reassembler's round robin was rarely in the way (0 other fetches first in 175 of 192 reads).

### Change

* Express requests: the packer stamps a queue (`stamp`, 8 bits, one step per 16 clk_core
  cycles) when it becomes fresh or its residue ages; its first frame's bursts and aged residue
  are express, picked oldest first, and each channel reports `wr_urgent` and the oldest
  `wr_wait`. Commits carry the stamp (`cm_since`) to the reassembler, where a fresh queue keeps
  it until a fetch reaches the committed frame end, and is express while its egress port is idle
  with no whole frame waiting. Fetches take the oldest express queue first, and each channel
  reports `rd_urgent` and `rd_wait`.
* The front grants only the urgent holding register with the largest wait while any is urgent,
  and otherwise runs the round robin. A reassembler channel hands over a read only when the
  front has granted the previous one (`rd_taken`), so no other read of the side queues in the
  slice ahead of an express read.

### Steps and probes

Probe cases at their own seeds (`full/*_long`: 600 probes; CI cases: 100). Figures in us.

| RTL | `rated_probes_long` max / mean | `overload_probes_long` max / mean / over 20 |
|---|---|---|
| 8cee685 (release 1.2) | 19.29 / 11.95 | 29.42 / 14.21 / 23 |
| deaebe1 (oldest first, the three units merged) | 19.59 / 11.50 | 25.22 / 13.41 / 13 |
| 2e310b2 (express only with the egress port quiet) | 19.24 / 11.20 | 23.77 / 11.78 / 2 |
| 4b2bd20 (commit stamp, fresh to the frame end), RTL of aa6955a | 18.86 / 11.13 | 17.45 / 11.50 / 0 |

A trace of deaebe1 showed side 0's reads winning the front with a wait of 210 steps (67 us):
a queue stays fresh until its frame is fetched, and one whose egress port was busy kept its
stamp that long, so the side-0 reads and, behind them, the side-0 writes aged past every new
frame.
Gating express by the egress port removed that. A trace of 2e310b2 showed the two remaining
slow probes losing express in the middle of their frame: the beat count to the commit saturates
at 32, so a block-aligned fetch with more committed behind it counted as reaching the frame
end and cleared the queue's fresh state (fc93168). At the same step the probe's reads still
took their age from the first commit, several microseconds after the frame's writes, so writes
of frames that arrived later went first; the commit now carries the packer's stamp (4b2bd20).

The RTL of aa6955a at seeds 1 to 3 (`tb/run_tests.py --seeds 3`, 3,600 probes in the long cases):

| Case | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `latency_rated_probes_long` max / mean | 19.25 / 11.18 | 19.85 / 11.11 | 18.51 / 11.02 |
| `latency_overload_probes_long` max / mean / over 20 | 20.42 / 11.70 / 1 | 20.18 / 11.56 / 1 | 17.51 / 11.50 / 0 |

Two of the 3,600 probes are over 20 us. The trace of the 20.42 us probe (overload, seed 1,
probe 59) shows none of its reads served as express, and they waited behind 44, 52 and 79 beats
of other requests. The trace does not record the port state or the queue's idle flag; the
likely cause is that port 3 was still sending the previous probe, which is the case the next
step addressed. Counting the frame being sent as quiet (babd06e,
withdrawn in 11969b4) gave 4 of 3,600 over, up to 21.60 us, because the reads of backlogged
ports then became express between frames. `latency_overload_probes_seed1` keeps the miss in the
tree as a listed failure.

### Unit tests

* SDRAM (`make -C tests/unit/sdram test`): `age_order`, 1,019 grants while urgent requesters
  waited, every one to the largest wait, the worst urgent request 135 of its 171-beat bound and
  37 of 43 beats beyond the older urgent bursts; `urgent_read_taken`, 2,176 and 2,081 pulses
  matching the read grants of each side. Efficiency 97.7% (32 beats alternating), 97.6% (four
  requesters), 86.0% (4 beats), 51.6% (single beats), seed 1. Seeded bugs: round robin
  restored, age order removed, urgent not strict, `rd_taken` sides swapped or from writes, each
  caught.
* Packer (`make -C tests/unit/packer`): `age_order`, 80 picks checked at seed 1, 45 with another
  first burst waiting; `wr_urgent` and `wr_wait` checked every cycle with exact delays. Five
  seeded bugs caught.
* Reassembler (`make -C tests/unit/reasm`): `age` (oldest fresh first, urgent flags and waits,
  a four-read fresh frame urgent until each read arrives), `chdrop_held` (16 channel drops with
  ungranted reads, no fetch lost), and the hand-over limit checked in every test. Ten seeded
  bugs caught. The three integration fixes above (port gating, saturated distance, commit
  stamp) were found by the traces and are checked by the probe cases.

### Out of context

| Unit | Commit | clk_core (MHz), seed 1 / 2 | LUT4 |
|---|---|---|---|
| `tm_sdram_ctrl` | c5efbfb | 96.05 / 97.02 (clk_sdram 170.39 / 168.35) | 3,959 (3,819 before) |
| `tm_packer` | e6a9f4c | 76.56 / not run | 9,766 (8,325 before) |
| `tm_reasm` | 522b064 | 72.30 / 71.91 | 8,007 (6,353 before) |

The whole design went from 50,130 to 56,203 LUT4 in synthesis. Most of the growth is the order
matrices and their "oldest of a set" lookups, four in each packer and five in each reassembler.

### Not checked

* The derived bound (`doc/budgets.rst`) is 27.2 us at the worst alignment under load, so the
  target is not met by derivation, and 2 of 3,600 probes at other seeds miss it by up to 0.42 us.
* No probe case drives several idle queues of one port, or an idle queue whose port is busy with
  another queue's frames.
* The front's round robin can starve one side's write when write data arrive slower than the
  SDRAM takes them (found in a probe of the SDRAM unit testbench at a third of the core rate);
  the packers supply data at the core rate, and no chip case shows it.
* A read resent during a channel stop is not counted against the hand-over limit, so after a
  reset one extra read can pass behind an ungranted one (`chdrop_held` counts 4, 3 and 0 at
  seeds 1 to 3).

## Attempt 5: age scan, whole first blocks and the idle check at a segment end

Attempt 5 is the RTL of release 1.4 (branch commits aa593e6 to 94e1bce). It answers two
findings against 0f26a9a: probes still over 20 us at seeds other than the cases' own, and the
order matrices of attempt 4, which took the design to 56,499 LUT4 against 50,130 for release
1.2.

### Cause at 0f26a9a

The long probe cases were run at seeds 1 and 4 to 13 (600 probes each). On 0f26a9a, 12 probes
in 10 of 21 runs took more than 20 us, up to 31.04 us. Traces (`$display` lines under
`LAT_TRACE`, kept outside the
tree) showed three causes:

* A fresh queue whose channel had nothing else to write was picked in the full-beat class as
  soon as a few beats were staged. The rest of its first block then needed a second write on
  the same channel, after the first had been performed and committed (a 3-beat write at 2.4 us
  and the remaining 20 beats granted at 5.2 us, traced on aa593e6, whose packer picks as
  0f26a9a does).
* The reassembler marked a queue idle only with its fetch position inside the current segment.
  A frame that ended exactly on a segment boundary left its queue's fetch position in the next
  segment, so the queue never became idle and its next frame was never fresh. The probe after
  such a frame was served as backlog: 28.58 us (overload, seed 8, probe 557, traced on an
  intermediate step with this defect).
* A residue stamped again when it aged ranked behind frames that arrived after its own.

### Change

* `tm_age_scan` visits one queue per cycle and publishes the oldest member of each of four
  sets at the end of each 16-cycle sweep. It replaces the order matrices and the "oldest of a
  set" lookups in both units. Waits saturate at 255 once they reach 128 steps. `since` is held
  in register files.
* A fresh queue waits for a full block or its frame's end before its first burst, even on an
  idle channel, and the last burst of a long first frame takes the partial last beat along, so
  the frame commits whole with it.
* A residue that ends the queue's first frame keeps the frame's stamp when it ages.
* The reassembler marks a queue idle when its fetch position equals the committed position,
  also on a segment boundary.

Two steps were tried and withdrawn on the way. A write lead at the front (a write ranked as if
it had waited 20 steps, 6.4 us, longer) let the writes of frames that arrived after a probe
pass its reads: the overload mean rose from 11.2 to 12.7 us and 13 of 600 probes passed 18 us
at seed 1 (a trace showed a 20-beat read of the probe waiting 5.4 us behind five such writes).
Using the urgent set's oldest member as the pick hint, to save the two hint sets, missed 20 us
in 6 of 23 runs against 2 of 23 with the dedicated sets, because the oldest urgent queue is
often one whose burst is already out.

### Probes

Each long case at its own seed and at seeds 4 to 13, 600 probes per run, on the RTL of
0f26a9a and of 94e1bce. Figures in us: worst, mean, probes over 20 us.

| Case | Seed | 0f26a9a worst / mean / over 20 | 94e1bce worst / mean / over 20 |
|---|---|---|---|
| rated | own | 18.86 / 11.13 / 0 (aa6955a, run 12) | 18.251 / 10.251 / 0 |
| rated | 4 | 21.147 / 11.091 / 1 | 19.024 / 10.187 / 0 |
| rated | 5 | 23.457 / 11.201 / 1 | 17.784 / 10.289 / 0 |
| rated | 6 | 18.181 / 11.114 / 0 | 17.318 / 10.245 / 0 |
| rated | 7 | 18.342 / 11.044 / 0 | 20.249 / 10.420 / 1 |
| rated | 8 | 17.250 / 10.924 / 0 | 18.613 / 10.412 / 0 |
| rated | 9 | 19.082 / 11.108 / 0 | 18.347 / 10.241 / 0 |
| rated | 10 | 18.492 / 11.016 / 0 | 16.736 / 10.232 / 0 |
| rated | 11 | 17.822 / 10.948 / 0 | 18.199 / 10.231 / 0 |
| rated | 12 | 17.725 / 10.973 / 0 | 18.469 / 10.283 / 0 |
| rated | 13 | 20.780 / 11.134 / 3 | 17.685 / 10.314 / 0 |
| overload | own | 17.45 / 11.50 / 0 (aa6955a, run 12) | 19.311 / 10.765 / 0 |
| overload | 1 | 20.424 / 11.697 / 1 | 17.763 / 10.727 / 0 |
| overload | 4 | 17.569 / 11.556 / 0 | 19.193 / 10.988 / 0 |
| overload | 5 | 18.555 / 11.672 / 0 | 21.047 / 10.752 / 1 |
| overload | 6 | 20.440 / 11.654 / 1 | 18.768 / 10.804 / 0 |
| overload | 7 | 18.006 / 11.605 / 0 | 18.696 / 10.825 / 0 |
| overload | 8 | 21.825 / 11.567 / 1 | 18.966 / 10.624 / 0 |
| overload | 9 | 19.883 / 11.600 / 0 | 17.754 / 10.766 / 0 |
| overload | 10 | 20.094 / 11.814 / 1 | 17.903 / 10.720 / 0 |
| overload | 11 | 20.517 / 11.522 / 1 | 19.474 / 10.878 / 0 |
| overload | 12 | 20.072 / 11.468 / 1 | 18.977 / 10.665 / 0 |
| overload | 13 | 31.045 / 11.536 / 1 | 19.574 / 10.740 / 0 |

On 0f26a9a 12 probes in 10 of the 21 runs made took more than 20 us, up to 31.04 us (overload,
seed 13, not traced). On 94e1bce 2 of 13,800 probes did, in 2 of 23 runs, and the means fell by
0.8 to 1.0 us. The seeds were not chosen, and the cases at seeds 4, 5 (rated), 6 and 8
(overload) were added to `tests/cases/full/` because they fail on 0f26a9a and pass now. The
two that still miss are in the tree as listed failures, with their traces:

* Overload, seed 5, probe 423, 21.05 us. The frame's first commit came 5.9 us after its last
  byte, but its first channel 1 read was handed over only at 9.3 us: the side's channel 1 read
  register held a 32-beat read of another queue, which took the whole channel 1 credit once
  granted. The probe's 59 beats on channel 1 then went as reads of 18, 10, 20 and 12 beats,
  each handed over only when the one before had arrived and enough credit was back.
* Rated, seed 7, probe 30, 20.25 us. The frame's first write on channel 0 waited 6.2 us behind
  reads of older express frames (waits of 20 to 30 steps), and its partial last beat was read
  by a read of its own after the 31 whole beats.

Both are the conditions that the budget names as unbounded (`doc/budgets.rst`). A fill FIFO
of 64 beats for channel 1 would let a second channel 1 read of a side be in flight; in LUT RAM
it costs about 470 LUT4 and 156 TRELLIS_DPR16X4 more, and in block RAM five DP16KD per side,
which would take the block RAMs past 70%. Neither was tried.

### Unit tests

* `tests/unit/age_scan` (new): 6,000 random sweeps against a reference model, ties, empty sets,
  restamps in the visit cycle and waits past 128 and 256 steps; eight seeded bugs caught.
* Packer: `aged` expects the long first frame committed whole with its partial beat;
  `age_order` checks picks and `wr_wait` against the scan's window; new `age_scan`,
  `fresh_tail` (ten offsets, two of them ending on a block end) and `fresh_tail_gap` (the last
  beat after 100 idle cycles). `fresh_tail_gap` failed on aa593e6, where a fresh queue was
  picked before its end was staged, and passes since the queue waits; 20 seeded bugs caught.
* Reassembler: `rd_wait` checked in every cycle within the scan's lag, `age_saturate`, scan
  mutants. The interface page first gave a lag of 17 cycles, which the scan cannot meet (a
  change just after a queue's visit is seen at its next visit and published at the end of that
  sweep, 33 cycles with the output register); the page now derives 33. `age_since_rev` stays a
  listed failure: once the hinted queue is picked, the hint names it until the sweep ends, so
  a read picked within that sweep follows the round robin (7, 12, 3 against 7, 3, 12).
* SDRAM: unchanged, since the front's rule is that of attempt 4 again.

### Size

Yosys with `syn/synth.tcl`: 52,685 LUT4 on 94e1bce, against 56,499 on 0f26a9a and 50,130 on
8cee685. Per unit with `synth_ecp5 -nowidelut` alone, the packer writer went from 2,773 LUT4
(8cee685) to 3,923 with the first age scan and since in flip-flops, 3,394 with since in
register files and the partial-beat flag from a one-bit "nothing staged after the end" instead
of a 13-bit compare per queue, and 3,517 with the residue rules and the whole first block. The
reassembler engine went from 2,872 to 3,365. Each "oldest of a set" costs little in the scan;
most of the rest is 16-to-1 selects of per-queue flags at the visited queue, which
`-nowidelut` builds from LUT4s.

### Not checked

* The derived bound holds at 19.6 us only without a cut channel 1 read, a separate read of
  the partial beat and reads of backlogged ports that turn express; with the first it is 22.1
  us.
* The place and route and sign-off of 94e1bce are in run 13.

## Attempt 6: the first frame after a reset, the backlog hold and whole express reads

### Cause at 0b376aa

Three causes were traced on 94e1bce's RTL. The reassembler cleared every queue's idle flag at
reset and set it only at a fetch turn that found nothing to fetch, so a queue's first frame
after a reset was never fresh and all its reads were backlog reads (the first-frame cases,
`runs/first_frame_after_reset.md`). A backlog read of another queue could be handed to a
channel while the idle queue's next read on that channel waited for its segment lookup, or
while its reads had caught up with its commits, and the front then granted that read only at
the backlog's age. And a channel 1 read that did not fit the fill FIFO's credit was cut, and
its rest took a read of its own with a second wait at the front.

A trace of the 20.38 us probe at the rated load, seed 2, on the first version of this change
(hold while a read was out, a fetch was wanted or a lookup was under way) showed the third
kind of gap: the hold dropped for 1.2 us while the probe's reads had caught up with its
commits, a 31-beat backlog read took channel 1's FIFO room, and the probe's last block waited
1.5 us for credit, then 2.5 us for its grant.

### Change

* `tm_reasm_engine`: idle flags reset to 1, so every queue's first frame is fresh.
* Backlog hold: while an express queue of the side has a read out, wants to fetch, waits for a
  lookup, or has a pending packet that is unparsed or has more than a beat not yet committed
  (`frame_due`, recomputed in stage 3), and for three cycles after, no backlog read is handed
  to either channel. A short frame's residue, which the packer writes at its flush limit, does
  not hold.
* An express channel 1 read is never cut. It waits until its whole burst fits, with every
  channel 1 read blocked meanwhile, as for a cut burst's minimum.
* Packer: the stamp capture, its queue and the stamp are registered before the two `since`
  register files and the age scan, which takes the idle-time compare off the scan's path.

### Probes

06c38ca's RTL is that of release 1.5 (d7dc38e) but for the SECDED encoder and syndrome, which
are proved equal to their earlier bodies.

| RTL | Runs | Probes | Over 20 us | Worst |
|---|---|---|---|---|
| 94e1bce | long cases, seeds 1 and 4 to 13, and the seed cases | 13,800 | 2 | 21.05 us |
| hold without `frame_due` | long cases at seeds 1 to 13 | 15,600 | 1 | 20.38 us (rated, seed 2) |
| 06c38ca | long cases at seeds 1 to 13 | 15,600 | 0 | 19.55 us (rated, seed 8) |
| 06c38ca | the seven seed cases of `tests/cases/full` | 4,200 | 0 | |

The listed failures `latency_overload_probes_seed5` (21.05 us) and `latency_rated_probes_seed7`
(20.25 us) pass at 16.80 and 18.35 us with the hold alone. On the head the means are 9.9 to
10.3 us per run on 06c38ca, against 10.2 to 11.0 on 94e1bce.

The 19.55 us probe (rated, seed 8) was traced. Queues 3 and 1 of the same side (egress port 2,
quiet at the time) had older express frames, and each channel 1 read of the side waited for
the one before to arrive and drain, because a 32-beat read needs the whole 32-beat fill FIFO.
The probe's last block read waited 1.3 us for credit behind 45 beats of queues 3 and 1. That is
older work, which the budget counts, but the serialization it causes on channel 1 is the limit
that a 64-beat channel 1 FIFO would lift (not tried, for the size reasons above).

### Throughput with the hold

`full_1518`, `full_64`, `full_lockstep_2q`, `full_lockstep_3q` and `full_shape_32q` pass on
06c38ca's RTL. Their figures on the release are in `runs/release_verification.md`.
