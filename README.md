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

`make ci` lints `tm_chip` with Verilator, checks the pin plan, runs the top-level
testbench cases, runs the planted faults of `tests/mutation/table.csv`, synthesizes the
whole design with `synth_ecp5` and packs it with `nextpnr-ecp5 --pack-only`. `.ci/run`
installs what it needs and calls it. The runner ends with a line `N passed, N failed`.

Outside CI:

| Target | What it does |
|---|---|
| `make model` | both Murphi protocol models (rumur), about 3 minutes |
| `make -C model seeded` | each model must catch its planted protocol bugs |
| `make test-full` | full-length runs at the rated 2.5 Gb/s |
| `make coverage` | RTL line coverage over the CI cases, fails under 90% |
| `make test-asic` | the smoke case with the ASIC wrapper bodies |
| `make sim-4state` | Icarus run after reset, no unknown control output |
| `make synth-chip sim-netlist` | the smoke case on the synthesized netlist |
| `make pnr` | full-size place and route, committed seed 1 and seeds 2 to 4 |
| `make release` | every result above from a clean checkout |
| `make docs-check` | every page of `doc/` parsed, no placeholder left |

## Status

Figures are from the runs named. The full-size runs used the netlist of commit 274586c,
the testbench figures (`runs/testbench.md`) the RTL of the same units, and `make ci` passed
from a clean clone of commit 26228f6 in 9 minutes on this machine (15 cores), with 40
cases, 4 planted faults caught, synthesis and pack. A target that is not met is marked so.

| Target | Figure | Met | Run |
|---|---|---|---|
| Whole function at full size, end to end | every CI case passes against the reference model | yes | `runs/testbench.md` |
| 2.5 Gb/s through DRAM without loss, 1,518-byte frames | 2,482 Mb/s of 2,500 offered, no loss, no pause | yes | `runs/testbench.md`, `full_1518` |
| The same with 64-byte frames over 32 queues | 2,483 Mb/s, no loss, no pause, SDRAM utilisation 0.665 | yes | `runs/testbench.md`, `full_64` |
| Latency of a 1,518-byte frame on an idle queue, 20 us | 8.6 to 8.8 us idle, 12.4 to 15.9 us loaded | yes | `runs/testbench.md` |
| Lost receive clock back in service within 1 ms | 105 us, 126 to 136 us after a 25 to 125 MHz step | yes | `runs/testbench.md` |
| Protocol models, each under five minutes | 4 runs pass, 7 planted bugs caught | yes | `runs/model-protocol.md` |
| RTL line coverage 90% | 94.8% on commit f700e0d | yes | `runs/testbench.md` |
| Four-state run after reset | no unknown control output in 1,950 core cycles | yes | `make sim-4state` on commit fcd83b1 |
| clk_core 50 MHz at full size | 47.7 MHz (static placer, seed 2); 43.7 MHz with HeAP on commit 26228f6 | **no** | `runs/fullsize/01_baseline.md`, `runs/fullsize/03_heap_late_write.md` |
| clk_sdram 125 MHz | 131.9 MHz with HeAP, seed 1; 123.1 MHz HeAP on commit 26228f6; 112.0 MHz static | run 02 only | `runs/closure/02_placer_and_floorplan.md`, `runs/fullsize/03_heap_late_write.md` |
| clk_tx 125 MHz | 128.7 MHz with HeAP; 115.0 MHz static | HeAP only | `runs/closure/02_placer_and_floorplan.md` |
| clk_rx0 to clk_rx3 125 MHz | HeAP 113.9, 152.0, 134.0, 139.4 MHz; static 116.1, 84.8, 128.5, 111.8 MHz | **no** (rx0) | `runs/closure/02_placer_and_floorplan.md` |
| clk_tx90 125 MHz, clk_host 60 MHz | 143.8 and 110.9 MHz static, 204.8 and 206.3 MHz HeAP | yes | both runs |
| Hold at full size | no violation reported | yes, on the routed seeds | both runs |
| Every clock on the committed seed and one other | no seed meets every clock | **no** | both runs |
| LUTs, requirement's estimate 51,000 (61%) | 60,319 LUT4 (72%) | over | `runs/fullsize/01_baseline.md` |
| Block RAMs, estimate 146 | 144 | yes | `runs/fullsize/01_baseline.md` |
| Every port has its pin and I/O standard | 183 ports, checked | yes | `make pins-check` |
| Each unit out of context with a third of margin | see the table in the run | partly | `runs/ooc_units.md` |

## Known issues

Timing and size:

