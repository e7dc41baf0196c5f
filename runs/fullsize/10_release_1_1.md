# Run 10: `make release` from a clean checkout of commit dd89fa2

This is the release run of version 1.1. A fresh clone of commit dd89fa2, with an empty build
folder on the 15-core build machine, ran `make -k -j4 release TB_JOBS=3`. It shared the
machine with a `.ci/run` from another clean clone for its first 25 minutes and with
simulations and out-of-context runs of other work until about 23:30 (load 16 to 26 over the
first hour, 5 to 8 after). Yosys 0.69 on one thread, nextpnr-ecp5 0.11.1, Verilator 5.046,
Icarus 13, rumur (Debian package). The release target ended with exit code 0 after 101
minutes, against 196 for run 08.

Against release 1.0 (run 08, commit a60efbf) the design has per-class shaping in the four
egress schedulers, the egress MAC's FCS check with its extra line register stage, the
reassembler's skip end at a segment's end, and `SDRAM_PAD_REGS` in the board top (capture
latency 6 on the board). The flow puts the core reset on a global network
(`syn/reset_global.py`), which is the fix of `runs/closure/06_routing_cause.md`: before it,
the core reset was one fabric net of about 12,600 LSR pins that router1 kept re-routing, so
seed 2 of 1.0 ran into the three-hour limit on a loaded machine and three of the four seeds of
the first shaping design did not route.

Synthesis: 49,948 LUT4 (1.0: 49,511), 3,178 CCU2C, 1,644 TRELLIS_DPR16X4, 40,420 TRELLIS_FF,
145 DP16KD. After packing 68,554 TRELLIS_COMB (81% of 83,640; 1.0: 68,057), 66,168 LUT4 in
nextpnr's count, 11 of 56 DCCA (one more than 1.0, the reset's), 183 TRELLIS_IO, 2 EHXPLLL.

## Routing

| Seed | HeAP | router1 | Synthesis end to seed end | Outcome |
|---|---|---|---|---|
| 3 (committed) | 12 min | 34 min | 63 min | routed, every clock met |
| 4 | 10 min | 34 min | 58 min | routed, every clock met |
| 2 | 9 min | 21 min | 45 min | routed, every clock met |
| 1 | 8 min | 35 min | 60 min | routed, `clk_rx2` at 119.30 MHz of 125 |

The minutes of the HeAP and router1 columns are nextpnr's own `HeAP Placer Time` and
`Router1 time`; the rest of each seed is the placer's refinement and the timing report. In
run 08 router1 took 67 to 81 minutes on the seeds that routed and seed 2 was stopped unrouted
at 158 minutes. Every seed now finishes in about a third of the three-hour limit.
`syn/seeds.py` reports `committed seed 3: PASS, other seeds passing: 2, 4`.

## Timing, MHz

| Clock | Target | Run 08 seed 3 | Seed 3 | Seed 4 | Seed 2 | Seed 1 |
|---|---|---|---|---|---|---|
| clk_core | 50 | 65.56 | 65.54 | 65.84 | 62.99 | 68.91 |
| clk_sdram | 125 | 172.21 | 151.42 | 155.71 | 159.34 | 164.88 |
| clk_tx | 125 | 162.15 | 143.12 | 137.36 | 151.93 | 147.56 |
| clk_tx90 | 125 | 187.69 | 202.68 | 180.25 | 126.07 | 139.35 |
| clk_rx0 | 125 | 171.53 | 146.37 | 170.77 | 154.58 | 171.67 |
| clk_rx1 | 125 | 171.12 | 182.68 | 158.10 | 154.58 | 185.94 |
| clk_rx2 | 125 | 171.47 | 132.68 | 130.17 | 143.80 | 119.30 (fails) |
| clk_rx3 | 125 | 138.54 | 161.84 | 137.04 | 158.08 | 128.11 |
| clk_host | 60 | 179.37 | 188.71 | 208.59 | 201.41 | 212.13 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

Worst path of every clock on the committed seed 3 (`syn/critical_paths.py`), run 08's worst
clk_core path for comparison:

