# Top-level testbench runs

The runs on the final RTL (commit 49daebf) are in `release_verification.md`. This record keeps
the runs that led there.

Runs of the `tm_chip` testbench (`doc/verification.rst`) on the RTL as checked out on the
build machine, Verilator 5.046, Icarus 13, Yosys 0.69, one or two jobs at a time. The RTL
changed during the day. The runs marked "current" are on commit f700e0d, which has the
late-write SRAM wrapper and the Icarus-readable descriptor manager. The others are older.
The section "Reset table and specification cases" is newer than all of them: the testbench
of commit 046a90c and after, on the RTL of commit 0887dbc, and on a trial merge of the
branches that change the units.

## Commands

```
make test TB_JOBS=4        # harness self-test and the CI cases
make coverage TB_JOBS=2    # line coverage over the CI cases
make test-asic TB_JOBS=4   # every CI case with the ASIC wrapper bodies
make test-boot TB_JOBS=3   # boot_single_reset at seeds 1 to 40
make sim-4state            # Icarus, 40 us after reset
make test-full             # full-length runs, outside CI
```

## Reset table and specification cases

New cases check the first cycle after each reset, every `STATUS` bit, the trace arm with a
forced trigger, the counters' clear-all, an uncorrectable error from a receive FIFO, a corrupt
header in a queue's last segment, the latency at its worst alignment, the admission floor and
a power-on with one reset pulse. They were written from the specification and the behaviour
that the units are being changed to, so several fail on this RTL. None is in
`tests/known_fail.txt`.

`make test TB_JOBS=4` on commit 046a90c: 45 passed, 7 failed, 3 min 22 s on the shared
machine (a direct `run_tests.py --jobs 4` of the same cases took 1 min 22 s when it was
quieter). After the changes to `latency_worst` and the SDRAM cases below, `make test
TB_JOBS=2` gave 46 passed and 6 failed in 6 min 8 s, with a testbench build running beside it,
and on the final testbench (commit 4b9c11e) `make test TB_JOBS=3` gave the same 46 and 6 in
1 min 51 s.

| Case | Result | First failure, and what it waits for |
|---|---|---|
| `rx_reset_0` to `rx_reset_3` | pass | first-cycle frame started 102.3 to 102.4 us after the soft reset ended and was delivered |
| `tx_reset` | pass | 3 MACs had a beat waiting in the first cycle after `rst_txw_n` rose, none took it in that cycle |
| `host_reset`, `board_reset` | pass | pins idle in the host reset, the read held through the board reset answered |
| `registers` | pass | 14 `STATUS` reads: 0x000 after reset, 0x0f7 ready, 0x0f5 and 0x0f3 with a channel stopped, 0x1f7 and 0x2f7 with reads held, 0x0e7 to 0x007 as links went down, 0x0f7 again |
| `admission_thresh` | pass | `THRESH` 0xfff0ffff read back, FREE 16,281 after 300 us held, no admission pause, no drop |
| `hdr_corrupt_last` | fail | `SKIP` (0x900c) reads 0: the queue still waits to skip the corrupt segment |
| `sdram_reset_0`, `sdram_reset_1` | fail | second stop, with reads held until a request had waited 200 cycles at the controller: "no request met the controller in the first cycle after the stop, though one was pending while it was down", so the requester withdrew it. The first stop, in mid-write, found no request waiting, and the first request was taken 3 cycles after `ch_up` rose |
| `trace_arm_force` | fail | capture not complete within 200 us, `STATUS` 0x5 (armed, waiting for the trigger) |
| `counters_clear_all` | fail | strobes while the clear runs are lost, for example EVENT[0] reads 5 after 6 strobes from the cut, 3 of them while the clear ran |
| `rx_fifo_poison` | fail | frame 0x100000004 left port 0 with a bad FCS and no TX_ER, its bytes 16 on changed: the packer re-encodes the poisoned beat |
| `latency_worst` | pass | 17.36, 15.23, 15.41, 15.44, 15.00 and 13.75 us, with 3, 2, 2, 3, 2 and 2 frames enqueued ahead |
| `full/latency_flush_limit` | fail | 20.35 us with 3 frames ahead, early flush disabled |
| `boot_single_reset` | pass at seed 1 | see below |

