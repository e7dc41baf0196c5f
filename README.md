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
wrapper tests and the FIFO contract bench, checks the pin plan and the documents, runs the
flow's own self-test, the top-level testbench cases and the planted faults of
`tests/mutation/table.csv`, synthesizes the whole design with `synth_ecp5` and packs it with
`nextpnr-ecp5 --pack-only`. `.ci/run` installs what it needs and calls it. The runner ends
with a line `N passed, N failed`. Cases listed in `tests/known_fail.txt` run and are reported
as XFAIL.

Outside CI:

| Target | What it does |
|---|---|
| `make model` | both Murphi protocol models (rumur), about 6 minutes |
| `make -C model seeded` | each model must catch its planted protocol bugs |
| `make test-full` | full-length runs at the rated 2.5 Gb/s |
| `make coverage` | RTL line coverage over the CI cases, fails under 90% |
| `make test-asic` | every CI case with the ASIC wrapper bodies |
| `make test-boot` | power-on with one reset pulse, 40 seeds |
| `make sim-4state` | Icarus run after reset, no unknown control output |
| `make synth-chip sim-netlist` | the smoke case on the synthesized netlist |
| `make pnr` | full-size place and route (HeAP, router1), committed seed 3 and seeds 1, 2 and 4 side by side, then the crossing and interface checks, about two hours |
| `make bitstream` | ecppack of the committed seed, only when its timing passed |
| `make ooc-all` | every unit out of context on four seeds, and the table of `runs/ooc_units.md` |
| `make release` | every result above from a clean checkout |
| `make docs-check` | every page of `doc/` parsed, no placeholder left |

## Status

Figures are from the runs named, on the commit given. The testbench, coverage, model,
netlist and out-of-context figures are from the final RTL (commit 49daebf, and commit
f8647f4 for the out-of-context table except the reassembler). No full-size placement of the
final RTL routed, so the full-size figures are the placer's estimates of commit 588bf97 and
the routed figures of earlier commits, each named. `.ci/run` passed from a clean clone of
commit 78b2f6c with an empty HOME in 9 min 54 s, with 52 cases and 4 planted faults caught.
A target that is not met is marked so.

