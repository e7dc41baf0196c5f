# Where router2's overuse comes from

router2 left three of four static-placer seeds unrouted in the first full-size run, and the
HeAP run of commit 26228f6 routed seed 1 but not seed 2. To see where the overuse sits, we
placed and routed the netlist of that run (`build/run03`, commit c373509, 44,555 LUT4, 1,616
TRELLIS_DPR16X4, 144 DP16KD) again with `--router2-heatmap`, static placer on seed 1 and HeAP
on seed 2, one thread each:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/run03/fpga/tm_fpga_top.json \
      --lpf syn/tm_fpga_top.lpf --placer static --router router2 --seed 1 --router2-heatmap heat ...

`tools/congestion.py` reads the heatmaps of one router2 iteration (overused wires per tile,
per net and per wire type) and, given a placed or routed JSON, the logic cell density per
16 x 16 tile region and where each unit's distributed RAM sits.

## Cause

Both placers pile their overuse into one band at the top of the die, between y = 16 and 31
and x = 32 and 79. That band holds block RAM row 22, the only block RAM row level with the
two PHY banks and the host bank. On the HeAP placement of run 03 all four MACs' receive
FIFO RAMs (four DP16KD each) sit in that row between x = 31 and 84, the trace RAM starts
there, and the classifier and the host counters gather around it (classifier cells at a
mean y of 21.5). Every receive FIFO brings its 144-bit write bus from the MAC front end at
the die's edge and sends its 144-bit read data with the SECDED check to the classifier in
the same place, and the trace unit takes its eight 128-bit groups from all over the die into
the same row.

| Iteration | Static, seed 1 | HeAP, seed 2 |
|---|---|---|
| 1 | 77,366 | 79,536 |
| 10 | 5,594 | 2,718 |
| 21 | 3,375 (its least) | 527 |
| 27 | 4,214, rising | 421 |
| 39 | stopped at 27 | 365 (its least) |
| 65 | | 685, rising |

Overused wires per router2 iteration. The static run was stopped after 27 iterations
(40 minutes) and the HeAP run after 65, both with the count rising again, which is the
pattern of the earlier unrouted seeds.

```
static seed 1, iteration 27: 8456 overused wire uses in 1593 tiles
  x  48- 63 y  16- 31    2264  26.8%
  x  32- 47 y  16- 31    1643  19.4%
  x  64- 79 y  16- 31     990  11.7%
HeAP seed 2, iteration 39: 732 overused wire uses in 246 tiles
  x  32- 47 y  16- 31     436  59.6%
  x  32- 47 y  32- 47     108  14.8%
  x  16- 31 y  16- 31      84  11.5%
```

By the unit that names the congested nets, the static placement's overuse is 46% MAC nets
(of which the receive FIFO's RAM read data and SECDED check, `u_rx_buf.u_ram`, alone make
17% of the total), 15% classifier and 11% trace RAM. HeAP keeps units tighter and leaves less
overuse, and half of what remains is on the host counter block's nets (`u_host.u_count`,
its 64 event inputs and counter RAM) with 13% on the receive FIFO RAMs. The overused wires
are mostly the short H02 and V02 segments and V06, so the demand is local, not a long
channel across the die.

Overuse per tile, redder is more: static seed 1 at iteration 27
(`04_static_seed1_overuse.png`) and HeAP seed 2 at iteration 39
(`04_heap_seed2_overuse.png`), both at 4 pixels per tile with y = 0 at the top.

## Distributed RAM

The 1,616 TRELLIS_DPR16X4 are 6,464 DPRAM halves plus 1,616 write-port slices, about 9,700
LUT sites. By unit they are:

| Unit | DPR16X4 | Largest instances |
|---|---|---|
| MAC (4) | 540 | transmit FIFO (280), receive prefetch (164), frame length store (96) |
| Packer (2) | 504 | data FIFOs of the writer (160), residue files (132), chain and segment tables (80) |
| Reassembler (2) | 328 | fill FIFO (156), row table (94), slot tables (56) |
| SDRAM controller (2) | 160 | write-data FIFO (72), read FIFO (68), command FIFO (16) |
| Classifier | 80 | slot table (38), thresholds (16) |
| Host | 4 | command and answer FIFOs |

