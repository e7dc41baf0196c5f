# Floorplan regions against the placers and router2

This run record follows `02_placer_and_floorplan.md`. It covers every attempt to place the
whole design with `syn/floorplan.py` or a variant of it, on two netlists: the working tree
after the descriptor manager landed (commit 274586c, "snap 1") and the tree of commit
26228f6 with the late-write SRAM wrapper (44,555 LUT4, 3,055 CCU2C, 1,616 TRELLIS_DPR16X4,
144 DP16KD, "snap 2"). All runs used nextpnr-ecp5 0.11, router2, one thread each, and
`build/closure/pnr_run.sh`, which repeats the `pnr` target's command with extra flags. The
variants are small wrappers in `build/closure` that change `REGIONS` or drop some holds
before calling the committed script.

## What holding cells does to each placer

| Run | Netlist | Placer | Held | Outcome |
|---|---|---|---|---|
| fp_static | 1 | static | logic, FF, RAM slices, block RAM | still in strict legalisation after 60 min, stopped |
| fp2_static | 1 | static | the same without RAM slices | still legalising after 35 min, stopped |
| fp_heap | 1 | HeAP | logic, FF, RAM slices, block RAM | no legal placement for `g_sdram[0].u_sdram.u_rd_fifo.u_rf.mem.0.0$DPRAM_COMB0` after 97.7 M attempts (997 s) |
| coarse_heap | 1 | HeAP | the same in four regions of 59 to 67 columns | the same cell, 720 s |
| fp2_heap | 1 | HeAP | logic, FF, block RAM (RAM slices free) | the same cell, 690 s |
| fp2_sa | 1 | SA | logic, FF, block RAM | 40 SA iterations in 24 min, stopped |
| heap_only_logic | 1 | HeAP | logic and block RAM | placed (HeAP 936 s), router2 see below |
| run4_bram | 2 | HeAP | block RAM only | the refinement printed nothing after its fifth iteration for 25 min on seeds 1 and 2, stopped |

The static placer solves without regions and only enforces them when it legalises, by a
random search outward from each cell's solved position. A unit solved on the wrong side (the
first trial put packer 0 on the right) then has thousands of cells searching across half
the die and ripping each other up. HeAP clamps held cells into their region while it
solves. Its failure is not about region size: the same distributed RAM cell failed with
59-column regions and with every RAM slice free, and only went away when flip-flops were no
longer held (a run holding only flip-flops was stopped after 11 minutes in the analytical
placer, before it could fail or pass). `syn/floorplan.py` therefore holds
logic cells and block RAMs only.

## Router2 on the held placements

Overused wires at router2 iterations 5 to 25, seed 1 unless named. The run without regions
is `run5` (HeAP, snap 2), whose figures match seed 1 of `runs/fullsize/03_heap_late_write.md`
exactly.

| Run | Regions | 5 | 10 | 15 | 20 | 25 | Outcome |
|---|---|---|---|---|---|---|---|
| run5 | none | 12,469 | 2,976 | 817 | 374 | 220 | routed at iteration 170, 31 min |
| run2, seeds 1 to 3 | committed (eight) | 19,565 to 21,096 | 11,919 to 15,336 | 17,569 (seed 2) | | | rising, stopped at 42 to 52 min |
| run3, seeds 1 to 3 | relaxed (eight, 6 to 12 columns wider) | 15,950 to 16,900 | 6,322 to 7,659 | 4,672 to 5,987 | 5,429 to 7,678 | 9,318 to 13,410 | falling to about 4,700, then rising, stopped |
| run6 | halves (left, right, host) | 14,537 | 4,940 | 3,357 | 3,470 | 4,715 | rising again (7,828 at iteration 30), stopped |
| run7 host | host only | 26,847 | | | | | 24,840 at iteration 6, stopped |
| run7 hostmac | host and the two MAC regions | 17,543 | 12,276 | | | | stopped at iteration 10 |
| run8 | relaxed, `--router2-alt-weights` | 24,537 | 16,541 | 12,600 | 11,084 | | falling slowly, stopped at iteration 21 |