| Target | Figure | Met | Run, commit |
|---|---|---|---|
| Whole function at full size, end to end | 52 CI cases pass against the reference model, 52 with the ASIC wrapper bodies | yes | `runs/release_verification.md`, 49daebf |
| 2.5 Gb/s through DRAM without loss, 1,518-byte frames | 2,482 Mb/s out of 2,500 offered in 20 ms, no loss, no pause, SDRAM utilisation 0.627 and 0.626 | yes | `full_1518`, 49daebf |
| The same with 64-byte frames over 32 queues | 2,497 Mb/s, no loss, no pause, SDRAM utilisation 0.665 and 0.662 | yes | `full_64`, 49daebf |
| Two and three queues in lockstep, both channels | two queues 982.4 Mb/s each (986.1 offered), utilisation 0.498 on both channels; three queues 830.6 Mb/s each, 0.631 on both | yes | `full_lockstep_2q`, `full_lockstep_3q`, 49daebf |
| Latency of a 1,518-byte frame on an idle queue, 20 us | 7.9 to 8.2 us idle, 11.8 to 17.4 us loaded, 13.9 to 15.9 us at the worst alignment, 11.0 to 12.1 us under overload; derived worst case 13.8 us | yes | `latency_*` cases, 49daebf |
| Lost receive clock back in service within 1 ms | 102 to 136 us | yes | `rxc_stop`, `rxc_speed`, `rxc_speed_change`, `runs/testbench.md` |
| Each reset alone in mid-traffic and a first-cycle access after it | all ten rows of the reset table pass | yes | `doc/verification.rst`, 49daebf |
| Protocol models, each under five minutes, seeded bugs caught | 4 runs pass (longest 124 s), 8 of 8 seeded bugs caught | yes | `runs/model-protocol.md`, 49daebf |
| RTL line coverage 90% | 96.0% (4,377 of 4,558 lines) | yes | `make coverage`, 49daebf |
| Four-state run after reset | no unknown control output in 1,950 core cycles | yes | `make sim-4state`, 49daebf |
| Smoke test on the synthesized netlist | passes | yes | `make synth-chip sim-netlist`, 49daebf, `runs/netlist_smoke.md` |
| Planted faults caught | 4 live rows caught (2 rows listed as gone) | yes | `make faults`, `tests/mutation/table.csv` |
| clk_core 50 MHz at full size | not routed on the final RTL. Placer's estimate 52.6, 45.7, 57.2 and 56.8 MHz (588bf97). Best routed: 47.7 MHz (274586c, static) | **no** | `runs/fullsize/04_merged_heap08.md`, `runs/fullsize/01_baseline.md` |
| clk_sdram 125 MHz | estimate 123.6 to 144.6 MHz (588bf97). Best routed: 131.9 MHz (274586c, HeAP) | **no** | as above, `runs/closure/02_placer_and_floorplan.md` |
| clk_tx, clk_tx90 125 MHz | estimate clk_tx 119.6 to 139.2 MHz, clk_tx90 144 to 176 MHz (588bf97). Best routed clk_tx: 133.2 MHz (26228f6) | **no** | as above, `runs/fullsize/03_heap_late_write.md` |
| clk_rx0 to clk_rx3 125 MHz | estimate 92.7 to 156.7 MHz, each clock under 125 on at least one seed (588bf97). Routed before: 113.9, 152.0, 134.0, 139.4 MHz (274586c, HeAP) and 135.8, 98.8, 134.3, 140.8 MHz (26228f6) | **no** | as above |
| clk_host 60 MHz | estimate 154 to 231 MHz (588bf97), 110.9 MHz and more on every routed run | yes where routed | as above |
| Hold at full size | no violation on the routed runs of earlier commits | not on the final RTL | as above |
| Every clock on the committed seed and one other | no seed of the final RTL routed | **no** | `runs/fullsize/04_merged_heap08.md`, `runs/fullsize/05_density.md` |
| Every crossing listed and bounded in routed delays | 2,315 crossings on the routing of fb562f9, every capture phase step bounded; 72 failures on the MAC length store, which is now a `tm_afifo` | **no** on the final RTL | `runs/closure/04_congestion.md`, `runs/closure/05_crossings_and_io_run03.md` |
| External interface budgets with routed figures | routed figures of run 03; SDRAM write data margin negative there, DQ registers now fixed beside their pads but not routed | **no** | `doc/timing_budgets.rst` |
| Bitstream packs | not packed, timing not met | **no** | |
| LUTs, requirement's estimate 51,000 | 49,511 LUT4 from Yosys; 68,057 logic cells (81%) after packing, with carries and distributed RAM | under the estimate, over its 61% | `runs/fullsize/04_merged_heap08.md`, `make synth` on 49daebf |
| Block RAMs, estimate 146 | 145 | yes | as above |
| Every port has its pin and I/O standard | 183 ports, checked | yes | `make pins-check` |
| Each unit out of context with a third of margin | every clock of every unit on three or four of four seeds | yes | `runs/ooc_units.md` |

## Known issues

Timing and size:

- Timing does not close at full size, and no placement of the final RTL routed. The cause is
  now routing congestion. The closure work fixed every cause that the routed reports named
  (the descriptor manager's arbitration cone, `ch_up` and the status paths into the host,
  the SDRAM engine's column decision, the MAC check-bit fan-out and transmit path, the
  2,048 x 144 wrapper's correction, the trace RAM read, register slices on the buses
  between the sides), and the placer's estimate of `clk_core` rose to 52.6 to 57.2 MHz on
  three of four seeds (run 04). But the design now fills 79% of the logic cells after
  packing (66,617 TRELLIS_COMB, against 74% in run 03), and router2 diverged on every
  seed: HeAP at density 0.8 on four seeds (run 04), at 0.9 on two, at 0.7 on four (runs 05
  and 06) and at 0.6 on two (run 07, the final RTL at 81%), in
  `runs/fullsize/04_merged_heap08.md` and `runs/fullsize/05_density.md`. The overuse gathers
  in a band at the top of the die around block RAM row 22, where the four receive FIFO RAMs, the trace RAM, the
  classifier and the host counters meet (`runs/closure/04_congestion.md`). The static placer
  aborted (exit code 134) in its refinement on the netlist with the DQ registers fixed to
  their slices, which was not looked into. Attempts at the placement alone are recorded in
  runs 01 to 03 and the floorplan record. The best routed figures are from earlier commits:
  `clk_core` 47.7 MHz (274586c, static, seed 2), 46.1 MHz (fb562f9, HeAP 0.8, seed 3).
  What would relieve the band next: register each MAC's receive beats before the
  classifier so the receive FIFO RAMs can sit in the RAM rows beside their banks (run 08
  tried it, but its synthesis failed, see below), select
  the trace groups near their sources, and move the widest distributed-RAM FIFOs (MAC
  transmit FIFO, packer data FIFOs, reassembler fill FIFO) to block RAM behind a
  registered-read variant of the FIFO cells (63 blocks are free).
