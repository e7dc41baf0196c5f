# condamine-tm

Pre-silicon prototype of an edge-router traffic manager's packet buffer on an ECP5
LFE5U-85F (speed grade 8, CABGA756). Frames enter on four RGMII ports, are packed back to
back into 2 KB segments striped over two SDR SDRAM channels, and leave on the same ports
through 32 queues (four ports, eight classes). A USB FIFO bridge reaches the registers, and
a trace unit captures core signals on a register-set trigger.

The RTL is written as the ASIC team writes it, in SystemVerilog behind technology
wrappers. Every memory keeps the macro's two-cycle read latency and SECDED protection with
error injection from the register bus, and every clock gate and divider becomes a clock
enable in the FPGA bodies. The FPGA build changes only `rtl/tech/fpga` and the board top
`rtl/fpga`.

## Test command

    make ci

`make ci` lints `tm_chip` with Verilator, runs the register-slice test, the memory and FIFO
wrapper tests and the ten unit testbenches, checks the pin plan and the documents, runs the
flow's own self-test, the top-level testbench cases, the board top's smoke case at its pins
and the planted faults of `tests/mutation/table.csv`, synthesizes the whole design with
`synth_ecp5` and packs it with `nextpnr-ecp5 --pack-only`. `.ci/run` installs what it needs and calls it. The runner ends
with a line `N passed, N failed`. Cases listed in `tests/known_fail.txt` run and are reported
as XFAIL.

Outside CI:

| Target | What it does |
|---|---|
| `make model` | both Murphi protocol models (rumur), about 4 minutes on an idle machine |
| `make -C model seeded` | each model must catch its planted protocol bugs |
| `make formal-secded` | the SECDED encoder and syndrome proved equal to their reference bodies at every width in use, and a planted bug found |
| `make test-full` | full-length runs at the rated 2.5 Gb/s, and of shaping |
| `make coverage` | RTL line coverage over the CI cases, fails under 90% |
| `make test-asic` | every CI case with the ASIC wrapper bodies |
| `make test-boot` | power-on with one reset pulse, 40 seeds |
| `make sim-4state` | Icarus run after reset, no unknown control output |
| `make synth-chip sim-netlist` | the smoke case on the synthesized netlist |
| `make test-board` | the board top `tm_fpga_top` at its package pins: the board cases and the `tm_chip` cases that read no core signal |
| `make test-board-fault` | the board smoke case must fail with the RXD nibbles swapped at the IDDR |
| `make unit-sched-long` | the scheduler's shaped rate at 1 Mb/s over 459 frames |
| `make pnr` | full-size place and route (HeAP, router1), committed seed 3 and seeds 1, 2 and 4 side by side, then the crossing and interface checks, about an hour and a half on a loaded machine (run 11), each seed stopped at three hours |
| `make bitstream` | ecppack of the committed seed, only when its timing passed |
| `make ooc-all` | every unit out of context on four seeds, and the table of `runs/ooc_units.md` |
| `make release` | every result above from a clean checkout |
| `make docs-check` | every page of `doc/` parsed, no placeholder left |

## Status

Version 1.5 is commit d7dc38e for the RTL, constraints and flow of its release run (run 14,
`runs/fullsize/14_release_1_5.md` and `runs/release_verification.md`); the head differs from it
only in tests and documents. Against 1.4 every reassembler queue is idle from reset, so a
queue's first frame is express, the reassembler hands a side no backlog read while one of its
express frames is being fetched, an express channel 1 read is never cut to the fill FIFO's
room, the packer registers its stamp capture, and the SECDED encoder and syndrome share their
parity sums. `make -k -j4 release` ran from a fresh clone of d7dc38e: every step passed except
`make ooc-all` (reassembler 66.4 MHz on one seed of four, SDRAM controller `clk_sdram` on two),
and in place and route the committed seed 3 and seed 2 meet every clock while seeds 1 and 4
miss `clk_rx2`.
No latency probe of the release or of the survey runs took more than 20 us (19.55 us at worst
over 15,600 long-run probes), but the budget derived from the request path still gives 21.1 us
at one alignment, and the LUT figure is not met (known issues). `.ci/run` passed from a clean
clone of the head's merge commit bab83cb (`env -i`, HOME set to a folder that does not exist)
in 9 min 52 s: 101 of 101 cases, the ten unit testbenches with `age_since_rev` a listed
failure, the board-top smoke case and 4 planted faults caught.