The same happened on snap 1 (`heap_only_logic`: 11,962 at iteration 11, 14,966 at 15). The
held placements also need more wire: router2 used 1.23 to 1.26 million wires at iteration
25 against 1.19 million without regions. Divergence is not only a floorplan effect, though:
seed 2 of `runs/fullsize/03_heap_late_write.md` (HeAP, no regions, the same netlist) had
11,941 overused wires at iteration 88 and rising. Of the three HeAP placements without
regions routed so far, two converged.

The placer's own estimate of `clk_core` after placement was better with the relaxed regions
(49.3, 46.4 and 44.8 MHz on seeds 1 to 3) than without (40.4 MHz on run5, 43.66 MHz after
routing), and the estimate for every 125 MHz clock but `clk_sdram` (117.7 MHz) met its
target on relaxed seed 1. The committed regions gave 39.4 to 42.8 MHz, the halves 42.8 MHz,
and holding only the host (37.3 MHz) or the host and the MACs (37.6 MHz, with `clk_sdram` at
85.3 MHz) was worse than no floorplan. The wider regions therefore shorten the timing paths
that the floorplan was meant to shorten, and what stops them is routability.

The placement of run2 seed 1, redrawn from a placement-only run with the same flags (its
post-placement figures are identical), is `03_floorplan_seed1_placement.png`: MACs in the
top corners, SDRAM controllers in the bottom corners, each packer along the bottom of its
side with its reassembler above it, the centre units between them and the host along the
top.

## Crossings

`syn/cdc_check.py` on the routed run5 (seed 1 of `runs/fullsize/03_heap_late_write.md`):

```
cdc_check.py:   64 crossings: SDRAM read transfer into clk_sdram
cdc_check.py:   12 crossings: TXC pattern into clk_tx90
cdc_check.py:  650 crossings: configuration copy
cdc_check.py:  394 crossings: dual-clock FIFO storage read
cdc_check.py:   28 crossings: reset synchronizer assertion
cdc_check.py:  363 crossings: synchronizer input
cdc_check.py: 1511 crossings, 0 failures
```

| Crossing | Worst routed delay | Bound | Margin |
|---|---|---|---|
| SDRAM read transfer (`clk_sdram_rd` to `clk_sdram`) | 2.16 ns | 5.80 ns | 3.64 ns |
| dual-clock FIFO storage read into `clk_sdram` | 5.73 ns | 7.80 ns | 2.07 ns |
| dual-clock FIFO storage read into `clk_core` | 5.70 ns | 19.80 ns | 14.10 ns |
| synchronizer input into `clk_core` | 3.91 ns | 7.80 ns | 3.89 ns |
| TXC pattern into `clk_tx90` | 2.14 ns | 5.80 ns | 3.66 ns |
| configuration copy | 2.13 to 2.36 ns | 7.80 ns or more | 5.44 ns |

The SDRAM read transfer bound is the 90 degree end of the permitted phase range, so the
transfer holds at every phase the host may step to. `tm_reset_sync` now keeps every
synchronizer separate. Yosys had merged the identical synchronizers of the two SDRAM
channels into one, whose output crossed the die and was the trial's worst `clk_sdram` path
(`runs/platform/pnr_trial.md`).

## What follows

The committed flow keeps its placer without the floorplan (`mk/platform.mk`), and
`syn/floorplan.py` stays as the tool for a later attempt. Two things could make it
routable: regions that follow HeAP's own arrangement more closely (it puts the packers
together and the reassemblers together, `02_heap_seed1_placement.png`), and router settings
(`--router2-alt-weights` on relaxed seed 1 fell more slowly than the default weights and
was stopped). The timing paths that remain with HeAP alone are in the units and are
proposed in `unit_fixes.md`.

## Not checked

No floorplanned placement was routed, so none has a routed timing figure or a crossing
check, and their figures above are the placer's estimates. Router1 was not tried on them
(it did not finish the smaller trial design in 50 minutes). Hold was checked only on the
routed run5, where nextpnr reported no violation.