`latency_worst` first sent one 1,518-byte frame from each other port just ahead of the probe,
with `FLUSH_TIME` 0xffff so that the residue waited the whole flush limit. One of those frames
went to the probe's own egress port, which added its 12.3 us on the line (29.30 us), and with
that fixed the probe took 20.71 us, against the budget's loaded estimate of 20.6 us. The case
now runs under the rated load from the other ports with the reset settings, and the version
with the early flush disabled moved to `full/latency_flush_limit`, because the specification's
figure is for the reset settings. `latency_overload` is now bounded at 20 us and passes with 12.72,
11.98 and 12.26 us, because its probe never waited behind held frames in its own receive
FIFO in this run. If it did, up to 3 KB ahead of it would add 24.6 us at 1 Gb/s to the
20.6 us estimate, about 45 us, so that case cannot be bounded at 20 us by the buffer.

Every `STATUS` read was first compared with its sources over a window from 8 cycles before
the command to the answer, and later, as above, with the sources one or two cycles before the
access at the global registers (two or three for bits 9:8). `registers` passes with both.

The self-test cases `selftest_status` (one `STATUS` bit inverted in the harness) and
`selftest_clear` (one counter's expected value raised after a clear-all) make the new checks
fire, and pass.

Power-on with one reset pulse (`make test-boot TB_JOBS=3`): 35 of 40 seeds pass. Seeds 20,
23, 24, 30 and 33 stop at the first clock edges on reassembler assertions that are not
gated by reset:

```
%Error: tm_reasm_tx.sv:144: Assertion failed in top.tm_chip.g_side[0].u_reasm.g_port[1].u_tx: tm_reasm_tx: head buffer data out of step with the reads
%Error: tm_reasm_tx.sv:148: ... tm_reasm_tx: new frame while one is being read
... top.tm_chip.g_side[1].u_reasm.u_engine: tm_reasm_engine: lookup response with no lookup outstanding
```

The default therefore stays at two pulses. With the ASIC wrapper bodies `boot_single_reset`
also fails at seed 1, on a frame without preamble leaving port 0 right after reset, the same
symptom that the second pulse was introduced for. It was not traced further.

ASIC wrapper bodies on every case (`make test-asic TB_JOBS=4`, 3 min 4 s, testbench of
046a90c): 42 passed, 10 failed. Again with the later `latency_worst` and SDRAM cases
(`run_tests.py --jobs 1`): 43 passed, 9 failed, the six failures of the FPGA build and
`boot_single_reset`, `rxc_speed` and `rxc_speed_change`. The last two fail with the ASIC
bodies only: frames to an egress port whose speed changes leave out of order or are lost
(`egress.order`, queue 5: frame 0x200000016 from port 2 left before 0x200000000). Both pass
with the FPGA bodies, and both fail the same way on the trial merge below. The cause was not
looked into.

Admission floor at full size (`full/admission_floor`, first run, 85.4 ms simulated in 422 s):
fails. After 85 ms of line rate with egress held, `FREE` and `FREE_MIN` read 32 segments and
`EV_CL_DROP` counted 1,412, 1,413, 1,412 and 1,412 dropped frames on ports 0 to 3, with no
admission pause, so the free-segment floor is not yet in the classifier. The case has since
been reordered to fail on the drops first.

Coverage: the SECDED encoder and correction files counted 0 of 13 and 0 of 24 lines because
every line with a coverage point is in a function (`cover_mask`, `data_pos`) that is only
called to compute a localparam. Verilator evaluates those while it elaborates. The report now
sets such lines aside and lists them, with the number reached (0 in every file).

| Coverage run | Lines counted | Hit | Share |
|---|---|---|---|
| commit f700e0d, 40 cases | 4,171 | 3,956 | 94.8% |
| this round, 52 cases, parameter-only function lines set aside (43 lines in 3 files) | 4,128 | 3,965 | 96.1% |
| `make coverage TB_JOBS=2` on commit 7fd4a0d (46 cases passed, 6 failed, 5 min 52 s) | 4,128 | 3,962 | 96.0% |

The 96.1% run used the testbench binary of commit 046a90c with `run_tests.py --jobs 3
--coverage`, `verilator_coverage` and `tb/coverage_report.py` as `make coverage` calls them.
Lowest files: `tm_trace.sv` 75.3%, `tm_mac_link.sv` 79.4%, `tm_sdram_regs.sv` 81.5%.

### Trial merge

The last run of the merge (descriptor 17403b1, host dbb3e10, MAC and classifier 098259a,
packer and reassembler f46ced5, platform 413303d, SDRAM 35af09b, wrappers 2be0d72), with the
testbench's final `STATUS` and clear-all checks, gave 49 passed and 3 failed in 2 min 4 s at
three jobs, the same three as below. On it `boot_single_reset` passed at seeds 1 to 40 and
`counters_clear_all` at seeds 1 to 12. The earlier runs follow.

The cases were also run on a merge of this branch with the branches that change the units
(descriptor 17403b1, host dbb3e10, MAC and classifier 5498485, packer and reassembler 2169bbf,
platform 413303d, SDRAM 3378e47, wrappers 93ab64e), built in the build folder only:
`run_tests.py --jobs 4` over `tests/cases/*.case`, 49 passed, 3 failed, 2 min 21 s. The
wrappers there take `+tm_mem_seed=<n>`, which the harness now passes with its seed.

| Case | Result on the merge |
|---|---|
| `trace_arm_force`, `counters_clear_all`, `hdr_corrupt_last`, `registers` | pass |
| `counters_clear_all` at seeds 1 to 12 | 12 passed, with 8 to 35 strobes within 74 cycles of each cut |
| `latency_worst` | pass, 18.28, 15.90, 16.55, 16.24, 14.42 and 16.53 us |
| `boot_single_reset` at 40 seeds | 40 passed. With the ASIC bodies it fails at seed 1 on a 43-byte frame of 0xcb bytes from port 0 at 1.47 us, as on this branch |
| `rxc_speed`, `rxc_speed_change` with the ASIC bodies | fail as on this branch |
| `rx_fifo_poison` | fail: the packer counts the beat (`ECC_COUNT` 0x00010000) and the controller counts two uncorrectable write beats (`EV_SD_WECC` 2), but the controller writes the data to the SDRAM and regenerates clean check bits on the read, so `TX_ECC` stays 0 and the frame leaves port 0 with a bad FCS and no TX_ER (`EV_MAC_TX_FCS` 1) |
| `full/admission_floor` (the version with the bound of 144 on `FREE_MIN`) | after 85 ms of line rate with egress held: `FREE` and `FREE_MIN` 71, no drop on any port, `EV_DS_EMPTY` 0, `EV_CL_PAUSE` 1 on every port and XOFF sent by every port, so every check before the drain passed. The drain after XON had not finished after 70 min of wall time, and the run was stopped, so the case has no result |
| `sdram_reset_0`, `sdram_reset_1` | fail: "none was pending while it was down", first request taken 5 and 6 cycles after `ch_up` rose. The register slices that `tm_chip` now puts on the request buses are flushed while `ch_up` is low (`.flush(!ch_up[c])`), so the request that had waited 200 cycles at the controller is dropped with the channel and sent again later |

The clear-all check first took the cut exactly at the second cycle before the clearing
write reaches the counter unit. On the merge 4 of 10 seeds then failed by one strobe, each
time a strobe in exactly that cycle that the unit had cleared, while a strobe one cycle
later was always counted. The counter page names the write's access as the reference and
does not say in which cycle of the host block it falls, so the check now lets a strobe in that
one cycle fall either side and requires every later strobe.

Not run this round: `make sim-netlist`, `make sim-4state`, `make lint` (the RTL did not
change) and the other full-length runs.

## CI cases

Current: `run_tests.py --jobs 1` over `tests/cases/*.case`, 40 passed, 0 failed (39 cases and
the harness self-test), 4 min 14 s. Earlier RTL: the same at two jobs in 2 min 20 s, before
the `registers` case was added.

The first full run against the complete RTL had five failures, all before the first register
access. In a two-state simulation a reset net that starts at 0 from the random initial
state gives its flops no falling edge, so they are reset only at their first clock edge, and
assertions of the reassembler and the classifier sampled random state at that edge (6 of 40
seeds of a 20 us boot case). With the ASIC wrapper bodies a frame of garbage also left port 0
right after reset, from flops behind a clock gate that never opened during the reset.
`--x-initial-edge` made it worse (every clocked block fired at time 0, 31 of 40 seeds). The
fix is in the harness: power-on is now two 1 us pulses of `arst_n` with the RTL assertions off
until the second release, so every reset net sees a real falling edge. After it, 40 of 40
seeds boot cleanly and all cases pass. The assertions themselves should also be gated by
their reset, which is for the unit owners.

Harness faults found against the RTL before the cases passed, each fixed in `tb/`:

| Symptom | Cause | Fix |
|---|---|---|
| frames with 12 random bytes after the header | SDRAM model cut read data from a READ's own edge instead of CL later | cut from edge + CL, self-test with READs every four cycles |
| `dut.pause` 149 us into a pause | XON did not end the pause window | a later pause frame or XON ends the window |
| frame lost after RXC stopped at 10 Mb/s | clock stopped 2.5 RXC cycles after the frame, before the MAC committed it | stop 64 RXC cycles after the last frame |
| `rx_fcs` counted once after 25 to 125 MHz | a frame cut while the port was still in service | change the clock between frames |
| payload flip not seen at egress | fault pinned the bit to the flipped garbage value | the fault inverts the bits of every write until the word is read |

## Coverage

Current: `make coverage TB_JOBS=2`, 40 passed, 5 min 26 s: RTL line coverage 94.8% (3,956 of 4,171
lines), required 90%. Before the `registers` case it was 92.0% (3,822 of 4,153). A first try
of the flow on three cases gave 85.6%, and the gate failed as it should. Lowest files now:
`tm_trace.sv` 75%, `tm_sdram_regs.sv` 82%. In the run before the `registers` case, the lowest
were Lowest files: `tm_host_mdio.sv` 41%, `tm_sdram_regs.sv` 69%,
`tm_host_regs.sv` 73%, `tm_trace.sv` 74%. `tm_secded_enc.sv` and `tm_secded_fix.sv` show 0
of 13 and 0 of 24 lines in both runs, which was not looked into.

## Full-length runs

Current, by `run_tests.py --jobs 1` over `tests/cases/full/`: the same figures as the earlier
run below to the last digit, wall times 87, 83, 38 and 34 s.

`proto_free_pool` (current): egress held by pause frames, queues 0 to 30 at a 1,020 KB high
threshold, about 20,000 frames of 1,518 bytes (about 30 MB) held until admission paused every
port, then XON, the drain and 2,000 frames to queue 31. 22,048 frames delivered, none lost,
no drop, counters equal to the model, 167 ms simulated in 635 s. A first try stopped at its
own 60 ms limit for the burst, because queue 31 shares port 3 with seven backlogged queues;
the limits were raised. A second try was stopped by hand because it ran on a binary that
predated the RTL change.

Earlier RTL, `make test-full`, 20 ms windows at the rated 2.5 Gb/s (625 Mb/s of frames per port into all 32
queues in turn) and 10 ms for the lockstep runs:

| Run | Out (Mb/s) | Lost | Pause | SDRAM utilisation ch 0 / ch 1 | Wall |
|---|---|---|---|---|---|
| full_1518 | 625.4, 621.8, 621.2, 613.9 (2,482.2) | 0 | none | 0.628 / 0.626 | 83 s |
| full_64 | 624.7, 624.1, 617.9, 616.1 (2,482.8) | 0 | none | 0.665 / 0.662 | 95 s |
| full_lockstep_2q | 956.9 and 955.7 on ports 1 and 3 | 0 | none | 0.490 / 0.490 | 47 s |
| full_lockstep_3q | 830.6 on ports 1, 2 and 3 | 0 | none | 0.631 / 0.631 | 41 s |

Output below the 625 Mb/s offered is the window edge: every frame left after it, and the
per-port loss is 0. Classifier cycles per frame with frames waiting: 5.00 for 64-byte frames
(full_64, 24,413 intervals).

## Latency and recovery

From the CI cases of the same run, last FCS byte in to first preamble byte out for a
1,518-byte frame to an idle queue:

| Case | Probes (us) | Limit |
|---|---|---|
| latency_idle | 8.63, 8.75, 8.79, 8.67, 8.71 | 20 us |
| latency_loaded (ports 1 to 3 at 2.5 Gb/s in all) | 15.93, 13.70, 13.83, 12.37 | 20 us |
| latency_overload (64-byte frames at line rate on all ports) | 12.72, 11.98, 12.26 | 44 us |

Back in service after RXC returned: 105 us at 1000, 100 and 10 Mb/s, 136 us after a 25 to
125 MHz step, 105 us after a receive soft reset, all against 1 ms.

## Netlist

`tm_chip` synthesized with `syn/synth.tcl` (`TM_TOP=tm_chip`, output in the testbench's own
build folder, 8 min 50 s): 44,474 LUT4, 32,133 TRELLIS_FF, 3,051 CCU2C, 1,616
TRELLIS_DPR16X4, 144 DP16KD. `yosys write_verilog` gives a 62 MB netlist with the RTL port
list, which Verilator builds with the harness in 16 to 18 min.

| Build | Block RAM model | smoke |
|---|---|---|
| 1 | DP16KD of `cells_sim.v` | fails: that DP16KD has no behaviour, every RAM reads random data |
| 2 | `tests/unit/wrappers/dp16kd_model.v`, X on a same-address read and write | fails: no frame delivered |
| 3 | the same model returning the old data instead of X (build folder copy) | passes, 47.6 s |

| 4 | as 3, reporting every same-address read and write | passes with seeds 1 to 7 |
| 5 | as 2, reporting every same-address read and write | passes |
| 6 | as 2, on the current RTL | fails as build 2, seeds 1 and 5 |

In build 2, configuration, links, SDRAM initialisation and the writes of a frame to queue 8
were identical to the RTL run (21 WRITE commands, commit position 0x138), but the reassembler
fetched from segment 0x2a31 (row 0xa8c, bank 1) while the packer had written segment 0x20
(row 0x008, bank 0), and counted a header error: the descriptor manager answered the first
head lookup with another segment. Builds 4 and 5 report same-address reads and writes only in
the host counter RAM (`u_host.u_count.u_ram`), where the Yosys bypass of `tm_sram_1c` covers
them, and both pass, also with the X model. Builds differ in the order of the random initial
values, so the failure of build 2 probably depends on the initial RAM or flop contents of the
netlist. `make sim-netlist` uses the unchanged model of the wrapper tests.

Current (commit f700e0d, late-write SRAM wrapper): synthesized again in 7 min 17 s (44,622
LUT4, 32,433 TRELLIS_FF, 144 DP16KD). One ABC call aborted with return code 134 and Yosys
went on, which the platform flow should look at. Build 6, with the unchanged X model: smoke
fails exactly as build 2, with the same wrong segment 0x2a31 for queue 8 while the packer
wrote 0x20. A value that repeats across builds points at a fixed substitute for X (Verilator
replaces each X constant with one random value) rather than at random initial state, so a
block RAM read that meets a write is the likelier cause, but build 5, with the same model
and collision reports, passed and reported no collision in the descriptor manager. The cause
is not settled.

## Other runs

| Run | Result |
|---|---|
| `make test-asic` | smoke passes with the ASIC bodies (after the power-on change) |
| `make lint` | current: clean. Earlier: 2 warnings, VARHIDDEN in `tm_packer_arb.sv`, UNOPTFLAT through `tm_reasm` `deq_ready` |
| runner | a listed case that passes (XPASS) fails the run, a listed failure shows as XFAIL, a time-out of 2 s fails both cases |
| `make sim-4state` | current: no unknown control output in 1,950 core cycles after reset, no RTL error after reset, 23 s. On the port skeletons, before the units landed: 66,675 unknown control output samples, RESULT FAIL. Earlier RTL: did not build, Icarus 13 cannot parse the named assignment patterns of `tm_desc.sv` (lines 367 to 418). With a behavioural descriptor stand-in in the build folder instead, no unknown control output in 1,950 core cycles and no RTL error after reset |
