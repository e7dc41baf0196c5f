# Data-integrity fixes after release 1.0

Three defects of the released RTL (02e7a3a): an uncorrectable error lost when the SDRAM
poison table is full, a header skip that waits for traffic when the queue's last commit
stands exactly at its segment's end, and a `STATUS` value of 0x041 that was seen once. The
fixes are commits 17a622d (MAC) and c003de9 (reassembler), and their documents and records
follow up to 3f06239. Verilator 5.046, Yosys 0.69 and nextpnr-ecp5 0.11 on the shared build
machine, at most three jobs.

The top-level cases are `poison_overflow`, `hdr_corrupt_seg_end` and `status_0x41`, with
the testbench changes that they need (commit d617e07). They were built with the RTL of
02e7a3a and of 3f06239 in separate build folders and run with `tb/run_tests.py --jobs 3`.
The final `poison_overflow` (commit d2c036c, port 3 at 100 Mb/s) was run again with the
same testbench binary of 3f06239, at its own seed and with `--seeds 6`.

## Poison table overflow

Cause. The SDRAM keeps only the 128 data bits of a beat, so the controller keeps the mark of
an uncorrectable half in an eight-entry table. An entry is freed only when its beat is
written again whole and clean, which for a segment happens once the free list hands it out
again. A ninth bad beat outstanding in a channel was counted in `POISON[15:0]` and read back
with clean check bits, and its frame left changed with a bad FCS and no TX_ER.

Fix. The egress MAC now sends the last byte of a data frame whose FCS fails with TX_ER. The
line byte, enable and error flag pass one more register stage, so the CRC has taken the last
byte while it still waits there. A frame whose data changed inside the buffer therefore ends
with TX_ER whether or not its mark was kept, at any table fill and across channel resets.
The table stays, and decides only where TX_ER starts. A mark per beat would take 2 Mbit per
channel, and a bound that stalls bad writes would wait for reads of marked beats, which can
sit behind a paused egress port indefinitely, so neither was built.

`poison_overflow` pauses every egress port, poisons 26 frames from all four ports in their
receive FIFOs, ten before a soft reset of channel 0, eight between it and one of channel 1
and eight after, then releases the pause.

```
02e7a3a  FAIL poison.missing t=1474.473 us: frame 12 from port 0 took an uncorrectable error and
         left port 2 without TX_ER, FCS bad, 1 bytes changed from byte 208
3f06239  MEASURE poison side 0: 15 frames, 6 with TX_ER from the poisoned beat, 9 with TX_ER on the
         last byte, 0 intact; ... channel 0: 24 uncorrectable write beats, events 24, POISON 16
         beats, 8 entries in use
3f06239  MEASURE poison side 1: 11 frames, 2 with TX_ER from the poisoned beat, 9 with TX_ER on the
         last byte, 0 intact; ... channel 1: 25 uncorrectable write beats, events 25, POISON 17
         beats, 8 entries in use
```

The lines above are from the case of d617e07. The case of d2c036c, with port 3 at 100 Mb/s,
gives at its own seed:

```
3f06239  MEASURE poison side 0: 11 frames, 4 with TX_ER from the poisoned beat, 7 with TX_ER on the
         last byte, 0 intact; ... channel 0: 31 uncorrectable write beats, events 31, POISON 23
         beats, 8 entries in use
3f06239  MEASURE poison side 1: 15 frames, 5 with TX_ER from the poisoned beat, 10 with TX_ER on the
         last byte, 0 intact; ... channel 1: 21 uncorrectable write beats, events 21, POISON 13
         beats, 8 entries in use
```