| Target | Figure | Met | Run, commit |
|---|---|---|---|
| Whole function at full size, end to end | 101 of the 101 CI cases pass against the reference model, the same 101 with the ASIC wrapper bodies | yes | `runs/release_verification.md`, d7dc38e |
| 2.5 Gb/s through DRAM without loss, 1,518-byte frames, shaping off | 624.3 to 625.0 Mb/s out per port over a 17.4 ms window opened after the buffer filled, 5,438,994 bytes out for 5,440,512 in, no loss, no pause; the check fails on an egress held to 2.41 Gb/s | yes | `full_1518`, `full_1518_throttled`, d7dc38e |
| The same with 64-byte frames over 32 queues | 624.4 to 625.1 Mb/s per port, 5,437,952 bytes out for 5,439,488 in, no loss, no pause | yes | `full_64`, d7dc38e |
| Two and three queues in lockstep, both channels | two queues 986.4 and 985.0 Mb/s (986.4 offered); three queues 830.6 Mb/s each (833.1 offered) | yes | `full_lockstep_2q`, `full_lockstep_3q`, d7dc38e |
| Per-queue shaping, every queue within 1% of its rate | all 32 queues shaped, 600.1 Mb/s per port, every queue within its bounds, no loss | yes | `full_shape_32q`, d7dc38e; per-queue figures of 1.1 in `runs/release_verification.md` |
| Shaped rate at 1 Mb/s, 100 Mb/s and just below line rate, 1% | scheduler unit test over 100 frames or more: +0.07%, -0.21%, +0.15% (1.1, same scheduler RTL); at the pins every shaped queue of `full_shape_rates` within its bounds over 25 ms | yes | `make unit-test unit-sched-long`; `full_shape_rates`, d7dc38e |
| Shaped backlog pauses its ingress port, no loss | queue 17 at 100.0 Mb/s for 100 set, the other queue of that port 4.0 Mb/s, none lost | yes | `full_shape_backlog`, d7dc38e |
| Shaping cases of the specification | 19 of 19 CI shaping cases and the monitor's self-test pass | yes | `make test`, d7dc38e |
| Scheduler size with shaping, at most a tenth over 1.0 (636 LUT4, 661 `TRELLIS_COMB`) | 703 LUT4, one DP16KD, 103.8 to 110.7 MHz against 67 (698 LUT4 in 1.3) | no, after three designs | `make ooc-all`, d7dc38e, `runs/closure/shaper_size.md` |
| Latency of a 1,518-byte frame on an idle queue, 20 us | long probe cases at seeds 1 to 13: 15,600 probes, 19.55 us at worst; the release's full cases 6,000 probes, 18.17 us at worst; 1,600 first frames after a reset, 19.18 us; 4,740 short overload probes, 18.97 us; none over 20 us. Derived bound under load 19.6 us, 21.1 us with a backlog read holding channel 1's room at the first commit | no: the derived bound misses at one alignment | `make test-full` on d7dc38e; surveys on 06c38ca's RTL, `runs/sdram_request_latency.md` |
| The same with the early flush disabled (not the reset setting) | six probes, 15.73 us at worst | yes | `latency_flush_limit`, d7dc38e |
| Corrupt header whose frame crosses a segment end, and skipped bytes | the skip ends without more traffic, the occupancy returns to 0 and the paused port gets its XON | yes | `hdr_corrupt_seg_cross*`, `occ_skip*`, d7dc38e, `runs/reasm_skip_occupancy.md` |
| Frame counts through a transmit reset in the gap | every whole good frame counted once over a sweep of 37 reset times | yes | `tx_reset_gap`, d7dc38e, `runs/tx_count_sync_input.md` |
| Capture phase limit after a board reset | the PLL is home at `PHASE` 0, four steps reach -4 and every read passes | yes | `board_reset_phase`, d7dc38e, `runs/phase_board_reset.md` |
| No uncorrectable error leaves in a frame that ends as good | poisoned frames beyond the poison table's eight beats each leave with TX_ER | yes | `poison_overflow`, d7dc38e |
| Board top (`tm_fpga_top`) under simulation at its package pins | 8 of 8 board cases and 39 `tm_chip` cases pass; planted RXD nibble swap caught | yes | `make test-board test-board-fault`, d7dc38e, `runs/board_top.md` |
| Admission floor at full size, no drop, free list never empty | every port paused at the floor, no drop, then drained | yes | `admission_floor`, d7dc38e |
| Lost receive clock back in service within 1 ms | 105 to 137 us | yes | `rxc_stop`, `rxc_speed`, `rxc_speed_change`, d7dc38e |
| Each reset alone in mid-traffic and a first-cycle access after it | all ten rows of the reset table pass, and every receive and channel reset with shaping on | yes | `doc/verification.rst`, `shape_reset_*`, d7dc38e |
| Protocol models, each under five minutes, seeded bugs caught | 5 runs pass, longest 82 s; 10 of 10 seeded protocol bugs caught (aa6955a) | yes | `make model` on the release clone, d7dc38e; `make -C model seeded`, aa6955a |
| RTL line coverage 90% | 96.6% (4,743 of 4,910 lines) | yes | `make coverage`, d7dc38e |
| Four-state run after reset | no unknown control output in 1,950 core cycles | yes | `make sim-4state`, d7dc38e |
| Smoke test on the synthesized netlist | passes | yes | `make synth-chip sim-netlist`, d7dc38e |
| Planted faults caught | 4 live rows caught (2 rows listed as gone) | yes | `make faults` in `.ci/run`, c6948e0 |
| clk_core 50 MHz at full size | 65.29 MHz on committed seed 3, 68.25 on seed 1, 65.51 on seed 2, 64.42 on seed 4 | yes | run 14, d7dc38e |
| clk_sdram 125 MHz | 160.13, 158.83, 156.47, 153.63 MHz | yes | run 14, d7dc38e |
| clk_sdram_rd 125 MHz | I/O-cell capture only; the transfer into clk_sdram is bounded at every phase step (latest 1.95 ns against 5.50 to 7.50 ns) | yes | run 14, d7dc38e, `make cdc` |
| clk_tx, clk_tx90 125 MHz | clk_tx 168.10, 169.46, 170.56, 173.34 MHz; clk_tx90 173.73, 201.69, 182.88, 171.76 MHz | yes | run 14, d7dc38e |
| clk_rx0 to clk_rx3 125 MHz | seed 3: 142.15, 151.33, 128.70, 142.07; seed 2: 171.88, 159.13, 129.42, 156.59; seed 1: 175.78, 162.21, 117.59, 149.39; seed 4: 137.48, 147.41, 112.46, 150.42 MHz | yes on seeds 3 and 2; `clk_rx2` missed on seeds 1 and 4 | run 14, d7dc38e |
| clk_host 60 MHz | 168.95, 167.59, 176.65, 173.34 MHz | yes | run 14, d7dc38e |
| Hold at full size | no violation on any of the four seeds | yes | run 14, d7dc38e |
| Every clock on the committed seed and one other, all four reported | seeds 3 and 2 meet every clock; seeds 1 and 4 miss `clk_rx2` by 0.50 and 0.89 ns; router1 24 to 31 minutes per seed | yes | run 14, d7dc38e |
| Every crossing listed and bounded in routed delays | 2,342 crossings, 0 failures, every capture phase step from -4 to +4, 403 synchronizer inputs each from one flop, pad or PLL lock, on seed 3 | yes | run 14, d7dc38e |
| External interface budgets with routed figures | every interface passes on seed 3 (SDRAM 0 write data setup 0.82 ns at the least) | yes | run 14, d7dc38e |
| Bitstream packs | `ecppack --compress` of seed 3 | yes | run 14, d7dc38e |
| LUTs, requirement's estimate 51,000 | 51,697 LUT4 from Yosys (1.4: 52,685; 1.2: 50,130); 71,001 logic cells (84%) after packing, against 82% in 1.2 | no | run 14, d7dc38e |
| Block RAMs, estimate 146 | 145 of 208 (70%) | yes | run 14, d7dc38e |
| Every port has its pin and I/O standard | 183 ports, checked | yes | `make pins-check` in `.ci/run`, c6948e0 |
| Each unit out of context with a third of margin | every clock of every unit on four of four seeds except the reassembler (66.4 MHz on seed 1 of 4) and the SDRAM controller's clk_sdram (158.3 and 163.6 MHz on seeds 3 and 4); the write packer 75.7 to 80.3 MHz | no: reassembler on one seed, SDRAM controller clk_sdram on two | `runs/ooc_units.md`, `make ooc-all`, d7dc38e |

