# Run 08: `make release` from a clean checkout of commit a60efbf

This is the release run of version 1.0. A fresh clone of commit a60efbf, with an empty build
folder on a newly installed 15-core build machine, ran `make -k -j4 release TB_JOBS=3`, with
other runs on the machine (a second four-seed place and route in the last hour and a half).
Yosys 0.69 on one thread, nextpnr-ecp5 0.11, Verilator 5.046, Icarus 13, rumur 2025.02.02
(Debian package). The flow is that of run 06 (HeAP at density 0.8, router1,
`syn/io_place.py`), now stopped per seed after three hours. Nothing in the RTL or the flow
changed since run 06 apart from that limit, so this run shows whether its figures come back
from a clean checkout.

Synthesis gave the same counts as run 06: 49,511 LUT4, 3,166 CCU2C, 1,644 TRELLIS_DPR16X4,
40,435 TRELLIS_FF, 145 DP16KD, and after packing 68,057 TRELLIS_COMB (81%). Every routed
seed gave the same clock figures and worst paths as run 06, to the hundredth of a MHz.

## Routing

| Seed | Placement | Routing | Outcome |
|---|---|---|---|
| 3 (committed) | 22 min | 67 min | routed, every clock met |
| 4 | 25 min | 78 min | routed, every clock met |
| 1 | 23 min | 81 min | routed, every clock met |
| 2 | about 25 min | 158 min, stopped at the three-hour limit | not routed, 115,830 arcs queued |

The machine is faster than the one of run 06 (seed 3 routed in 67 minutes against 93). On
seed 2, router1's queue fell from 317,457 arcs to about 177,000 in the first 25 minutes of
routing and stood there for 40 minutes, which is where run 06 stopped it. It then fell to
about 118,000 by minute 78 and stood between 115,000 and 118,000 until the three-hour limit
stopped the seed after 158 minutes of routing (`exit.txt` 124). `syn/seeds.py` reports it as
failed, with the reason.

## Timing, MHz

| Clock | Target | Seed 3 | Seed 4 | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| clk_core | 50 | 65.56 | 67.17 | 64.99 | not routed |
| clk_sdram | 125 | 172.21 | 166.03 | 152.23 | not routed |
| clk_tx | 125 | 162.15 | 155.84 | 164.72 | not routed |
| clk_tx90 | 125 | 187.69 | 183.35 | 195.85 | not routed |
| clk_rx0 | 125 | 171.53 | 164.74 | 177.05 | not routed |
| clk_rx1 | 125 | 171.12 | 162.84 | 158.20 | not routed |
| clk_rx2 | 125 | 171.47 | 139.30 | 140.21 | not routed |
| clk_rx3 | 125 | 138.54 | 151.91 | 157.31 | not routed |
| clk_host | 60 | 179.37 | 194.21 | 173.01 | not routed |
| hold violations | 0 | 0 | 0 | 0 | |

`clk_sdram_rd` clocks only the DQ input registers in the I/O cells, so nextpnr reports no
path inside it. Its transfer into `clk_sdram` is bounded by the crossing check below.

Worst paths of seed 3 (from `report.json`):

```
clk_core   15.25 ns = 6.42 logic + 8.83 routing  u_desc.u_fh.mem (DP16KD) -> u_desc.u_fh.u_check correction
clk_sdram   5.81 ns = 1.66 logic + 4.15 routing  g_sdram[1] u_cfg_sync.ack -> u_engine.c_last
clk_rx3     7.22 ns = 1.30 logic + 5.92 routing  g_mac[3] u_hold_sync.chain -> u_rx.quanta
clk_tx      6.17 ns = 2.36 logic + 3.81 routing  g_mac[0] phase_next -> txc_pattern
clk_tx90    2.66 ns = 0.68 logic + 1.99 routing  g_rgmii[2] txc_slow -> phy_txc[2] I/O cell
clk_host    5.58 ns = 1.76 logic + 3.81 routing  usb_txe_n I/O register -> usb_rxf register
```

## Crossings, interfaces and bitstream on seed 3

`make cdc` and `make io-timing` on seed 3, from the release target: 2,317 crossings, 0
failures (1,158 dual-clock FIFO storage reads, 650 configuration copies, 395 synchronizer
inputs, 64 SDRAM read transfers, 36 reset synchronizer assertions, 12 TXC pattern and 2 PLL
phase step crossings). The SDRAM read transfer passes at every capture phase step from -4 to
+4 (latest 1.88 ns against bounds of 5.50 to 7.50 ns, earliest 0.86 ns). Every interface
passes:

```
interface                          registers     late   early   setup    hold  result
RGMII 0 receive                    I/O cell      0.05    0.05    0.50    0.50  PASS
RGMII 0 transmit                   I/O cell      0.10    0.10    0.50    0.70  PASS
SDRAM 0 command                    I/O cell      0.10    0.10    2.00    2.70  PASS
SDRAM 0 write data                 fabric        1.22    0.18    0.78    2.88  PASS
SDRAM 1 write data                 fabric        1.08    0.57    0.92    3.27  PASS
SDRAM 0 read capture               I/O cell      0.05    0.05    1.10    3.00  PASS
host FIFO inputs                   I/O cell      0.05    0.05    9.22    1.00  PASS
host FIFO outputs                  I/O cell      0.10    0.05    3.92    4.70  PASS
io_timing.py: 0 interfaces fail
```

(ports 1 to 3 and SDRAM 1 give the same figures as port 0 and SDRAM 0, except the write
data above). `syn/seeds.py` printed `committed seed 3: PASS, other seeds passing: 1, 4`, and
`ecppack --compress` packed seed 3 into a 1.7 MB bitstream. `make release` ended with exit
code 0 after 196 minutes.

## Utilisation against the requirements' table

| Resource | Estimate | Used | Share of the device |
|---|---|---|---|
| LUT4 (Yosys) | 51,000 | 49,511 | |
| logic cells after packing | 61% | 68,057 of 83,640 | 81% |
| DP16KD | 146 (70%) | 145 of 208 | 70% |

## Placement

`08_release_seed3_placement.png` (from `syn/placement_png.py`), with y = 0 at the top. The
file is byte for byte that of run 06's seed 3 (`cmp`), as the placement is the same.

## Not run

Seed 2 was not routed. The routed designs were not simulated. The verification targets of
`make release` are recorded in `runs/release_verification.md`.
