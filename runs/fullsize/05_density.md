# Runs 05 to 08: lower placement density, the static placer, and a slice on the receive beats

Run 04 showed that router2 diverges on the closure netlist at 79% of the logic cells
(`04_merged_heap08.md`). These runs tried what the placer can still change, each on the
netlist of the commit named, one thread per run, side by side with the release verification
on the same machine. All used `--router router2` and `--pre-place syn/io_place.py`.

| Run | Commit | Placer | Seeds | Packed logic cells |
|---|---|---|---|---|
| 05 | 8e3f5d9 | HeAP, density 0.7 | 1, 2 | 66,065 (78%) |
| 05 | 8e3f5d9 | static | 1, 2 | |
| 06 | f8647f4 (poison table) | HeAP, density 0.7 | 3, 4 | 67,430 (80%) |
| 07 | 49daebf (final RTL) | HeAP, density 0.6 | 1, 2 | 68,057 (81%) |
| 08 | 5a36eed (final RTL with a slice on each MAC's receive beats) | HeAP 0.7 and 0.8 | 1, 2, 3 | |

## Placement

The placer's estimate after placement, MHz (target 50 for `clk_core`, 125 for the others):

| Run, seed | clk_core | clk_sdram | clk_tx | clk_tx90 | clk_rx0 | clk_rx1 | clk_rx2 | clk_rx3 |
|---|---|---|---|---|---|---|---|---|
| 05, 1 | 55.0 | 134.5 | 140.4 | 158.5 | 112.0 | 139.1 | 127.1 | 120.5 |
| 05, 2 | 53.0 | 136.8 | 145.4 | 168.4 | 117.8 | 129.1 | 114.5 | 115.3 |
| 06, 3 | 62.3 | 151.4 | 128.1 | 158.5 | 135.6 | 136.8 | 118.7 | 126.0 |
| 06, 4 | 55.5 | 131.0 | 115.3 | 161.7 | 128.1 | 129.2 | 141.5 | 114.4 |
| 07, 1 | 50.1 | 134.3 | 125.1 | 155.4 | 122.2 | 120.5 | 100.2 | 129.1 |
| 07, 2 | 57.0 | 132.9 | 141.5 | 168.4 | 108.2 | 123.2 | 127.0 | 112.9 |

`clk_core` is above 50 MHz on every seed after placement. Each seed has at least one
receive clock under 125 MHz, and the worst receive paths were not read, because nextpnr
prints critical paths only after routing.

## Routing

Overused wires per router2 iteration:

| Run, seed | 5 | 10 | 15 | 20 | 25 | 30 | 35 | 40 |
|---|---|---|---|---|---|---|---|---|
| 05, 1 | 14,916 | 4,285 | 2,150 | 1,569 | 1,596 | 2,103 | 3,660 | 8,655 |
| 05, 2 | 18,139 | 7,761 | 6,108 | 8,576 | | | | |
| 06, 3 | 18,372 | 7,645 | 6,151 | 8,059 | | | | |
| 06, 4 | 17,408 | 6,754 | 5,354 | 6,368 | | | | |
| 07, 1 | 18,737 | 8,936 | 9,330 | 11,070 (17) | | | | |
| 07, 2 | 19,131 | 9,134 | 8,089 | 9,984 (18) | | | | |

Every run was stopped with its count rising. Density 0.7 brought run 05's seed 1 lower than
any seed of run 04 (1,569 at iteration 20, against 3,450 to 6,530), but not low enough to
converge, and run 06, with about 1,400 more logic cells (mostly the SDRAM poison table), did not reach it.

The static placer aborted on both seeds of run 05 (exit code 134, no message) in its first
refinement iteration, after 35 minutes of legalising. It had not aborted on the netlists
before `syn/io_place.py` fixed the DQ registers to their slices, so the fixed cells are the
likely trigger. This was not looked into.

Run 08 put a one-stage register slice between each MAC's receive port and the classifier,
so that each receive FIFO RAM could sit by its MAC rather than in the congested band. Its
whole-design synthesis failed twice, first with a Yosys segmentation fault in `opt_clean`,
then with "no valid mapping found for memory ...u_sdram.u_wd_fifo.u_rf.mem", so it was not
placed. The change passed `make lint` and all 52 cases, and stays on its own branch.

## What follows

Placement settings do not route this netlist. Moving logic out of the band does: the
receive FIFO RAMs by their MACs (the run 08 slice), the trace groups selected near their
sources, and the widest distributed-RAM FIFOs in block RAM behind a registered-read FIFO
cell. The distributed RAM takes about 9,700 logic cells in all, and 63 block RAMs are free.

## Placement of the final RTL

To have a picture of the final netlist, the default flow of `make pnr` (HeAP at density 0.8,
seed 3, `syn/io_place.py`) placed commit 49daebf's netlist with `--no-route`
(`05_final_heap08_seed3_placement.png`, y = 0 at the top). The MACs (blue) fill the top
corners by their PHY banks, with the host (brown), classifier (purple), trace (pink),
descriptor manager (cyan) and schedulers (yellow) packed between them in the band around
block RAM row 22. The reassemblers (green) span the middle, the packers (red) the bottom
centre and the SDRAM controllers (orange) the bottom corners by their banks. The placer's
estimate after placement: `clk_core` 61.1, `clk_sdram` 156.7, `clk_tx` 144.2, `clk_tx90`
158.5, `clk_rx0` to `clk_rx3` 150.6, 122.3, 124.1 and 107.6 MHz, `clk_host` 170.9 MHz.

## Not run

No seed routed, so there is no routed timing, hold, crossing or interface figure and no
bitstream. nextpnr writes the design only after routing, so the runs above have no placement
picture. The picture is from the separate placement-only run.