Release 1.4 (94e1bce) is in run 13, release 1.3 (aa6955a) in run 12 and release 1.2 (8cee685)
in run 11, with their sections of `runs/release_verification.md`.

## Known issues

Timing and size:

- Routing was marginal up to release 1.0 because the core reset (about 12,600 asynchronous
  resets) was routed as one fabric tree, and router1 kept re-routing it: run 08's seed 2 was
  stopped at the three-hour limit on a loaded machine, a later `make release` of commit
  02e7a3a (the RTL and flow of a60efbf) on an idle 15-core machine routed that seed only after
  163 minutes of router1 (figures from that run, whose logs are not in `runs/`), and the first
  shaping netlist routed one seed in four. `syn/reset_global.py` now puts the reset on a global
  network, and every seed of both netlists routes in 30 to 50 minutes of router1
  (`runs/closure/06_routing_cause.md`). Known limits of that fix: nextpnr counts no delay on a
  global net, so the reset's recovery figure (3.06 ns of the 20 ns period) leaves out the
  global network's own delay; the script depends on the order in which nextpnr 0.11.1 hands
  out globals, and another version fails the run at its check after routing instead of leaving
  the reset unrouted; the reset takes one of globals 0 to 7, the only ones that reach LSR
  pins, which leaves little room for more clocks; in timing reports the cell named
  `$gbuf$clk_tx90` drives the reset; and `make pnr` fails by design if no net has 4,000 or
  more LSR pins. The dense band around block RAM row 22 and the die-wide constant-zero net
  are unchanged.