They do not drive the congestion. Nets named after a distributed RAM instance carry 2.8% of
the static placement's congestion and 2.5% of HeAP's, and on the HeAP placement of run 03
only 324 of the 6,464 DPRAM halves sit in the four most overused regions. Their placement is
set by their owners, which mostly sit at the sides.

## HeAP with a lower density cap

HeAP has routed two of its three full-size placements and the static placer one of four, and
HeAP's 125 MHz clocks were better, so we kept HeAP. To relieve the band around row 22 we
lowered its density cap (`--placer-heap-beta`) from 0.9 to 0.8 and ran `make pnr` with it on
the netlist with the register slices (commit fb562f9, 45,893 LUT4, 36,370 flip-flops), four
seeds side by side:

| Seed | Iteration 10 | Iteration 20 | Iteration 30 | Outcome |
|---|---|---|---|---|
| 1 | 4,366 | 1,810 | 4,789 | rising, stopped at iteration 31 |
| 2 | 4,784 | 1,267 | 869 | rising from 1,185 at 40, stopped at 49 |
| 3 | 3,247 | 673 | 234 | routed at iteration 128 |
| 4 | 4,921 | 3,479 | | rising, stopped at iteration 27 |

Overused wires per router2 iteration. HeAP took 20 to 27 minutes per seed with the lower
cap (11 minutes at 0.9 for run 03's seed 2), and the routed wire count rose by 4 to 8%. Seed 3
placed in 23 minutes, refined in 22 and routed in 16, at 74% of the LUT4 (61,717):

```
$glbnet$clk_core          46.13 MHz of 50.00   FAIL
$glbnet$clk_sdram        118.23 MHz of 125.00  FAIL
$glbnet$clk_tx           120.61 MHz of 125.00  FAIL
$glbnet$clk_rx[0..3]     110.05, 111.15, 110.42, 123.76 MHz of 125.00  FAIL
$glbnet$clk_tx90         183.08 MHz of 125.00  PASS
$glbnet$usb_clk          219.64 MHz of 60.00   PASS
hold violations: 0
clk_core: 21.68 ns = 3.46 logic + 18.22 routing, 17 LUT levels
  from u_chip.g_sdram[0].u_sdram (8,48) u_front.ch_up
  to   u_chip.g_side[0].u_reasm.u_engine (84,78)
  longest net 7.28 ns (8,48) -> (78,84) u_chip.ch_up[0]
```

`clk_core` improves on run 03 (43.66 MHz), and its worst path is now `ch_up` crossing the
die into reassembler 0, which the lower cap placed on the right (`04_heap08_seed3_placement.png`).
Commit 53dbe6e gives each side its own registered copy of `ch_up` for that reason, after this
run. The 125 MHz clocks are worse than run 03's, on paths inside the MACs and the SDRAM
controller that the spread placement stretched (MAC 0's receive FIFO write data run from
y = 3 to its block RAM at y = 46, one 8.5 ns net).

On this routing `make cdc` lists 2,315 crossings with the same 72 failures as run 03 (the
MAC frame-length store), every capture phase step passes, and `make io-timing` fails both
SDRAM channels' write data (setup margins -0.41 and -1.03 ns).

## Choice for make pnr

`make pnr` runs `--placer heap --placer-heap-beta 0.8 --router router2` with seed 3 as the
committed seed and seeds 1, 2 and 4 as the others, because seed 3 is the one that routed.
One of four seeds routing is no better than the default cap's record, so the lower cap is
not shown to help. The floorplan stays out of the default flow. Its tight regions did not
legalise, and relaxed ones did not route (records 02 and 03). The band it would have to
relieve is set by the block RAM row and the units that must share it, so region sizes alone
do not remove it.

## Not run or not checked

The static placement was not written out, so for the static run the overuse is placed by
the heatmap but not matched against cell density. The DPRAM positions above come from the
HeAP placement of run 03 seed 1, not from the seed 2 placement whose heatmap is shown. The
lower density cap was not compared with the default on the same netlist and seeds.
