# Data-integrity cases

Three top-level cases were written from the interface page and the register pages for the
data-integrity defects of release 1.0, and run on the release RTL and on the branch that
fixes it. `poison_overflow` and `hdr_corrupt_seg_end` fail on 1.0 and are listed in
`tests/known_fail.txt`. `status_0x41` passes on both.

All runs used the testbench of commit ba5eb78 with the cases of ac5ccdc, Verilator 5.046, at
most three jobs on the shared machine. "1.0" is the RTL of 02e7a3a (the release RTL of
49daebf). The fixed RTL was built from detached checkouts of the fixing branch at 17a622d
(the egress MAC's FCS check, poison only) and c003de9 (that and the reassembler's skip at a
segment's end), with `tb/`, `tests/cases/` and `tests/known_fail.txt` of this branch laid over
them, in a separate build folder.

## Commands

```
make test TB_JOBS=3                                    # 1.0, every case
python3 tb/run_tests.py --known-fail tests/known_fail.txt --bin build/tb/obj/tm_tb \
    --out build/ic/runs_seeds --jobs 3 --seeds 6 \
    tests/cases/poison_overflow.case tests/cases/hdr_corrupt_seg_end.case tests/cases/status_0x41.case
# fixed RTL, in the checkout at build/fixcheck
make sim BUILD=<build folder>/fixcheck_build
python3 tb/run_tests.py --known-fail tests/known_fail.txt --bin <build folder>/fixcheck_build/tb/obj/tm_tb \
    --out <build folder>/fixcheck_build/runs_all --jobs 3 tests/cases/*.case
```

## Results

| Case | 1.0 (02e7a3a) | 17a622d | c003de9 |
|---|---|---|---|
| `poison_overflow`, own seed and seeds 1 to 6 | fails, 7 of 7 | passes (own seed, first version of the case) | passes, 7 of 7 |
| `hdr_corrupt_seg_end`, own seed and seeds 1 to 6 | fails, 7 of 7 | fails | passes, 7 of 7 |
| `status_0x41`, own seed and seeds 1 to 6 | passes, 7 of 7 | passes | passes, 7 of 7 |
| `selftest_status_units` | passes (the check fires) | | passes |
| every case of `tests/cases/` | 54 passed, 2 XFAIL (`make test TB_JOBS=3`) | | 54 passed, 2 XPASS |

On c003de9 the two listed cases pass, so `run_tests.py` reports them as XPASS and fails the
run until their lines leave `tests/known_fail.txt` with the fixes. The fixing branch's RTL is
the same at 91f6f8d, and this branch merges onto it without a conflict. `make test-asic
TB_JOBS=3` in the same checkout (ASIC wrapper bodies) gave the same result: 54 passed and the
two listed cases XPASS.

## Poison table overflow

`poison_overflow` pauses every egress port, poisons 26 frames in mid-frame through
`MEM_CTL` (receive FIFO double-bit errors), with soft resets of channel 0 after the tenth and
of channel 1 after the eighteenth, then lets the frames out. Each injection prints the poison
tables' fill as it was made. On 1.0, at its own seed:

```
MEASURE poison 9: port 0 frame 7 to queue 27, 1459 bytes, injected at bytes 100 to 160, poison tables then held 8 and 2 entries, POISON 2 and 0
MEASURE poison 12: port 3 frame 300000003 to queue 1, 710 bytes, injected at bytes 100 to 106, poison tables then held 8 and 5 entries, POISON 5 and 0
MEASURE poison 26: port 1 frame 100000018 to queue 5, 823 bytes, injected at bytes 400 to 467, poison tables then held 8 and 8 entries, POISON 19 and 11
FAIL poison.missing t=1146.473 us: frame 300000003 from port 3 took an uncorrectable error and left port 0 without TX_ER, FCS bad, 1 bytes changed from byte 96
RESULT FAIL poison_overflow: 1 failures, first poison.missing: frame 300000003 from port 3 took an uncorrectable error and left port 0 without TX_ER, FCS bad, 1 bytes changed from byte 96
```

Channel 0's table was full from the ninth injection on, and `POISON` counted from then.
Frame 300000003, poisoned twelfth, left changed, with its original FCS and no TX_ER, so its
bad beat was read back with clean check bits. Each injection here takes two stored beats, so
a table holds the marks of four frames.

On c003de9 every poisoned frame ends with TX_ER. Those whose mark was kept have it from the
poisoned beat on, the others on their last byte alone, as the interface page of the fix states:

```
NOTE t=1465.097 us: poisoned frame 200000003 from port 2 left port 1 with TX_ER on bytes 732 to 1091, 1 bytes changed from byte 736, FCS bad
NOTE t=1474.481 us: poisoned frame 12 from port 0 left port 2 with TX_ER on bytes 1032 to 1032, 1 bytes changed from byte 208, FCS bad
MEASURE poison side 0: 11 frames, 4 with TX_ER from the poisoned beat, 7 with TX_ER on the last byte, 0 intact; packer 11 uncorrectable input beats, reassembler 8 poisoned beats, events 8; channel 0: 31 uncorrectable write beats, events 31, POISON 23
MEASURE poison side 1: 15 frames, 5 with TX_ER from the poisoned beat, 10 with TX_ER on the last byte, 0 intact; packer 15 uncorrectable input beats, reassembler 8 poisoned beats, events 8; channel 1: 21 uncorrectable write beats, events 21, POISON 1
RESULT PASS poison_overflow
```

The first two lines are from the first version of the case (all ports at 1000 Mb/s) on
17a622d, the rest from the final one on c003de9. In the final version port 3 runs at 100 Mb/s,
so the last-byte TX_ER is also seen on a nibble-mode port.

## Corrupt header at the segment's end

`hdr_corrupt_seg_end` fills queue 9 to byte 4,096 and queue 21 to byte 2,048 with 508-byte
frames while their egress ports are paused, with the header at offset 1,024 of queue 9's
second segment and the last header of queue 21 corrupted in the SDRAM model. With every frame
committed before the bad header is read, the last commit stands exactly at the segment's end.
On 1.0, with the register checks turned into plain reads:

```
REG 0x9008 = 0x00000001      HDR_ERR, side 0
REG 0x900c = 0x00000000      SKIP, side 0
REG 0x9224 = 0x001fc02b      Q_STATE of queue 9, bit 5 (skipping) set
REG 0xa00c = 0x00000000      SKIP, side 1
REG 0xa214 = 0x001fc02b      Q_STATE of queue 21, skipping
```

The case itself stops at `0x900c reads 0 under mask 0x0000ffff, expected at least 1`. Both
queues wait for more traffic. The frames sent afterwards still leave, because they start the
next segment, whose first header ends the skip. On c003de9 `SKIP` reads 1 on both sides and
`Q_STATE` reads 0x001fc00b for both queues. In a first version without the pause, queue 9's
reader met the bad header while its last commit was still inside the segment, the skip ended
there as in `hdr_corrupt_last` and `SKIP` counted on 1.0, and only queue 21 showed the defect.

## STATUS 0x41

The only record of the value is the known issue, written while the top-level testbench was
first brought up: 0x41 "with the buffer ready, the channels up and the links up". No run
record or log of that read exists. We read every source of `STATUS` in that RTL (132b5e3) and
in 1.0. Bits 0, 2:1 and 7:4 come from the descriptor manager's `ready`, each controller's
`ch_up` and each MAC's `link_ok`, all in `clk_core`, through one register stage in `tm_chip`
and the host block's input register. Bits 9:8 come from the controllers' `rd_held` through the
same stage and a synchronizer, and bit 3 is 0. Every source was connected in both. `ch_up`
falls only on a reset, a channel soft reset or when the engine leaves its run and refresh
states, and `link_ok` only on a lost clock, a window outside the speed's band, a receive soft
reset or receive disabled.

0x41 is therefore exactly the free list built, no channel up, only port 2 in service and no
read held. It cannot appear during a normal start-up, where the links come up at about 100 us,
the channels at about 200 us and the free list last at about 330 us (a poll every 10 us read
0x000, 0x0f0, 0x0f6, 0x0f7). It does appear, as specified, whenever the channels have not
initialised and only port 2 has a receive clock. `status_0x41` makes that state from power-on
and again under traffic, and checks every step against the units' own registers:

```
REG 0x0010 = 0x00000040
REG 0x0010 = 0x00000041
MEASURE STATUS 0x041, the units' registers 0x041 before it and 0x041 after
MEASURE STATUS 0x0f1, the units' registers 0x0f1 before it and 0x0f1 after
MEASURE STATUS 0x041, the units' registers 0x041 before it and 0x041 after
MEASURE STATUS 0x1f1, the units' registers 0x1f1 before it and 0x1f1 after
RESULT PASS status_0x41
```

No defect was found. The likeliest reading is that the early bench read `STATUS` while its
SDRAM models had not yet let the channels initialise and only one PHY model ran, but its
conditions were not recorded, so this is not shown. The cause stays open.

## Probes

Two variants were run once on 1.0 and on c003de9 and not committed. `poison_overflow` with
port 3 at 10 Mb/s, ports 0 and 1 poisoned twelve times into queues 0 to 23 first and then four
frames of port 2 to port 3's queues (25.5 ms simulated, 130 s): 1.0 fails with
`poison.missing` as above, and c003de9 passes, with three frames leaving port 3 with TX_ER on
the last byte alone and one from its poisoned beat. `hdr_corrupt_seg_end` at seed 76 with a
soft reset of each channel while the paused queues are read: 1.0 fails on `SKIP` as above,
and c003de9 passes with `SKIP` 1 and neither queue skipping.

## Not run

- `make test-asic` was run on the fixed RTL only. `make coverage`, `make test-boot` and
  `make sim-netlist` were not run with the new cases.
- The poison case injects only through the receive FIFOs. Errors injected into the packer's
  staging RAM or the head buffers were not combined with a full poison table.
- The fixed RTL was checked at the two commits above only. A later change on that branch
  needs the runs again.