- router2 diverges on this design at every density tried, and the static placer of nextpnr
  0.11 aborts (`assertion slot == nullptr`) when `syn/io_place.py` fixes the DQ registers.
- The design fills 84% of the logic cells after packing (71,001 of 83,640) against the
  requirement's 61% and 1.2's 82%, and Yosys's LUT4 count (51,697) is over its 51,000. The
  express service costs about 2,800 LUT4 against release 1.2 (52,963 for 1.5's RTL without the
  SECDED change); its first version of 1.3 with order matrices cost 6,369 and took the design to
  90% (run 12). Three reductions were made:
  the age scan in place of the order matrices (1.4, 56,398 to 52,685), register files for the
  age stamps, and the SECDED encoder and syndrome built from shared parity sums (1.5, 805
  LUT4, `runs/lut_reduction.md`). A register-file copy of the packer's staged positions at its
  three read points would save several hundred more on the FPGA but triple that state in the
  ASIC's flop-array register files, so it was not made. Carries and distributed RAM (1,656
  TRELLIS_DPR16X4, about six logic cells each) make the difference between the counts. Most
  units exceed their share of the table (`runs/ooc_units.md`). Nothing was cut to fit. Moving
  the widest FIFOs into block RAM brought the design to 77% but made routing slower, and was
  withdrawn (`runs/fullsize/07_bram_fifos.md`).
