# Run 04: the closure fixes at full size, HeAP at density 0.8, no seed routed

Commit 588bf97, `make pnr` with the flow of that commit: `--placer heap --placer-heap-beta 0.8
--router router2 --pre-place syn/io_place.py`, committed seed 3 and seeds 1, 2 and 4, one
thread each, side by side. The netlist has every unit fix of the closure work: the registered
descriptor arbiter, the SDRAM engine's column decision a cycle ahead, the MAC check-bit groups
and transmit path, registered `ch_up` in the packer and reassembler, registered host inputs
and responses, the split trace RAM, the split correction of the 2,048 x 144 wrapper, the
register slices between the sides and the SDRAM DQ registers fixed beside their pads.

## Size

`synth_ecp5 -nowidelut`: 47,827 LUT4, 3,254 CCU2C, 1,634 TRELLIS_DPR16X4, 38,541 TRELLIS_FF,
145 DP16KD. After packing nextpnr counts 66,617 TRELLIS_COMB (79%), 38,402 TRELLIS_FF (45%),
1,634 TRELLIS_RAMW and 145 DP16KD (69%). Run 03 (commit c373509) had 61,717 TRELLIS_COMB (74%).

`syn/unit_util.py build/fpga/tm_fpga_top.json`, against the requirements' table:

| Unit | Count | LUT4 | Estimate | CCU2C | DPR16X4 | FF | DP16KD | Estimate |
|---|---|---|---|---|---|---|---|---|
| RGMII MAC | 4 | 10,644 | 11,200 | 911 | 540 | 9,703 | 16 | 16 |
| Classifier and admission | 1 | 2,715 | 2,400 | 166 | 80 | 1,661 | 4 | 4 |
| Write packer | 2 | 11,662 | 10,000 | 539 | 520 | 8,364 | 32 | 32 |
| Descriptor manager | 1 | 1,141 | 4,500 | 60 | 0 | 791 | 37 | 34 |
| Read reassembler | 2 | 7,822 | 8,400 | 666 | 330 | 4,969 | 32 | 32 |
| Egress scheduler | 4 | 2,072 | 6,000 | 102 | 0 | 1,197 | 4 | 4 |
| SDR SDRAM controller, with the slices | 2 | 6,113 | 4,000 | 435 | 160 | 7,533 | 0 | 4 |
| Host bridge | 1 | 2,955 | 2,500 | 106 | 4 | 2,774 | 2 | 4 |
| Trace capture | 1 | 1,579 | 2,000 | 45 | 0 | 803 | 18 | 16 |
| Chip and board top | | 1,124 | | 224 | 0 | 746 | 0 | |
| Total | | 47,827 | 51,000 | 3,254 | 1,634 | 38,541 | 145 | 146 |

The LUT4 total is under the requirements' 51,000, but carries (two logic cells each) and
distributed RAM (about six each with their write ports) bring the packed count to 79%.

## Placement

HeAP placed each seed in about 9 minutes (541 s on seed 3). The placer's estimate after
placement, MHz:

| Clock | Target | Run 03, seed 1, routed | Run 03, seed 1, estimate | Seed 3 | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|---|---|
| clk_core | 50 | 43.66 | 40.4 | 52.6 | 45.7 | 57.2 | 56.8 |
| clk_sdram | 125 | 123.05 | | 130.0 | 144.6 | 123.6 | 139.6 |
| clk_tx | 125 | 133.24 | | 139.2 | 119.6 | 119.6 | 119.6 |
| clk_tx90 | 125 | | | 144.3 | 175.8 | 158.5 | 172.0 |
| clk_rx0 | 125 | 135.8 | | 106.1 | 127.0 | 127.4 | 156.7 |
| clk_rx1 | 125 | 98.8 | | 131.3 | 149.5 | 125.1 | 136.8 |
| clk_rx2 | 125 | 134.3 | | 120.4 | 120.5 | 111.3 | 92.7 |
| clk_rx3 | 125 | 140.8 | | 118.6 | 124.1 | 109.7 | 127.0 |
| clk_host | 60 | | | 168.4 | 230.8 | 153.9 | 181.7 |

Run 03 is `03_heap_late_write.md` (commit 26228f6, HeAP at density 0.9); its routed
`clk_tx90` and `clk_host` passed. The placer's estimate is not the routed figure: on run 03
`clk_core` rose from 40.4 to 43.66 MHz through routing. The worst routed paths of run 03 are
in that record; run 04 has none, because it did not route.

`clk_core` is above 50 MHz on three seeds after placement, against 40.4 MHz for run 03's
seed 1, so the unit fixes took the arbitration and `ch_up` cones out of the estimate. The
receive and transmit clocks are not.

## Routing

router2 diverged on all four seeds. Overused wires:

| Iteration | Seed 3 | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| 5 | 16,639 | 16,255 | 16,923 | 16,649 |
| 10 | 6,174 | 5,328 | 6,729 | 6,594 |
| 15 | 4,524 | 3,450 | 6,530 | 4,833 |
| 20 | 5,873 | 3,666 | 9,024 | 6,272 |
| 25 | 10,200 | 5,852 | | 10,834 |
| 30 | | 11,033 | | |

The runs were stopped at iterations 23 to 30 after 50 minutes, with every count rising.
The seed that routed in `runs/closure/04_congestion.md` at the same density had 673 overused
wires at iteration 20 on a netlist with 4,900 fewer packed logic cells. Two extra runs at the
default density (0.9), seeds 1 and 2 on the netlist before the DQ registers were
instantiated, diverged the same way (9,009 and 6,346 at iterations 20 and 30, rising) and
were stopped.

## What follows

The congestion, not a timing path, decides this run. Run 05 tries the static placer and HeAP
at density 0.7 on the next netlist.

## Not run

No seed routed, so there is no routed timing, hold, crossing or interface figure, and no
bitstream. nextpnr writes the design only after routing, so there is no placement picture of
this run.
