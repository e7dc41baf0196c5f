# Out-of-context timing of each unit

Each unit is synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static` on seeds
1 to 4 side by side, with its clocks a third above their targets: 67 MHz for `clk_core`, 167
MHz for `clk_sdram`, `clk_tx` and `clk_rx`, 80 MHz for `clk_host`. `make ooc-all` runs every
unit and writes the table with `syn/ooc/table.py`, which fails when a log or a routed figure
is missing or a clock misses on more than one seed of four. The scripts are
`syn/ooc/ooc.sh` and `syn/ooc/<unit>.ys` with `syn/ooc/<unit>_clocks.py`.

## Commit d7dc38e, release 1.5

`make ooc-all` from the clean clone of release 1.5's `make release` (run 14), with the other
release steps running beside it. It failed, because two units miss on a seed:

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met | LUT4 | DP16KD |
|---|---|---|---|---|---|---|---|---|---|
| tm_mac | clk_core | 67 | 103.6 | 104.9 | 107.4 | 105.3 | 4 of 4 | 3525 | 4 |
| tm_mac | clk_rx | 167 | 197.2 | 195.9 | 197.9 | 184.5 | 4 of 4 | 3525 | 4 |
| tm_mac | clk_tx | 167 | 192.5 | 172.8 | 190.7 | 186.0 | 4 of 4 | 3525 | 4 |
| tm_classifier | clk | 67 | 72.5 | 76.6 | 77.3 | 75.1 | 4 of 4 | 3879 | 4 |
| tm_packer | clk | 67 | 80.3 | 75.7 | 78.8 | 77.2 | 4 of 4 | 8881 | 16 |
| tm_desc | clk | 67 | 84.4 | 79.4 | 84.3 | 82.8 | 4 of 4 | 1593 | 37 |
| tm_reasm | clk | 67 | 66.4 | 72.4 | 70.1 | 70.9 | 3 of 4 | 7051 | 16 |
| tm_egress_sched | clk | 67 | 106.2 | 108.3 | 103.8 | 110.7 | 4 of 4 | 703 | 1 |
| tm_sdram_ctrl | clk_core | 67 | 89.4 | 90.0 | 84.5 | 88.3 | 4 of 4 | 3850 | 0 |
| tm_sdram_ctrl | clk_sdram | 167 | 170.0 | 173.1 | 158.3 | 163.6 | 2 of 4 | 3850 | 0 |
| tm_host | clk_core | 67 | 92.0 | 88.8 | 90.6 | 91.2 | 4 of 4 | 3284 | 2 |
| tm_host | clk_host | 80 | 221.8 | 201.8 | 205.0 | 205.8 | 4 of 4 | 3284 | 2 |
| tm_trace | clk | 67 | 87.0 | 84.8 | 85.7 | 87.3 | 4 of 4 | 2783 | 18 |

The write packer meets 67 MHz on all four seeds again (75.7 to 80.3 MHz, against 60.28 to 62.97
on 94e1bce): the stamp capture, its queue and the stamp are registered before the since register
files and the age scan, and the packer's `age_order` test passes with its window unchanged,
because the registered stamp is the one of the capture cycle. The reassembler misses on seed 1
(66.4 MHz) on its stage-0 pick path, from the stage-1 queue through the open-queue mask, the
fetch candidates and the one-hot type select into the pick registers, the path that gave 67.32
MHz on 94e1bce's seed 2; the backlog hold adds one registered term to each fetch candidate. In
the working tree at 06c38ca (the same RTL but for the SECDED change) the reassembler gave 71.23,
72.07, 71.95 and 71.72 MHz. The SDRAM controller's `clk_sdram` misses on seeds 3 and 4 as in
release 1.3 (README, known issues).

## Commit 94e1bce, release 1.4

Only the two units whose RTL changed since aa6955a besides the SDRAM front were run:
`make ooc-tm_packer ooc-tm_reasm OOC_SEEDS="1 2"` in the working tree at 94e1bce's RTL, on a
loaded machine. Routed Fmax of `clk`, target 67 MHz.

| Unit | Seed 1 | Seed 2 | Met |
|---|---|---|---|
| Write packer | 62.97 | 60.28 | 0 of 2 |
| Reassembler | 72.48 | 67.32 | 2 of 2 |
| Write packer, stamp capture registered (not in the tree) | 79.65 | 74.29 | 2 of 2 |

The packer's worst path runs from the free-running cycle counter through the idle-time compare
of the residue age check (`u_last_in`), the aged-residue capture and the since register file
into the age scan's compare and the enable of its running oldest. Registering the capture (one
cycle later into the register files and the scan) removes it, but the packer unit test
`age_order`, whose window assumes the capture in the cycle of the frame start, then fails with
67 errors, so the test window would have to move with it. That change was made after the
full-size run 13 of 94e1bce, which meets `clk_core` on every seed, and was kept out of the
tree so that the head matches the placed RTL. `make ooc-all` was not run on 94e1bce.

## Commit aa6955a, release 1.3

`make ooc-all` within `make release` from a clean clone of commit aa6955a
(runs/fullsize/12_release_1_3.md). Against 1.2 the packer and the reassembler keep age stamps
and order matrices of their express queues, and the SDRAM controller's front grants the urgent
holding register with the largest wait alone. The MAC, classifier, descriptor manager,
scheduler, host interface and trace are unchanged and give the 1.2 figures exactly. Routed Fmax
in MHz; LUT4 is nextpnr's packed count of seed 1. `make ooc-all` failed, because the SDRAM
controller met `clk_sdram` on two of four seeds.

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met | LUT4 | DP16KD |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| MAC | clk_core | 67 | 99.6 | 101.1 | 100.3 | 99.7 | 4 of 4 | 3590 | 4 |
| MAC | clk_rx | 167 | 195.5 | 181.2 | 191.4 | 193.8 | 4 of 4 | 3590 | 4 |
| MAC | clk_tx | 167 | 195.2 | 186.7 | 200.0 | 192.7 | 4 of 4 | 3590 | 4 |
| Classifier | clk | 67 | 75.4 | 75.8 | 76.9 | 77.5 | 4 of 4 | 3932 | 4 |
| Write packer | clk | 67 | 79.2 | 80.1 | 77.6 | 78.8 | 4 of 4 | 9923 | 16 |
| Descriptor manager | clk | 67 | 74.3 | 80.0 | 76.7 | 78.8 | 4 of 4 | 1653 | 37 |
| Reassembler | clk | 67 | 71.0 | 70.3 | 70.0 | 72.5 | 4 of 4 | 8067 | 16 |
| Egress scheduler | clk | 67 | 110.5 | 103.4 | 113.7 | 113.8 | 4 of 4 | 698 | 1 |
| SDRAM controller | clk_core | 67 | 95.7 | 97.0 | 90.5 | 94.8 | 4 of 4 | 3959 | 0 |
| SDRAM controller | clk_sdram | 167 | 157.2 | 168.3 | 162.2 | 169.5 | 2 of 4 | 3959 | 0 |
| Host interface | clk_core | 67 | 88.5 | 86.4 | 86.5 | 90.1 | 4 of 4 | 3275 | 2 |
| Host interface | clk_host | 80 | 211.4 | 228.5 | 219.1 | 225.1 | 4 of 4 | 3275 | 2 |
| Trace | clk | 67 | 86.2 | 86.3 | 90.3 | 84.5 | 4 of 4 | 2862 | 18 |

The SDRAM controller misses `clk_sdram` on seeds 1 and 3 (157.2 and 162.2 MHz); in 1.2 it
missed on seed 1 (156.5 MHz). The front's new arbitration is `clk_core` logic and the engine in
`clk_sdram` is unchanged, so the loss is placement of the larger unit (3,959 LUT4 against
3,819); its worst path was not read in this run. The reassembler's margin fell from 71.2 to
70.0 MHz at the least, the packer's rose.

## Commit 8cee685, release 1.2

`make ooc-all` within `make release` from a clean clone of commit 8cee685 (runs/fullsize/11_release_1_2.md).
Against 1.1 the MAC counts its transmitted frames in the pin stage and holds the TXC counter a
pair of half cycles ahead, the classifier subtracts the bytes of header skips, the reassembler
reports them and ends a skip from the previous segment, and the SDRAM controller grants only
while fewer than 12 granted beats wait and drives its read hold request from a flop. The
packer, descriptor manager, scheduler and trace are unchanged and give the 1.1 figures exactly.
Routed Fmax in MHz; LUT4 is nextpnr's packed count of seed 1.

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met | LUT4 | DP16KD |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| MAC | clk_core | 67 | 99.6 | 101.1 | 100.3 | 99.7 | 4 of 4 | 3590 | 4 |
| MAC | clk_rx | 167 | 195.5 | 181.2 | 191.4 | 193.8 | 4 of 4 | 3590 | 4 |
| MAC | clk_tx | 167 | 195.2 | 186.7 | 200.0 | 192.7 | 4 of 4 | 3590 | 4 |
| Classifier | clk | 67 | 75.4 | 75.8 | 76.9 | 77.5 | 4 of 4 | 3932 | 4 |
| Write packer | clk | 67 | 75.7 | 78.3 | 81.6 | 80.8 | 4 of 4 | 8325 | 16 |
| Descriptor manager | clk | 67 | 74.3 | 80.0 | 76.7 | 78.8 | 4 of 4 | 1653 | 37 |
| Reassembler | clk | 67 | 76.2 | 73.3 | 74.4 | 71.2 | 4 of 4 | 6353 | 16 |
| Egress scheduler | clk | 67 | 110.5 | 103.4 | 113.7 | 113.8 | 4 of 4 | 698 | 1 |
| SDRAM controller | clk_core | 67 | 102.9 | 101.5 | 100.4 | 94.6 | 4 of 4 | 3819 | 0 |
| SDRAM controller | clk_sdram | 167 | 156.5 | 168.1 | 171.8 | 167.3 | 3 of 4 | 3819 | 0 |
| Host interface | clk_core | 67 | 88.5 | 86.4 | 86.5 | 90.1 | 4 of 4 | 3275 | 2 |
| Host interface | clk_host | 80 | 211.4 | 228.5 | 219.1 | 225.1 | 4 of 4 | 3275 | 2 |
| Trace | clk | 67 | 86.2 | 86.3 | 90.3 | 84.5 | 4 of 4 | 2862 | 18 |

The SDRAM controller misses `clk_sdram` on seed 1 by 10.5 MHz (156.5 MHz); in 1.1 it missed
on seed 2 by 0.3 MHz. The worst path is in the engine, from `any_col` through the bank's
precharge decision and `c_act_go` to the command register `nx_cmd`, 6.39 ns with eight LUT
levels, in `clk_sdram` logic that 1.2 did not change, so the loss is placement.

## Commit dd89fa2, release 1.1

`make ooc-all` within `make release` from a clean clone of commit dd89fa2 (runs/fullsize/10_release_1_1.md).
Against the released 1.0 RTL, the MAC checks the FCS of every frame it sends, the
reassembler ends a header skip at a segment's end, and the egress scheduler has per-class
shaping with its state RAM written straight into the block RAM. The other units' RTL is that
of 1.0, apart from the shared SRAM wrapper, whose new parameter they leave at its default.
Their packed LUT4 counts differ from the 1.0 table by 31 at the most (the packer), which was
not traced. Routed Fmax in MHz; LUT4 is nextpnr's packed count of seed 1.

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met | LUT4 | DP16KD |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| MAC | clk_core | 67 | 101.7 | 101.3 | 99.9 | 104.5 | 4 of 4 | 3581 | 4 |
| MAC | clk_rx | 167 | 189.3 | 179.7 | 186.3 | 184.8 | 4 of 4 | 3581 | 4 |
| MAC | clk_tx | 167 | 180.9 | 171.8 | 184.8 | 186.1 | 4 of 4 | 3581 | 4 |
| Classifier | clk | 67 | 80.2 | 77.3 | 74.1 | 77.7 | 4 of 4 | 3878 | 4 |
| Write packer | clk | 67 | 75.7 | 78.3 | 81.6 | 80.8 | 4 of 4 | 8325 | 16 |
| Descriptor manager | clk | 67 | 74.3 | 80.0 | 76.7 | 78.8 | 4 of 4 | 1653 | 37 |
| Reassembler | clk | 67 | 70.5 | 71.3 | 71.7 | 68.9 | 4 of 4 | 6274 | 16 |
| Egress scheduler | clk | 67 | 110.5 | 103.4 | 113.7 | 113.8 | 4 of 4 | 698 | 1 |
| SDRAM controller | clk_core | 67 | 97.2 | 99.7 | 98.8 | 93.7 | 4 of 4 | 3718 | 0 |
| SDRAM controller | clk_sdram | 167 | 173.7 | 166.7 | 171.5 | 182.2 | 3 of 4 | 3718 | 0 |
| Host bridge | clk_core | 67 | 88.5 | 86.4 | 86.5 | 90.1 | 4 of 4 | 3275 | 2 |
| Host bridge | clk_host | 80 | 211.4 | 228.5 | 219.1 | 225.1 | 4 of 4 | 3275 | 2 |
| Trace | clk | 67 | 86.2 | 86.3 | 90.3 | 84.5 | 4 of 4 | 2862 | 18 |

Every clock of every unit meets its raised target on at least three of its four seeds. The
one miss is the SDRAM controller's `clk_sdram` on seed 2 (166.7 MHz), as in 1.0. The MAC's
`clk_tx`, which missed on seed 2 in 1.0 (160.1 MHz), now meets on all four seeds (171.8 MHz
at the least), after the FCS check's extra line register stage. The egress scheduler grows
from 579 to 698 LUT4 against its bound of 636 (`runs/closure/shaper_size.md`).

## Block RAM FIFOs, withdrawn

`make ooc-all` from a clean clone of commit ace44a5, within `make release`, with the MAC
transmit FIFO, the reassembler fill FIFO, the packer data FIFOs and the SDRAM write-data FIFO
in block RAM and the trace groups selected outside the trace unit. Every clock of every unit
met its raised target on all four seeds. These changes were withdrawn before the release,
because they made full-size routing slower (`runs/fullsize/07_bram_fifos.md`), so the
released RTL's figures are those of the next section. Routed Fmax in MHz; LUT4 is nextpnr's packed
count of seed 1.

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met | LUT4 | DP16KD |
|---|---|---|---|---|---|---|---|---|---|
| tm_mac | clk_core | 67 | 94.0 | 99.2 | 100.2 | 102.6 | 4 of 4 | 3062 | 8 |
| tm_mac | clk_rx | 167 | 203.0 | 202.9 | 198.6 | 199.8 | 4 of 4 | 3062 | 8 |
| tm_mac | clk_tx | 167 | 172.7 | 180.0 | 177.7 | 187.0 | 4 of 4 | 3062 | 8 |
| tm_classifier | clk | 67 | 73.8 | 71.2 | 73.2 | 76.8 | 4 of 4 | 3877 | 4 |
| tm_packer | clk | 67 | 80.7 | 78.2 | 79.9 | 81.2 | 4 of 4 | 7882 | 26 |
| tm_desc | clk | 67 | 80.7 | 78.6 | 79.8 | 81.4 | 4 of 4 | 1642 | 37 |
| tm_reasm | clk | 67 | 75.3 | 73.2 | 71.8 | 74.0 | 4 of 4 | 5715 | 21 |
| tm_egress_sched | clk | 67 | 113.1 | 107.4 | 107.3 | 108.5 | 4 of 4 | 579 | 1 |
| tm_sdram_ctrl | clk_core | 67 | 101.8 | 101.1 | 92.2 | 94.8 | 4 of 4 | 3568 | 4 |
| tm_sdram_ctrl | clk_sdram | 167 | 169.6 | 177.8 | 174.5 | 172.9 | 4 of 4 | 3568 | 4 |
| tm_host | clk_core | 67 | 89.1 | 90.0 | 87.2 | 86.2 | 4 of 4 | 3282 | 2 |
| tm_host | clk_host | 80 | 201.9 | 208.8 | 196.3 | 204.9 | 4 of 4 | 3282 | 2 |
| tm_trace | clk | 67 | 84.5 | 90.0 | 86.2 | 84.5 | 4 of 4 | 2337 | 18 |

## Commits f8647f4 and 49daebf, the RTL of release 1.0

`make ooc-all` on commit f8647f4, and `make ooc-tm_reasm` again on commit 49daebf, whose only
RTL change since is the reassembler's egress port. Routed Fmax in MHz; LUT4 is nextpnr's
packed count of seed 1.

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met | LUT4 | DP16KD |
|---|---|---|---|---|---|---|---|---|---|
| MAC | clk_core | 67 | 99.9 | 101.8 | 100.8 | 102.0 | 4 of 4 | 3596 | 4 |
| MAC | clk_rx | 167 | 190.3 | 190.4 | 193.8 | 198.4 | 4 of 4 | 3596 | 4 |
| MAC | clk_tx | 167 | 172.0 | 160.1 | 183.7 | 179.7 | 3 of 4 | 3596 | 4 |
| Classifier | clk | 67 | 78.8 | 79.3 | 73.7 | 78.5 | 4 of 4 | 3886 | 4 |
| Write packer | clk | 67 | 77.1 | 83.6 | 81.0 | 80.7 | 4 of 4 | 8294 | 16 |
| Descriptor manager | clk | 67 | 80.7 | 78.6 | 79.8 | 81.4 | 4 of 4 | 1642 | 37 |
| Reassembler (49daebf) | clk | 67 | 72.4 | 74.2 | 71.0 | 75.1 | 4 of 4 | 6297 | 16 |
| Egress scheduler | clk | 67 | 113.1 | 107.4 | 107.3 | 108.5 | 4 of 4 | 579 | 1 |
| SDRAM controller | clk_core | 67 | 97.2 | 99.7 | 98.8 | 93.7 | 4 of 4 | 3718 | 0 |
| SDRAM controller | clk_sdram | 167 | 173.7 | 166.7 | 171.5 | 182.2 | 3 of 4 | 3718 | 0 |
| Host bridge | clk_core | 67 | 90.9 | 86.4 | 91.3 | 85.1 | 4 of 4 | 3282 | 2 |
| Host bridge | clk_host | 80 | 201.7 | 218.0 | 209.9 | 186.5 | 4 of 4 | 3282 | 2 |
| Trace | clk | 67 | 90.7 | 88.0 | 91.0 | 84.0 | 4 of 4 | 2870 | 18 |

Every clock of every unit meets its raised target on at least three of its four seeds. The
misses are the MAC's `clk_tx` on seed 2 (160.1 MHz) and the SDRAM controller's `clk_sdram` on
seed 2 (166.7 MHz).

The MAC's `clk_tx` path is the one from the transmit engine into the line-step logic, which
now follows the divided line clock through a toggle (`runs/asic_bodies.md`). Logic depth is
unchanged against the previous version, and the loss is routing. The SDRAM controller's
`clk_sdram` worst paths are the registered row compare, the command FIFO pop and the capture
latency tap after the column decision moved a cycle ahead (`runs/ooc/tm_sdram_ctrl.md`).
Each unit's own record under `runs/ooc/` gives its worst path per seed and the figures before
its changes.

## Against the requirements' table

Release 1.1 (commit dd89fa2), with 1.0's figure where it differs.

| Unit | LUT4 (packed, seed 1) | Requirement | DP16KD | Requirement |
|---|---|---|---|---|
| RGMII MAC | 3,581 (1.0: 3,596) | 2,800 | 4 | 4 |
| Classifier and admission | 3,878 (3,886) | 2,400 | 4 | 4 |
| Write packer | 8,325 (8,294) | 5,000 | 16 | 16 |
| Descriptor manager | 1,653 (1,642) | 4,500 | 37 | 34 |
| Read reassembler | 6,274 (6,297) | 4,200 | 16 | 16 |
| Egress scheduler | 698 (579) | 1,500 | 1 | 1 |
| SDR SDRAM controller | 3,718 | 2,000 | 0 | 2 |
| Host bridge | 3,275 (3,282) | 2,500 | 2 | 4 |
| Trace capture | 2,862 (2,870) | 2,000 | 18 | 16 |

The packed count includes carries and distributed RAM, which the requirement's LUT figures
do not separate. `syn/unit_util.py` gives the Yosys LUT4 of each unit in the whole design
(`runs/fullsize/04_merged_heap08.md`), where the total is 47,827 against 51,000.

## Not checked

Only seeds 1 to 4 were run. The static placer is used out of context, while the full-size
flow uses HeAP.