- Block RAMs: the descriptor manager takes 37 against 34 and the trace 18 against 16, 145 in
  all against 146.
- Out of context, the SDRAM controller's `clk_sdram` misses 167 MHz on two seeds of four
  (1.5: 158.3 and 163.6 MHz; 1.3: 157.2 and 162.2), on an engine path from `any_col` to the
  command register that no release changed, so `make ooc-all` fails. No change to that path has
  been tried.
- Out of context the reassembler misses its 67 MHz on one seed of four in 1.5 (66.4 MHz; 70.1
  to 72.4 on the others) on its stage-0 pick path, from the stage-1 queue through the open-queue
  mask and the fetch candidates into the pick registers, which gave 67.32 MHz on a seed of 1.4.
  The backlog hold adds one registered term to each fetch candidate. At full size `clk_core`
  has 29 to 37% of margin (run 14).
- In run 14 seeds 1 and 4 miss `clk_rx2` (117.59 and 112.46 MHz of 125) on a path from MAC 2's
  hold synchronizer through its receive lane enables, routed across the die, while the
  committed seed 3 and seed 2 meet it (128.70 and 129.42 MHz). The MAC's RTL is that of 1.2;
  run 10 missed `clk_rx2` on seed 1 the same way, and runs 11 and 13 met it on every seed
  (`runs/fullsize/14_release_1_5.md`).

Function and verification:

- The 20 us latency of a 1,518-byte frame on an idle queue is met by every probe measured on
  1.5's RTL (15,600 long-run probes at 26 runs, 6,000 in the release's full cases, 1,600 first
  frames after a reset and 4,740 short overload probes, 19.55 us at worst), but not by the
  budget derived from the request path at every alignment. An idle queue's requests are
  express and served oldest first at the packer, the reassembler and the SDRAM controller, and
  while a side has an express frame in its reads it hands over no backlog read. The budget gives
  19.6 us at the worst alignment under load, and 21.1 us when the frame's first and last blocks
  lie on channel 1 and a backlog read handed just before the frame's first commit still holds
  channel 1's fill FIFO room; a read of its own for a partial last beat, or the reads of a
  backlogged port that turn express, add to it (`doc/budgets.rst`). What limits it is the
  channel 1 fill FIFO of each reassembler (32 beats, so a side's channel 1 reads follow one
  another) and the one read per queue and channel. The 19.55 us probe waited for credit behind
  two older express frames of its side. Six attempts are recorded in
  `runs/sdram_request_latency.md`; the first, fourth, fifth and sixth are in the RTL.
- The backlog hold delays a side's backlog reads while an express frame of that side is being
  fetched, up to the frame's fetch per express queue. The throughput cases pass with it, and no
  case measures a busy port's output while another port of its side takes many express frames.
- Express reads need the egress port idle with no whole frame waiting. A frame that arrives
  while its port still sends the previous frame is served as backlog until the port is idle,
  which is the likely cause of the 20.42 us probe; treating the frame being sent as idle made
  the reads of backlogged ports express between frames and gave 4 of 3,600 probes over 20 us.
  No case drives several idle queues of one port at once.
- The reassembler's fetch hint is the oldest express queue of the last sweep of its age scan.
  Once that queue's read is picked, the hint names a queue that is no longer a candidate until
  the next sweep ends, and a read picked in between follows the round robin. A frame written
  in a single burst commits after its queue has left the express state, so its reads take the
  stamp of the commit rather than of the frame's arrival. Both change only the service order.
  The reassembler unit test `age_since_rev` shows the first and is a listed failure there:
  with stamps in the reverse order of the commits the reads go 7, 12 and 3 rather than 7, 3
  and 12, the read of 12 handed over 6 cycles after that of 7.
- A block-aligned fetch with exactly 32 beats left to a committed frame end does not end the
  queue's fresh state, so the queue stays express until a further empty fetch (70 cycles in a
  probe of the unit testbench), and in that window its channel can flag a backlog read in its
  holding register as urgent. Not measured at the chip.