| Figure | 02e7a3a | 3f06239 |
|---|---|---|
| `poison_overflow` of d617e07 | fails at the first frame whose mark was lost | passes, 8 frames with TX_ER from the bad beat, 18 on the last byte only |
| `poison_overflow` of d2c036c, own seed and seeds 1 to 6 | not run here | passes 7 of 7, at its own seed 9 and 17 |
| MAC unit tests `tx_1000`, `tx_100` | `tx_1000` fails the new check ("line frame 63 with a bad FCS: TX_ER 0 on byte 299 of 300") | pass |
| MAC seeded bugs `tx_er_late`, `fcs_no_tx_er` | | both caught by `tx_1000` and `tx_100` |
| MAC out of context, packed LUT4, seed 1 | 3,596 | 3,581 |
| MAC `clk_tx`, routed, seeds 1, 2, 3 (167 MHz) | 172.03, not run, not run | 180.93, 171.82, 184.84 |

Both tables still hold eight entries after the drain, because an entry lasts until its beat
is written again whole and clean, once the segment comes back from the free list. Until then
every later bad beat of that channel gets only the FCS check, with TX_ER on the last byte. Two
more weaknesses follow from reading the design and were not seen in a run. A frame whose
bytes are intact but share a 64-bit half with a bad byte leaves with TX_ER while the mark is
kept and good when it was lost. A stale entry whose half is first written again only in part
keeps its mark (the rule for partial writes), so a reused segment can give a good frame TX_ER
from that beat on. A change of four bits or more can pass the FCS, with a chance of about one
in 2^32.

The out-of-context figures are in `runs/ooc/tm_mac.md`. The whole design was synthesized
(`make synth`, one thread, 10 min 4 s) and packed (`make pack`) on 2072ab2, whose RTL is that
of 3f06239, and compared with run 08 of the release (`runs/fullsize/08_release.md`):

| Figure | Release, run 08 | 2072ab2 |
|---|---|---|
| LUT4 (Yosys) | 49,511 | 49,526 |
| CCU2C | 3,166 | 3,153 |
| TRELLIS_DPR16X4 | 1,644 | 1,644 |
| TRELLIS_FF (Yosys) | 40,435 | 40,483 |
| DP16KD | 145 | 145 |
| TRELLIS_COMB after packing | 68,057 (81%) | 68,046 (81%) |

The 48 flip-flops are the twelve of the output stage in each of the four MACs. The design was
not placed or routed.

## Corrupt header at a queue's exact segment end

Cause. A skip after a bad header in the queue's current segment ends either at the next
segment's first header or at a commit that ends a frame. The engine took such a commit only
when it lay before the segment's end. A queue whose last commit ended its segment exactly
therefore waited for the next segment's first header, which only more traffic creates, and
`SKIP` stayed 0 with the queue skipping.

Fix. The resync compare takes a commit at the segment's end too. The queue then stands at
the segment's end as after a packet that ends there, and looks up the next segment once
its commit passes it.

`hdr_corrupt_seg_end` sends eight 508-byte frames to queue 9 and four to queue 21 with their
egress paused, so each stream ends exactly on a segment's end, and corrupts a header in the
last segment of each.

```
02e7a3a  REG 0x9008 = 0x00000001
02e7a3a  REG 0x900c = 0x00000000
02e7a3a  FAIL register t=1869.844 us: 0x900c reads 0 under mask 0x0000ffff, expected at least 1
3f06239  PASS hdr_corrupt_seg_end
```

| Figure | 02e7a3a | 3f06239 |
|---|---|---|
| `hdr_corrupt_seg_end` | fails, `SKIP` of side 0 reads 0 | passes, and at seeds 1 to 6 |
| reassembler unit test `corrupt_tail`, two skips at the segment's end | fails twice: "queue 3 still skipping 3,000 cycles after a bad header whose packet ends its segment" | passes |
| reassembler out of context, packed LUT4, seed 1 | 6,297 | 6,291 |
| `clk`, routed, seed 1 (67 MHz) | 72.37 | 74.00 |

## STATUS 0x041

The value was seen once while the first top-level testbench was being written, before it was
committed, and no log of that run was kept. The note of the time says that the buffer was
ready, both channels up and all four links up, and that the global register's ready, channel
and link bits might have no source in `tm_chip`.

What was checked:

