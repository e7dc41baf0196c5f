# Egress rate of two lockstep queues

`tests/cases/full/full_lockstep_2q.case` offers 1,518-byte frames at line rate (986.1 Mb/s)
to one queue on each side of the die and expects at least 950 Mb/s out of ports 1 and 3. After
the register slices between the die's sides were merged it failed its own check:

```
MEASURE port=1 in_mbps=0.0 out_mbps=943.6 out_frames=777
MEASURE port=3 in_mbps=0.0 out_mbps=942.4 out_frames=776
FAIL rate           t=10858.735 us: port 1 carried 943.6 Mb/s, expected at least 950.0
```

No frame was lost and no pause was sent, so each port simply left longer gaps between frames.

## Bisect

Each commit was built in its own worktree (`make sim`) and ran the case alone with
`python3 tb/run_tests.py --bin build/tb/obj/tm_tb --out build/tb/x --jobs 1 tests/cases/full/full_lockstep_2q.case`.
The commits are merges on the main line, each with its own testbench.

| Commit | Change | Port 1 (Mb/s) | Port 3 (Mb/s) | Frames on port 1 |
|---|---|---|---|---|
| f700e0d | late-write SRAM wrapper, earlier record in `runs/testbench.md`, not rerun | 956.9 | 955.7 | |
| d5aa962 | registered descriptor-manager arbiter | 954.5 | 953.3 | 786 |
| 47e8ff3 | SDRAM controller for the -6 part | 954.5 | 953.3 | 786 |
| ad85ae4 | MAC, host, packer and reassembler merges | 958.2 | 955.7 | 789 |
| c4c5177 | memory wrappers with the split correction | 958.2 | 955.7 | 789 |
| 9677ea4 | register slices between the die's sides, registered host inputs | 943.6 | 942.4 | 777 |
| 8e3f5d9 | main line at the start of this work | 943.6 | 942.4 | 777 |

The drop comes with 9677ea4. Its slices put one register stage each way on a channel bus of the
same side and two stages each way across the die, so a read's round trip grows by two cycles
near and four cycles far. The frame period went from 12.67 us to 12.87 us, about 10 core
cycles more per frame, while the line needs 12.30 us (615 cycles).

## Cause

The loss per frame was already there before the slices (958 against 986 Mb/s), and the slices
only lengthened a chain of steps that runs between two frames and is not overlapped with the
line. We read it from the RTL and did not trace it cycle by cycle:

1. A queue's ring holds 2 KB, so while frame N (1,522 bytes with its header) waits for its
   last read, only about 520 bytes of frame N+1 can be fetched. The ring room is counted from
   *R*, which moves to the end of frame N only when the egress port sends that frame's last
   read.
2. The remaining 1,000 bytes of frame N+1 (about 63 beats in two or three bursts, one per
   channel at a time) are fetched after that, each burst paying the full round trip through
   the slices and the controller.
3. Frame N+1 is dequeued only when it is whole in the head buffer, after its header has
   been parsed.
4. The MAC starts a long frame once 24 beats are in its transmit FIFO. The egress port sent a
   read only with its output register empty and no read in flight, one beat every four
   cycles, so the 24 beats took 96 cycles.

When the last read of frame N is sent, the MAC still has its FIFO of 32 beats to send, about
205 cycles of line time. Steps 2 to 4 took longer than that, and each extra cycle of round trip
in step 2 went straight into the gap on the line.

## Fix

`tm_reasm_tx` now keeps up to two beats in flight or held, with a spare register behind the
output register, so a port reads a beat every two cycles when the head buffer port allows. The
24 beats of step 4 then take about 48 cycles, which more than covers the slices. The spare is
loaded only when the output register is held, and the count of beats owed never passes two, so
no beat can be refused. Both are checked by assertions in the module.

| Run | Port 1 (Mb/s) | Port 3 (Mb/s) | Frames on port 1 | SDRAM utilisation ch 0 / ch 1 |
|---|---|---|---|---|
| 8e3f5d9, before | 943.6 | 942.4 | 777 | 0.487 / 0.486 |
| 0a003ff, after | 982.4 | 982.4 | 809 | 0.498 / 0.498 |

The check asks for 950 Mb/s, so the case passes with 32 Mb/s to spare.

## Other checks

| Run | Result |
|---|---|
| `make test TB_JOBS=3` | 51 passed, 1 failed (`rx_fifo_poison`) |
| `full_lockstep_3q` | 830.6 Mb/s on ports 1, 2 and 3, as on 8e3f5d9 |
| `make -C tests/unit/reasm` | lint and all twelve tests on side 0, the mixed test on side 1, seed 1, passed |
| `make -C tests/unit/reasm icarus` | PASS xcheck |
| `make -C tests/unit/reasm mutants` | all eleven seeded bugs caught |

Out of context, `make ooc-tm_reasm OOC_FREQ=67 OOC_SEEDS="1 2"` on 8e3f5d9 and on this change
(routed Fmax, nextpnr's totals):

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|
| 8e3f5d9 | 71.12 | 73.53 | 5,978 | 2,804 | 16 |
| 0a003ff | 72.37 | 74.25 | 6,297 | 3,118 | 16 |

The two spare beat registers cost about 320 LUT4 and 314 flip-flops, most of it the
144-bit beat and its mux in each port. The worst paths stay in the engine, from the fill
FIFO's read pointer to the channel request on seed 1 (4.41 ns logic, 9.41 ns routing) and from
the lookup response on seed 2. Seeds 3 and 4 were not run.

`rx_fifo_poison` fails in the same way on 8e3f5d9 without this change. The frame leaves port 0
with a bad FCS and no TX_ER, because the poisoned beat does not reach the reassembler as such
(`runs/testbench.md`). It is not in `tests/known_fail.txt`, so `make test` fails on both
commits.

## Not done

Steps 1 to 3 are still serial, so a longer round trip still widens the gap, only from a lower
start. Releasing ring room as the egress port reads, instead of at the frame's end, would
overlap step 2 with the frame on the line. It touches the engine's fetch room and flags and
was not tried. The latency budget in `doc/budgets.rst` still charges 2.0 us for the MAC's
start level at a beat every four cycles.