- The reassembler unit test `light` fails at seed 2 (CI runs seed 1): a commit for queue 15
  arrives before the engine's reset sweep has written that queue's row, and the queue never
  asks for its head segment. In `tm_chip` the packer and the reassembler share the core reset
  and a commit follows an SDRAM write, so it cannot come within the sweep's 16 cycles; that
  was argued, not checked by a case.
- Two reassembler mutant rows that drop one lookup term of the backlog hold are not caught,
  since `want_lk` stays set while a lookup is out and the other term only covers cycles that
  the hold's stretch covers as well (listed as comments in `tests/unit/reasm/mutants.txt`).
- The top-level testbench turns the RTL assertions on 100 ns into the power-on pulse. Before
  that, flops behind a reset synchronizer whose random initial state drives its output low hold
  random values, and 31 of 1,600 seeds stopped at a scheduler assertion or an SDRAM front
  `unique case` at time 0 (`runs/overload_probes_short.md`).
- The write packer's poison marks rely on a poisoned 64-bit half reading as a double error. A
  single upset in such a half gives odd parity, which SECDED corrects into a clean-looking
  wrong word, so the mark is lost (seen in the packer unit test `regs` at seed 3 before its
  stimulus was changed to keep poisoned halves clear of injected errors).
- The SDRAM front's round robin can starve one side's write when its write data arrive slower
  than the SDRAM takes them, seen in the SDRAM unit testbench at a third of the core rate. The
  packers supply data at the core rate and no chip case shows it.
- A read resent during a channel stop is not counted against the reassembler's limit of one
  ungranted read per channel, so after a channel reset one extra read can be handed over behind
  an ungranted one (`chdrop_held` counts 4, 3 and 0 at seeds 1 to 3); nothing is lost.
- The latency probe cases: the CI rated-load case uses seed 2, chosen because it showed a
  probe over 20 us before the beat limit. In the overload case ports 0 to 2 at line rate sent
  no XOFF in 46 ms, so it loads the SDRAM rather than pausing them, and the case does not
  assert a pause (`runs/latency_probes_rate_check.md`).
- The sustained-rate check counts the content on chip only. It holds while the ports' passing
  backlog fits in the room the on-chip stores leave, which `doc/budgets.rst` argues and no
  run proves. The 99.5% share depends on the window spanning whole turns of the queues; over
  the same window the content bound alone catches only a shortfall above 2.9%. Its self-test
  slows the output with the link partners' pause frames, not the read side inside the design.
- Per-queue shaping misses its size bound. Each scheduler with shaping measures 698 LUT4 and
  724 `TRELLIS_COMB` out of context against 636 and 661 (release 1.0's 579 and 601 plus a
  tenth). Three different designs were measured: the first shaper (732), a rebuild on 1.0's
  datapath with one shared subtractor (743 with a working resume flag), and a third that
  measured a serial bucket engine, reclaimed 1.0 logic and other encodings of rate and burst
  (691 at best). The one structural saving found, a state RAM written straight into the
  block RAM (`SPLIT_ACCESS`), is in the RTL. The state RAM wrapper with its SECDED code and error counters is about 207 of the 698,
  the 8-to-1 length select 66 and the DRR turn search 24, all of 1.0, and the shaping
  functions add 8 to 18 LUTs each in many small selects (`runs/closure/shaper_size.md`).
- Shaping limits stated in `doc/units/sched.rst`: below 6.25 Mb/s a 10 ms window can fall up
  to about 100 bytes short of 1% of the rate, so 1% holds there over longer windows; a class
  that waits behind other classes loses credit at its cap unless the cap covers the wait; a
  transmit reset loses the credit of the frames it drops; a lower burst takes effect on a
  full bucket only after a `LEVEL` write; a core reset clears every `RATE` and `LEVEL`; the
  smallest burst setting above one frame is 4 KB.