* The sources. Bit 0 is `desc_ready` of the descriptor manager, bits 2:1 `ch_up` of each
  SDRAM controller's core side, bits 7:4 `link_ok` of each MAC (its link state machine in
  service), and bits 9:8 `rd_held`. Each passes one register in `tm_chip` and one at the
  host block's input, all on `clk_core` and reset by `rst_core_n` only, and bits 9:8 pass
  `tm_sync` in the global registers. The same nets drive the units' own status registers
  (descriptor `STATUS[0]`, SDRAM `STATUS[0]` and `[2]`, MAC `STATUS[0]`).
* The history. `tm_chip` has connected all four sources to the host since the host was
  added (132b5e3), and the layout of `STATUS` has not changed since. The claim that the bits
  had no source is contradicted by every committed version.
* The value. 0x041 is exactly the reading for the free list built, neither channel up, only
  port 2 in service and no reads held. `status_0x41` builds that state at power-on (both
  channels held in soft reset, the receive clocks of ports 0, 1 and 3 stopped) and again
  under traffic, and compares every `STATUS` read with the units' own registers read before
  and after it. It passes on 02e7a3a and on 3f06239 (there at seeds 1 to 6 as well), and so does
  `registers`, whose 14
  `STATUS` reads are compared with the sources at the host block.

* The conditions of the time. The RTL and testbench of c63e4e6, the first committed
  testbench, were built in the build folder and run with a probe case on seeds 1 to 20: 45
  `STATUS` reads 10 us apart from power-on, then `configure`, then traffic from every port
  with ten more reads expected to give 0x0f7, and one after the drain. The probe was kept in
  the build folder only. All 20 runs pass, and the 1,140 reads give four values:

  | Value | Reads | Meaning |
  |---|---|---|
  | 0x000 | 200 | nothing ready |
  | 0x0f0 | 200 | the four links in service, about 100 us after power-on |
  | 0x0f6 | 240 | both channels up as well, about 200 us after power-on |
  | 0x0f7 | 500 | the free list built, about 330 us after power-on, and every later read |

  Bit 0 is the last to rise at power-on, so 0x041 cannot be read during start-up. It needs
  both channels stopped and three ports out of service after the free list is built, which
  none of the cases of that commit does.

No cause in the RTL was found, and nothing was changed. The most likely reading is that the
value was read in such a state, for example before the channels were up, while the unit
registers that were taken to disagree were read at another time. This is not proven.

## Regression

| Command | Result |
|---|---|
| `make lint` | passes |
| `make test TB_JOBS=3` on 3f06239, model rebuilt | 52 passed, 0 failed, 5 min 14 s |
| the 56 cases of d617e07 with the RTL of 3f06239 | 54 pass, `poison_overflow` and `hdr_corrupt_seg_end` pass but are still listed in `tests/known_fail.txt` of that commit (XPASS) |
| `make test-asic TB_JOBS=3` (ASIC wrapper bodies) | 52 passed, 0 failed |
| `make coverage TB_JOBS=3` | 52 passed, RTL line coverage 96.0% (4,390 of 4,571 lines), `tm_mac_tx` 100%, `tm_reasm_engine` 98.2% |
| `make sim-4state` | no unknown control output in 1,950 core cycles after reset |
| `make unit-mac` | 16 tests pass |
| `make unit-reasm` | 12 tests on side 0 and `mixed` on side 1 pass |
| `make test-boot TB_JOBS=2` | `boot_single_reset` passes at seeds 1 to 40 |
| `make faults` | 4 live planted faults caught, rows 1 and 3 listed as gone as before |
| `make synth-chip sim-netlist` | the smoke case passes on the synthesized `tm_chip` (75.4 s of simulation, 31 min 40 s in all) |
| `make docs-check` | passes |

Not run: the other unit testbenches (their RTL did not change), the full-length runs, and
place and route. The reassembler's seeded bugs
(`make mutants`) were not run again, and none of them touches the changed compare.