- Timing does not close at full size. Three attempts are recorded: the static placer
  (`clk_core` 47.7 of 50 MHz, the 125 MHz clocks 85 to 128 MHz, routing 70 to 90% of every
  failing path), HeAP (every 125 MHz clock but `clk_rx0` met, `clk_core` 32 MHz), and a
  floorplan (did not legalise with tight regions, did not finish routing with relaxed
  ones). What limits `clk_core` under HeAP is the descriptor manager's arbitration: the
  request valids from both sides of the die reach the next-table read address in one cycle
  (31.3 ns, 33 LUT levels, 25 ns of routing). Registering the requests before the arbiter is
  the fix (`runs/closure/unit_fixes.md`); a version with two-entry input registers was
  written but changes the acceptance order that the descriptor unit testbench models
  cycle by cycle, so it was not landed.
- Only seed 2 of the static run and seed 1 of the HeAP run finished routing. router2 did
  not converge on the other static seeds at 74% of the logic cells, so the rule of the
  committed seed plus one other is not met. The default `make pnr` keeps the static placer
  of the first run.
- The design takes 60,319 LUT4 (72%) against the requirement's estimate of 51,000 (61%).
  The larger shares are the SECDED checks of the memory wrappers (about 480 LUTs per
  144-bit memory), the late write and bypass that keep the read-old-data rule on every block RAM (about
  150 LUTs and 300 flip-flops per 144-bit memory), and
  the distributed-RAM FIFOs. Nothing was cut to fit.
- Out of context, `clk_sdram` in the SDRAM controller reaches 148.5 of 167 MHz, `clk_tx` in
  the MAC misses 167 MHz on two of four seeds, and the write packer misses 67 MHz on one
  of four seeds. The packer and the reassembler are limited by the 2,048 x 144 SRAM
  wrapper's read path (DP16KD clock to output of 4.3 ns, then the 144-bit correction).
- The requirement's per-unit LUT figures are exceeded by most units (`runs/ooc_units.md`).

Function and verification:

- Per-queue egress shaping is not built. The scheduler's datapath is shaped for it.
- The crossing check on the routed design (`syn/cdc_check.py`) ran only on the trial
  routing. The bitstream was not packed, because `make bitstream` runs only after timing
  passes.
- The netlist smoke test fails: on the synthesized `tm_chip` the descriptor manager
  returns segment 0x2a31 as queue 8's head while the packer wrote 0x20, and nothing gets
  through the buffer. It fails the same way with the late-write SRAM wrapper (commit
  26228f6), on seeds 1 and 5. An older netlist passed with a block RAM model returning old
  data, and a build reporting every same-address access found them only in the host counter
  RAM, so the cause is not known; the commit message of 26228f6 names a collision as the
  cause, which this does not confirm. One ABC call aborted during that synthesis.
- External I/O timing is derived by hand with assumed data-sheet figures
  (`doc/timing_budgets.rst`). The host FIFO pins have no I/O registers, so their hold
  margin depends on routed delays that nothing reports, and the SDRAM write data come
  from fabric registers, which leaves 0 to 1 ns of setup margin.
- The MAC's length FIFO crosses from `clk_rx` to `clk_core` through a `tm_rf`, outside
  the crossing cells, and `syn/cdc_check.py` has no rule for it.
- The write packer re-encodes a beat with a double-bit input error, so it travels on with
  valid check bits and only the FCS catches it at egress.
- A corrupted header in a queue's last segment stalls that queue until more traffic
  arrives for it. Admission thresholds must keep at least 64 segments plus the
  outstanding allocations free, or allocations can wait forever (found by the model).
- The classifier's dequeue FIFOs are proven not to overflow only for transmit FIFOs of at
  most 64 beats and packets of at least 4 beats. Events that arrive during a clear-all of
  the counters may be lost.
- An access in the very first cycle after an SDRAM channel reset is made by the
  controller's unit test, not at the top level, because the requesters raise their
  requests a few cycles later.
- The global `STATUS` register was seen reading 0x41 with the buffer ready, the channels up
  and the links up, so its ready, channel and link bits may not reach it; the testbench reads
  the units' own registers instead. This was not rechecked after `tm_chip` connected those
  inputs.
- The SDRAM timing budget names a -7 part, but the controller's spacing (tRC of 8 cycles,
  64 ns) fits a -6 part; a -7 part's tRC of 63 to 70 ns would be violated. The testbench
  model uses -6 figures.
- Some RTL assertions (reassembler, classifier lookup) are not gated by reset and can fire at
  the first clock edge from a random initial state; the harness holds them off until a
  second reset pulse. A trace `CTRL` write that arms and forces a trigger together never
  completes a capture.
- The cycle-level descriptor scenarios of the protocol models run in the descriptor unit
  test; the pins cannot reach them.
- The tools' package versions: rumur is Debian's `rumur` package, docutils is used for
  the document check.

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