- The top-level shaping monitor's lower bound knows that a port has no room for a queue's
  rate only where the case names the queue (`shape_exempt`); pauses, resets and channel
  stops it detects itself. At 1 Mb/s a 10 ms window holds less credit than one frame, so the
  lower bound there holds for any output, and the 1% long-run accuracy at 1 Mb/s is measured
  by the scheduler's unit test alone (`rate_low`). A queue counts as backlogged 20 us after
  its frame's last byte arrives, and the monitor's allowances for a register write to take
  effect (6 us at the grants, 20 us at the pins) and its 25 us wait in the lower bound are
  derived from the specification and the transmit FIFO's depth, not stated there
  (`runs/shaping_cases.md`). The grant view reads core signals, so shaping cases do not run
  on the synthesized netlist or the board top.
- The scheduler's reset sweep now clears 32 words instead of 16, so after a core reset its
  first decision comes 16 cycles later than in release 1.0, and a register access in the
  first 32 cycles can take up to 42 cycles to be acknowledged. This is the one difference
  from 1.0 with shaping off.
- With the early flush disabled (not the reset setting), a residue waits the whole 8 us
  flush limit, whose derived worst case is 20.6 us; `latency_flush_limit` measured 19.56 us at
  worst in the release run, 0.44 us under the limit. The block RAM FIFOs of run 07 added cycles that took it to
  20.06 us.
- A frame that waits in its own port's receive FIFO behind paused frames (up to 3 KB, 24.6 us
  at 1 Gb/s) cannot be held to 20 us; `latency_overload` passes because its probe does not
  wait there.
- An uncorrectable SDRAM error is marked in the controller's poison table (eight beats per
  channel), and its frame leaves with TX_ER from the bad beat on. An entry is freed only when
  its segment is rewritten, so after a burst of errors the tables stay full until those
  segments are reused (8 entries still in use after `poison_overflow` drains). A bad beat
  that finds the table full is counted in `POISON` and reads back with clean check bits, and
  its frame is then caught only by the egress MAC's FCS check: TX_ER on the last byte alone,
  counted in `EV_MAC_TX_FCS` (shared with underruns and DRAM bit flips) but not in `TX_ECC`,
  so the host cannot tell which queue was hit. A change of four bits or more passes the FCS
  with a chance of about one in 2^32. A frame with intact bytes that shares a 64-bit half with
  bad bytes leaves with TX_ER while the mark is kept and good when it was lost. A stale mark
  whose half is rewritten only in part stays set, so a reused segment could give a good frame
  TX_ER; this comes from reading the design and was not seen in a run
  (`runs/integrity_fixes.md`).
- A transmit reset in the last `clk_tx` cycles of a frame's last nibble at 10 or 100 Mb/s cuts
  the nibble short and the frame is not counted, although the partner's PHY may already have
  sampled it. A receive frame judged within two RXC cycles before RXC stops is lost without a
  count, because no receive clock runs to commit it. The transmit counts' flops take their
  inputs from flops under the transmit reset, a reset-domain crossing that no check here
  covers (`runs/tx_count_sync_input.md`). A lost `TX_FCS` count at a reset was not provoked
  by a case.
- After a board reset the core reset waits until the FPGA clock wrapper has stepped PLL B back
  to its build setting, at most 640 ns for four steps. The PHASESTEP pulse width, direction
  set-up and spacing are taken from Project Trellis' `ecppll` notes and assumed, since the
  sysCLOCK usage guide was not at hand; what a PLL does with a stepped phase while unlocked is
  unknown, and no unit test drives the homing with a reset in mid-pulse or a loss of lock. The
  testbench's EHXPLLL model applies a step on the rising edge of PHASESTEP, where those notes
  put it on the falling edge (`runs/phase_board_reset.md`).
- While a header skip's byte report waits for the classifier, the skip is picked again each
  time and takes about every other engine slot from parse and fetch for those few cycles
  (`runs/reasm_skip_occupancy.md`). The header skip cases corrupt the header in the SDRAM
  model, not with `MEM_CTL`, so that the reference knows which frames may be lost.
