# Run 14: `make release` from a clean checkout of commit d7dc38e

This is the full-size run of version 1.5. A fresh clone of commit d7dc38e, with an empty build
folder on the 15-core build machine, ran `make -k -j4 release TB_JOBS=3` from 18:45 to 19:50
(65 minutes), beside a few probe simulations (load 6 to 14). Yosys 0.69 on one thread,
nextpnr-ecp5 0.11.1. The rest of the release target is in `runs/release_verification.md`.

Against release 1.4 (run 13, 94e1bce) the RTL makes every reassembler queue idle from reset,
holds a side's backlog reads while one of its express frames is being fetched, never cuts an
express channel 1 read, registers the packer's stamp capture, and builds the SECDED encoder
and syndrome from shared parity sums (`runs/sdram_request_latency.md` attempt 6,
`runs/lut_reduction.md`). Flow and constraints are those of 1.4.

Synthesis: 51,697 LUT4 (1.4: 52,685; 1.2: 50,130), 3,397 CCU2C, 1,656 TRELLIS_DPR16X4, 41,762
TRELLIS_FF, 145 DP16KD. After packing 71,001 TRELLIS_COMB, 84% of 83,640 (1.4: 86%; 1.2: 82%).

## Routing

| Seed | HeAP | router1 | Outcome |
|---|---|---|---|
| 3 (committed) | 6 min | 27 min | routed, every clock met |
| 1 | 6 min | 29 min | routed, `clk_rx2` missed |
| 2 | 5 min | 24 min | routed, every clock met |
| 4 | 6 min | 31 min | routed, `clk_rx2` missed |

The minutes are nextpnr's own `HeAP Placer Time` and `Router1 time`. `syn/seeds.py` reports
`committed seed 3: PASS, other seeds passing: 2`.

## Timing, MHz

| Clock | Target | Run 13 seed 3 | Seed 3 | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_core | 50 | 57.64 | 65.29 | 68.25 | 65.51 | 64.42 |
| clk_sdram | 125 | 160.62 | 160.13 | 158.83 | 156.47 | 153.63 |
| clk_tx | 125 | 152.35 | 168.10 | 169.46 | 170.56 | 173.34 |
| clk_tx90 | 125 | 181.55 | 173.73 | 201.69 | 182.88 | 171.76 |
| clk_rx0 | 125 | 163.16 | 142.15 | 175.78 | 171.88 | 137.48 |
| clk_rx1 | 125 | 190.73 | 151.33 | 162.21 | 159.13 | 147.41 |
| clk_rx2 | 125 | 144.72 | 128.70 | **117.59** | 129.42 | **112.46** |
| clk_rx3 | 125 | 148.48 | 142.07 | 149.39 | 156.59 | 150.42 |
| clk_host | 60 | 214.27 | 168.95 | 167.59 | 176.65 | 173.34 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

The committed seed 3 and seed 2 meet every clock and hold. Seeds 1 and 4 miss `clk_rx2` by
0.50 and 0.89 ns. Seed 4's worst path runs from MAC 2's hold synchronizer through the receive
lane enables to a clock enable of the pause quanta register, with two routes of 3.17 and 2.55 ns
across the die, the MAC lane-enable placement of the known issue (run 10 missed `clk_rx2` the
same way). `clk_core` has 29 to 37% of margin against 12 to 16% in run 13; the placer's
estimates before routing were 48.7 to 57.1 MHz.

## Crossings, interfaces and bitstream on seed 3

`make cdc` and `make io-timing` ran in the same target on seed 3: 2,342 crossings, 0 failures
(1,158 dual-clock FIFO storage reads, 650 configuration copies, 395 synchronizer inputs, 64
SDRAM read transfers, 48 reset synchronizer assertions, 13 core reset hold-off, 12 TXC pattern
and 2 PLL phase step crossings), and 403 synchronizer inputs, none fed through logic. The SDRAM read transfer passes at every
capture phase step from -4 to +4 (latest 1.95 ns against bounds of 5.50 to 7.50 ns, earliest
0.86 ns). Every
interface passes (`io_timing.py: 0 interfaces fail`), the least setup margin being SDRAM 0 write
data at 0.82 ns:

```
SDRAM 0 write data                 fabric        1.18    0.18    0.82    2.88  PASS
SDRAM 1 write data                 fabric        1.14    0.57    0.86    3.27  PASS
SDRAM 0 read capture               I/O cell      0.05    0.05    1.10    3.00  PASS
host FIFO inputs                   I/O cell      0.05    0.05    9.22    1.00  PASS
host FIFO outputs                  I/O cell      0.10    0.05    3.92    4.70  PASS
```

`ecppack --compress` packed seed 3's configuration into a 1.7 MB bitstream. The placement of
seed 3 is `14_release_seed3_placement.png` (`syn/placement_png.py`).

## Not run or not checked

No seed other than 3 went through the crossing and interface checks or was packed. The
critical paths were not extracted with `syn/critical_paths.py`; the `clk_rx2` path above was
read from seed 4's log.
