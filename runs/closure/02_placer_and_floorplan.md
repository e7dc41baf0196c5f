# Placer choice and floorplan, full size

After the first full-size run (`runs/fullsize/01_baseline.md`: static placer, seed 2,
`clk_core` 47.7 MHz, the 125 MHz clocks 85 to 128 MHz, three seeds not routed), two
changes were tried on the netlist of commit 274586c: the HeAP placer instead of the static
one, and a floorplan (`syn/floorplan.py`, `doc/floorplan.rst`) that holds each unit near
its banks. All runs are seed 1 unless named, with router2, through
`build/closure/pnr_run.sh` (the pnr target's command with the extra flags).

## HeAP without a floorplan

`--placer heap`, 28 minutes, routed, no hold violation reported, 60,393 LUT4 and 144
DP16KD.

| Clock | Static, seed 2 (run 01) | HeAP, seed 1 | Required |
|---|---|---|---|
| clk_core | 47.68 | 31.95 | 50 |
| clk_sdram | 111.99 | 131.89 | 125 |
| clk_tx | 115.04 | 128.70 | 125 |
| clk_tx90 | 143.84 | 204.83 | 125 |
| clk_rx0 | 116.10 | 113.92 | 125 |
| clk_rx1 | 84.82 | 152.02 | 125 |
| clk_rx2 | 128.47 | 133.99 | 125 |
| clk_rx3 | 111.76 | 139.43 | 125 |
| clk_host | 110.85 | 206.31 | 60 |

HeAP keeps each unit together, and every 125 MHz clock but `clk_rx0` meets its target.
`clk_core` falls to 32 MHz on one path:

```
clk_core: 31.30 ns = 6.34 logic + 24.96 routing, 33 LUT levels
  from u_chip.ev_empty ... (112,90) to u_chip.u_desc.u_next (71,79) mem.0.18
  longest net 2.92 ns (76,71) -> (71,79) u_chip.u_desc.issue[18]
```

The descriptor manager's round-robin arbitration takes the valid inputs of both packers
and both reassemblers from opposite sides of the die and drives the next-table read
address through the command mux in the same cycle. The fix is to register the arbiter's
result (or the requests) before the table reads, which `runs/closure/unit_fixes.md`
describes; it was not made before this record. `clk_rx0`'s path is inside MAC 0's receive
buffer (5 LUT levels, 7.5 ns of routing).

The placement picture is `02_heap_seed1_placement.png`.

## Floorplan

| Run | Placer | Result |
|---|---|---|
| fp_static | static, tight regions | did not finish strict legalisation |
| fp_heap, fp2_heap, coarse_heap | HeAP, regions holding flip-flops | "Unable to find legal placement" for a distributed-RAM cell of SDRAM controller 0's read FIFO. Region size is not the cause: `coarse_heap` gave each side 59 columns and `fp2_heap` left every distributed RAM slice free, and both failed on the same cell (see `03_floorplan_routing.md`) |
| run2, seeds 1 to 3 | HeAP, relaxed regions | placed; the placer's estimate of `clk_core` was 40.5, 42.8 and 39.4 MHz; router2 still had 12,000 to 18,000 overused wires after 10 to 12 iterations and about 20 minutes, and had not finished when this record was written |

With these regions the floorplan has not beaten HeAP alone, and it is not part of the
default `make pnr` flow, which keeps the static placer of run 01. The next full-size run
should be HeAP without the floorplan and with the descriptor manager's arbitration
registered.

## Not checked

Only seed 1 of HeAP was run, so the rule of the committed seed and one other was not
tried with it. The crossing check was not run on these routings.