- The egress MAC's FCS check adds one line register stage at the transmit pins (8 ns at
  1 Gb/s, 800 ns at 10 Mb/s).
- A reset that ends exactly on a run of 0x55 bytes followed by 0xD5 inside a frame's data
  still starts a false frame at the receive MAC (`runs/rx_reset_busy.md`).
- The egress of a single queue still fetches the rest of the next frame only after the
  current frame's last read, so a longer SDRAM round trip widens the gap between frames
  (`runs/rate_lockstep.md`).
- The register slices' one-cycle flush at a channel stop is tied to the requesters'
  two-cycle lag of `ch_up` (`runs/platform/register_slices.md`).
- The board-top testbench (`make test-board`) has no pad, routing or `DELAYG` delays and
  does not model the ODDRX1F's own latency. Setup and hold at the pins are measured from the
  launching clock edge plus the budget's skews. Its PLL model takes the pin plan's assumed
  phase conventions, step size and direction, with the lock time shortened to about 0.8 us,
  so the bench shows that the RTL and the model agree, not that the silicon does. MDIO beyond
  its pull-up, `phy_reset_n`, `usb_siwu_n` and drift of the bridge clock are not checked
  there, and a host input register on the wrong edge would not be caught. The board runs 39 of the
  100 `tm_chip` cases (`BOARD_CHIP_NAMES` in `mk/board.mk`). The rest, among them those that
  read core signals, the shaping and latency probe cases, and the full-length runs, run on
  `tm_chip` only (`runs/board_top.md`).
- `STATUS` was once seen reading 0x41 on an early testbench, whose conditions were not
  recorded. 0x41 is the value for the free list built, no channel up and only port 2 in
  service. Every bit's source was traced, a start-up probe of the first committed testbench
  (20 seeds, 1,140 reads) never read it, and `status_0x41` builds that state and compares
  each read with the units' own registers. No fault was found (`runs/integrity_fixes.md`).
- The cycle-level descriptor scenarios of the protocol models run in the descriptor unit
  test; the pins cannot reach them.
- One ABC call of the whole-chip synthesis can abort (return code 134) in its area recovery
  (`&mfs`). Yosys reads back the mapping saved before that step, so the netlist is correct
  without that optimisation (`runs/netlist_smoke.md`).
- Whole-design synthesis used to fail now and then (a segmentation fault in `opt_clean`, or
  "no valid mapping found" for an SDRAM FIFO's distributed RAM, which failed CI on commit
  0a37253). The cause is Yosys 0.69's threaded `opt_clean`, which on the same input
  sometimes dropped a memory's write port. Every Yosys call now runs on one thread
  (`YOSYS_MAX_THREADS=1` in the Makefile), which made no failure in 42 runs of the failing
  step and takes whole-design synthesis to about 10 minutes (`runs/platform/yosys_threads.md`).
- The seeded protocol bug 2 of the pipeline model breaks two properties, and the verifier's
  threads decide which it reports, so its check accepts either.
- The tools' package versions: rumur is Debian's `rumur` package, docutils is used for the
  document check.

## Repository

| Folder | Contents |
|---|---|
| `rtl/core` | the core units, `tm_pkg.sv` (formats) and `tm_chip.sv` (the chip without pads) |
| `rtl/lib` | SECDED codes, FIFOs and synchronizer-based cells built on the wrappers |
| `rtl/tech/fpga`, `rtl/tech/asic` | the two bodies of every technology wrapper |
| `rtl/fpga` | board top: PLLs, DDR I/O cells, SDRAM I/O registers, pads |
| `syn` | synthesis and place-and-route scripts, pin plan and LPF generator, report checks, floorplan |
| `model` | Murphi protocol models |
| `tb` | top-level testbench (C++ harness around Verilator) |
| `tests/cases` | testbench cases written for the project; `tests/unit` unit testbenches |
| `tests/mutation` | the planted-fault table |
| `doc` | specification, interface, design review, pins, verification, unit pages |
| `runs` | records of the runs that decided something |

Build products go to `build/`, which is not committed.