- Because nothing routed, the crossing check (`make cdc`), the interface timing
  (`make io-timing`), hold and the bitstream have no figure on the final RTL, and
  `make release` does not pass. The crossing check last ran on the routing of fb562f9
  (2,315 crossings, every capture phase step bounded, 72 failures on the MAC length store,
  which has since become a `tm_afifo`). The interface check failed there on the SDRAM write
  data (setup margins -0.41 and -1.03 ns), which the DQ registers fixed beside their pads
  (`syn/io_place.py`) are meant to fix, unrouted so far.
- The LUT4 count from Yosys (49,511) is under the requirement's 51,000, but carries and
  distributed RAM (1,644 TRELLIS_DPR16X4, about six logic cells each with their write port)
  bring the packed count to 81% (68,057 logic cells) against the requirement's 61%. Most units exceed their
  share of the table (`runs/ooc_units.md`): the packer, the reassembler, the SDRAM
  controller (register slices and poison table), the classifier, the host and the MAC.
  Nothing was cut to fit.
- Block RAMs: the descriptor manager takes 37 against 34 and the trace 18 against 16, 145
  in all against 146.
- Out of context, the MAC's `clk_tx` misses 167 MHz on seed 2 (160.1 MHz) and the SDRAM
  controller's `clk_sdram` on seed 2 (166.7 MHz); both meet on the other three seeds.

Function and verification:

- Per-queue egress shaping is not built. It is the next release.
- An uncorrectable error reaches the egress only while the SDRAM controller's poison table
  (eight beats) has room. A poisoned beat that finds it full is counted in `POISON` and
  leaves with clean check bits. A channel soft reset keeps the table, a core reset clears it.
  A frame whose bytes share a 64-bit half with the bad bytes is also sent with TX_ER. The
  memory error counters of the packer's staging ring and the reassembler's head buffer count
  poisoned beats too.
- A corrupt header whose queue's last commit falls exactly on the segment's end still waits
  for more traffic to the queue.
- A frame that waits in its own port's receive FIFO behind paused frames (up to 3 KB, 24.6 us
  at 1 Gb/s) cannot be held to 20 us; `latency_overload` passes at 11.0 to 12.1 us because its
  probe does not wait there. With the early flush turned off (`latency_flush_limit`, outside
  CI) the worst probe took 19.9 us, against 20 us.
- The egress of a single queue still fetches the rest of the next frame only after the
  current frame's last read, so a longer SDRAM round trip widens the gap between frames
  (`runs/rate_lockstep.md`).
- The register slices' one-cycle flush at a channel stop is tied to the requesters'
  two-cycle lag of `ch_up` (`runs/platform/register_slices.md`).
- `full/admission_floor` (outside CI) passed its checks at 85 ms on a trial build, but its
  drain runs for more than 40 minutes of wall time and was stopped on the final RTL, so it
  has no result there. `admission_thresh` in CI covers a threshold write far above the floor under load.
- The top-level testbench drives the host FIFO pins of `tm_chip` directly. The pad-register
  mode of the FPGA top (`HOST_PAD_REGS`) is covered by the host unit test only.
- `STATUS` was once seen reading 0x41. It did not recur, and `registers` now checks every
  bit in each state against its sources.
- The cycle-level descriptor scenarios of the protocol models run in the descriptor unit
  test; the pins cannot reach them.
- One ABC call of the whole-chip synthesis can abort (return code 134) in its area recovery
  (`&mfs`). Yosys reads back the mapping saved before that step, so the netlist is correct
  without that optimisation (`runs/netlist_smoke.md`).
- The tools' package versions: rumur is Debian's `rumur` package, docutils is used for the
  document check.
- Whole-design synthesis used to fail now and then (a segmentation fault in `opt_clean`, or
  "no valid mapping found" for an SDRAM FIFO's distributed RAM, which failed CI on commit
  0a37253). The cause is Yosys 0.69's threaded `opt_clean`, which on the same input
  sometimes dropped a memory's write port. Every Yosys call now runs on one thread
  (`YOSYS_MAX_THREADS=1` in the Makefile), which made no failure in 42 runs of the failing
  step and takes whole-design synthesis to about 10 minutes (`runs/platform/yosys_threads.md`).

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