```
run 08  clk_core  15.25 ns = 6.42 logic + 8.83 routing  u_desc.u_fh.mem (DP16KD) -> u_desc.u_fh.u_check correction
clk_core   15.26 ns = 6.42 logic + 8.83 routing, 12 LUT levels  u_desc.u_fh.mem.0.7 (10,22) -> u_fh.u_check corrected (60,33)
clk_sdram   6.60 ns = 1.66 logic + 4.95 routing, 7 LUT levels   g_sdram[0] u_engine.n (8,73) -> u_engine.c_act_go (6,78)
clk_tx      6.99 ns = 2.02 logic + 4.97 routing, 9 LUT levels   g_mac[1] u_div.en_out (3,9) -> u_tx.cur_eop (7,16)
clk_tx90    2.47 ns = 0.68 logic + 1.79 routing, 1 LUT level    g_rgmii[0] gigabit (5,37) -> phy_txc[0] I/O cell (0,41)
clk_rx0     6.83 ns = 1.30 logic + 5.54 routing, 5 LUT levels   g_mac[0] u_rx.state (8,11) -> u_rx.quanta
clk_rx1     5.47 ns = 1.30 logic + 4.18 routing, 5 LUT levels   g_mac[1] u_rx.state (11,5) -> u_rx.quanta
clk_rx2     7.54 ns = 1.30 logic + 6.24 routing, 5 LUT levels   g_mac[2] u_rx.er_q (112,11) -> u_rx.quanta (117,7)
clk_rx3     6.18 ns = 1.12 logic + 5.06 routing, 4 LUT levels   g_rgmii[3] rx_ctl (118,8) -> g_mac[3] u_rx.quanta
clk_host    5.30 ns = 1.40 logic + 3.90 routing, 5 LUT levels   usb_txe_n I/O register (54,0) -> u_usb_rxf (93,4)
```

The receive clocks carry the least margin. Their worst paths end in the MAC's pause quanta
register, and the longest net of each is the lane-enable logic of `u_rx.lanes`, placed 30 to
60 columns away from its MAC towards the receive FIFO block RAMs in the middle of the top
rows (2.52 ns from (74,9) to (117,4) on seed 3, 2.54 ns from (55,5) to (117,5) on seed 1,
where `clk_rx2` misses by 0.38 ns). The same paths limited the receive clocks in run 08
(138.54 MHz on seed 3's `clk_rx3`), and the RTL of the receive side has not changed, so the
spread between seeds is placement. On seed 2 `clk_tx90` has 1% of margin: its only path is
the half-cycle one from the RGMII gigabit flag to the TXC I/O cell, and that flag was placed
at (19,61), 20 rows from its pad.

`clk_sdram_rd` clocks only the DQ input registers in the I/O cells, so nextpnr reports no
path inside it. Its transfer into `clk_sdram` is bounded by the crossing check below.

## Crossings, interfaces and bitstream on seed 3

`make cdc` and `make io-timing` on seed 3, from the release target: 2,317 crossings, 0
failures (1,158 dual-clock FIFO storage reads, 650 configuration copies, 395 synchronizer
inputs, 64 SDRAM read transfers, 36 reset synchronizer assertions, 12 TXC pattern and 2 PLL
phase step crossings), the same list as run 08. The SDRAM read transfer passes at every
capture phase step from -4 to +4 (latest 1.85 ns against bounds of 5.50 to 7.50 ns, earliest
0.86 ns). Every interface passes:

```
interface                          registers     late   early   setup    hold  result
RGMII 0 receive                    I/O cell      0.05    0.05    0.50    0.50  PASS
RGMII 0 transmit                   I/O cell      0.10    0.10    0.50    0.70  PASS
SDRAM 0 command                    I/O cell      0.10    0.10    2.00    2.70  PASS
SDRAM 0 write data                 fabric        1.23    0.18    0.77    2.88  PASS
SDRAM 1 write data                 fabric        1.14    0.57    0.86    3.27  PASS
SDRAM 0 read capture               I/O cell      0.05    0.05    1.10    3.00  PASS
host FIFO inputs                   I/O cell      0.05    0.05    9.22    1.00  PASS
host FIFO outputs                  I/O cell      0.10    0.05    3.92    4.70  PASS
io_timing.py: 0 interfaces fail
```

`ecppack --compress` packed seed 3's configuration into a 1.7 MB bitstream. The check after
routing of `syn/reset_global.py` passed on every seed (every LSR pin of the core reset on its
global).

The placement of seed 3 is `10_release_seed3_placement.png` (`syn/placement_png.py`).

## Not run or not checked

Seed 1 misses `clk_rx2`, and no change was made for it, because the committed seed and two
other seeds meet every clock. No seed other than 3 went through the crossing and interface
checks or was packed. The reset's global network has no delay in nextpnr's timing, as noted
in record 06.
