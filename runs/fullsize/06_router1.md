# Run 06: router1 on the final netlist of the release verification, and the static placer

Runs 04 to 07 ended with router2 diverging on every seed and every placement setting tried,
from 79% of the logic cells up. The cause named in those records is local overuse of short
wires in a band of the die, which router2's cost schedule did not clear. nextpnr-ecp5 0.11
has a second router, router1 (its default), with its own rip-up and history costs. This run
keeps everything else of the flow and changes only the router.

Netlist: commit 0a37253, whose RTL is that of 49daebf (the release verification), synthesized
with one Yosys thread: 49,511 LUT4, 3,166 CCU2C, 1,644 TRELLIS_DPR16X4, 40,435 TRELLIS_FF,
145 DP16KD, and after packing 68,057 TRELLIS_COMB (81%). After the changes of run 07 were
withdrawn, `make synth` on commit 93787d5 produced a byte-identical netlist (`cmp`), so this
run stands for that commit and its successors with the same RTL and flow. Flow: `--placer heap
--placer-heap-beta 0.8 --router router1 --pre-place syn/io_place.py`, seeds 1 to 4, one
thread each, side by side with other work on the machine.

## Routing

| Seed | HeAP and refinement | Routing | Outcome |
|---|---|---|---|
| 3 (committed) | 24 min | 93 min | routed, every clock met |
| 4 | about 24 min | 108 min | routed, every clock met |
| 1 | about 24 min | 111 min | routed, every clock met |
| 2 | 12 min HeAP, then refinement | stopped after 79 min | 174,375 arcs still queued and not falling for the last 40 minutes |

Router1's queue of unrouted arcs on seed 3 went from 317,093 to 39,455 in the first 72
minutes and to zero 21 minutes later. The placement of seed 3 is the one that these HeAP
settings always give this netlist (the placer's estimates agree to the digit with the
placement-only run of the same netlist and seed in `05_density.md`). router2 was not run on
this exact placement. On this netlist it diverged after HeAP at density 0.6 (run 07), and at
0.7 to 0.9 on the earlier netlists of runs 04 to 06.

## Timing, MHz

| Clock | Target | Before (router2, no seed routed) | Seed 3 | Seed 4 | Seed 1 |
|---|---|---|---|---|---|
| clk_core | 50 | not routed | 65.56 | 67.17 | 64.99 |
| clk_sdram | 125 | not routed | 172.21 | 166.03 | 152.23 |
| clk_tx | 125 | not routed | 162.15 | 155.84 | 164.72 |
| clk_tx90 | 125 | not routed | 187.69 | 183.35 | 195.85 |
| clk_rx0 | 125 | not routed | 171.53 | 164.74 | 177.05 |
| clk_rx1 | 125 | not routed | 171.12 | 162.84 | 158.20 |
| clk_rx2 | 125 | not routed | 171.47 | 139.30 | 140.21 |
| clk_rx3 | 125 | not routed | 138.54 | 151.91 | 157.31 |
| clk_host | 60 | not routed | 179.37 | 194.21 | 173.01 |
| hold violations | 0 | | 0 | 0 | 0 |

`clk_sdram_rd` clocks only the DQ input registers in the I/O cells, so nextpnr reports no
path inside it. Its transfer into `clk_sdram` is bounded by `syn/cdc_check.py` below.

The routed figures are well above the placer's estimates of the same placements (seed 3:
`clk_core` 61.1, `clk_rx3` 107.6 MHz), because the estimate charges each unrouted net more
than the router spends. Worst paths of seed 3:

```
clk_core   15.25 ns = 6.42 logic + 8.83 routing  u_desc.u_fh.mem (DP16KD DOB) -> u_host.u_sync_idle.chain
clk_sdram   5.80 ns = 1.65 logic + 4.15 routing  g_sdram[1] u_cfg_sync.ack -> u_engine.c_last
clk_rx3     7.21 ns = 1.29 logic + 5.92 routing  g_mac[3] u_hold_sync.chain -> u_rx.quanta (CE)
clk_tx      6.17 ns = 2.36 logic + 3.81 routing  g_mac[0] phase_next -> txc_pattern
clk_tx90    2.67 ns = 0.68 logic + 1.99 routing  g_rgmii[2] txc_slow -> phy_txc[2] I/O cell
```

## Crossings, interfaces and bitstream on seed 3

`make cdc io-timing PNR_DIR=<seed 3>`: 2,317 crossings, 0 failures, and the SDRAM read
transfer passes at every capture phase step from -4 to +4 (latest 1.88 ns against bounds of
5.50 to 7.50 ns, earliest 0.86 ns). Every interface passes: RGMII receive 0.50 ns each side,
RGMII transmit 0.50 and 0.70 ns, SDRAM command 2.00 and 2.70 ns, SDRAM write data from the
DQ registers beside the pads 0.78 and 2.88 ns (channel 0) and 0.92 and 3.27 ns (channel 1),
read capture 1.10 and 3.00 ns, host FIFO inputs 9.22 and 1.00 ns and outputs 3.92 and 4.70 ns.
The host FIFO check failed at first with "no host FIFO register found", because
`syn/io_timing.py` did not follow pads whose registers sit in SIOLOGIC cells. It was fixed
in this run (the figures above are after the fix). `ecppack --compress` packed seed 3's
configuration into a bitstream.

Seed 4's crossing and interface check: 2,317 crossings, 0 failures, every capture phase step passes (latest 1.79 ns), and every interface passes (SDRAM write data 0.99 and 2.88 ns, 0.98 and 3.27 ns).

## The static placer

The static placer had aborted with exit code 134 and no message in run 05. With standard
error kept, the netlist of commit 3ac2414 (82%) shows the cause:

    terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
      what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)

in the first iteration of its refinement, after 9 minutes of legalising. The assertion is
raised when a cell is bound to a slice position that is taken, and only the run with the DQ
registers fixed by `syn/io_place.py` hit it. Without `--pre-place` the static placement
completed, and router2 then diverged as on HeAP's placements (9,374 overused wires at
iteration 11, 13,037 at iteration 18, stopped). The static placer was not tried with router1.

## Placement

`06_router1_seed3_placement.png`, with y = 0 at the top: the MACs (blue) by their PHY banks
in the top corners, the packers (red) along the bottom, the SDRAM controllers (orange) in the
bottom corners.

## Not run

Seed 2 was stopped. The routed designs of this run were not simulated.
