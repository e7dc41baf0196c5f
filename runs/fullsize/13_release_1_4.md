# Run 13: `make pnr bitstream` from a clean checkout of commit 94e1bce

This is the full-size run of version 1.4. A fresh clone of commit 94e1bce, with an empty build
folder on the 15-core build machine, ran `make -k -j4 pnr bitstream` from 08:59 to 10:50
(111 minutes), beside probe simulations, unit tests and out-of-context runs (load 8 to 14).
Yosys 0.69 on one thread, nextpnr-ecp5 0.11.1. The rest of the release target was not run on
this clone (README, status).

Against release 1.3 (run 12, aa6955a) the RTL finds the oldest express queue with one age scan
per packer and reassembler in place of the order matrices, keeps a fresh queue's first block in
one write, sends a long first frame's partial beat with its last burst, keeps a first frame's
stamp on its aged residue, and marks a reassembler queue idle on a segment boundary
(`runs/sdram_request_latency.md`, attempt 5). Flow and constraints are those of 1.2 and 1.3.

Synthesis: 52,685 LUT4 (1.3: 56,398; 1.2: 50,130), 3,371 CCU2C, 1,656 TRELLIS_DPR16X4, 41,646
TRELLIS_FF, 145 DP16KD. After packing 71,933 TRELLIS_COMB, 86% of 83,640 (1.3: 90%; 1.2: 82%).

## Routing

| Seed | HeAP | router1 | Outcome |
|---|---|---|---|
| 3 (committed) | 14 min | 65 min | routed, every clock met |
| 1 | 15 min | 63 min | routed, every clock met |
| 2 | 16 min | 54 min | routed, every clock met |
| 4 | 19 min | 60 min | routed, every clock met |

The minutes are nextpnr's own `HeAP Placer Time` and `Router1 time`, on a loaded machine.
Router1 took 54 to 65 minutes against 37 to 46 in run 11. `syn/seeds.py` reports `committed
seed 3: PASS, other seeds passing: 1, 2, 4`, and every seed ended with exit code 0.

## Timing, MHz

| Clock | Target | Run 11 seed 3 | Seed 3 | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_core | 50 | 66.76 | 57.64 | 57.08 | 57.89 | 56.12 |
| clk_sdram | 125 | 168.55 | 160.62 | 161.73 | 151.24 | 155.74 |
| clk_tx | 125 | 159.34 | 152.35 | 147.17 | 160.69 | 153.75 |
| clk_tx90 | 125 | 223.41 | 181.55 | 211.86 | 174.22 | 180.05 |
| clk_rx0 | 125 | 143.06 | 163.16 | 180.25 | 165.34 | 170.85 |
| clk_rx1 | 125 | 159.62 | 190.73 | 166.06 | 187.83 | 191.94 |
| clk_rx2 | 125 | 164.42 | 144.72 | 144.34 | 144.57 | 152.07 |
| clk_rx3 | 125 | 145.94 | 148.48 | 159.85 | 158.38 | 149.70 |
| clk_host | 60 | 163.13 | 214.27 | 209.25 | 224.82 | 224.37 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

Every seed meets every clock. `clk_core` has 12 to 16% of margin against 34% in run 11. The
placer's estimates before routing were 42 to 55 MHz, and routing gained 3 to 16 MHz on them.
Out of context the write packer now misses its 67 MHz (62.97 and 60.28 MHz on seeds 1 and 2,
against 76 to 82 MHz for 1.2) on a path from the age and idle checks through the stamp capture
into the age scan's compare. A registered capture gives 79.65 and 74.29 MHz out of context; it
was made after this run and is not in the release RTL (README, known issues).

## Crossings, interfaces and bitstream on seed 3

`make cdc` and `make io-timing` ran in the same target on seed 3: 2,342 crossings, 0 failures
(1,158 dual-clock FIFO storage reads, 650 configuration copies, 395 synchronizer inputs, 64
SDRAM read transfers, 48 reset synchronizer assertions, 13 core reset hold-off, 12 TXC pattern
and 2 PLL phase step crossings), and 403 synchronizer inputs, none fed through logic. The SDRAM
read transfer passes at every capture phase step from -4 to +4 (latest 1.82 ns against bounds
of 5.50 to 7.50 ns, earliest 0.80 ns). Every interface passes (`io_timing.py: 0 interfaces
fail`), the least setup margin being SDRAM 0 write data at 0.74 ns:

```
SDRAM 0 write data                 fabric        1.26    0.18    0.74    2.88  PASS
SDRAM 1 write data                 fabric        1.14    0.57    0.86    3.27  PASS
SDRAM 0 read capture               I/O cell      0.05    0.05    1.10    3.00  PASS
host FIFO inputs                   I/O cell      0.05    0.05    9.22    1.00  PASS
host FIFO outputs                  I/O cell      0.10    0.05    3.92    4.70  PASS
```

`ecppack --compress` packed seed 3's configuration into a 1.7 MB bitstream. The placement of
seed 3 is `13_release_seed3_placement.png` (`syn/placement_png.py`).

## Not run or not checked

The rest of `make release` (test-full, test-asic, boot, board, coverage, four-state run,
netlist smoke, models, ooc-all) was not run on 94e1bce. No seed other than 3 went through the
crossing and interface checks or was packed. The critical paths of this run were not
extracted with `syn/critical_paths.py`.
