# Run 07: block RAM FIFOs and trace select stages at full size, withdrawn

Before router1 was tried (run 06), three RTL changes were made to relieve router2's congestion:
a register slice on each MAC's receive beats before the classifier, the trace groups gated and
registered by their sources (two 128-bit buses to the trace unit instead of eight groups), and
the widest FIFOs moved from distributed RAM into block RAM through a registered-read wrapper
(`tm_rf_reg`): the MAC transmit FIFO, the reassembler fill FIFO, the packer data FIFOs and the
SDRAM write-data FIFO. Each change passed its unit tests, the 52 cases on both wrapper bodies,
a contract bench for the new FIFO storage written from its specification, and every unit's
out-of-context run on four of four seeds (`runs/ooc_units.md`, `runs/release_verification.md`).

## Size

| Netlist | LUT4 | TRELLIS_DPR16X4 | DP16KD | TRELLIS_COMB after packing |
|---|---|---|---|---|
| 3ac2414 (receive slice only) | 50,148 | 1,644 | 145 (69%) | 68,700 (82%) |
| 086e989 (all three changes) | 49,294 | 976 | 199 (95%) | 64,254 (77%) |

## Place and route

`make release` from a clean clone of commit ace44a5 ran `make pnr` with the flow of run 06
(HeAP at density 0.8, router1, `syn/io_place.py`) on seeds 1 to 4. HeAP took 12 minutes and
its refinement 13 on seed 3. The placer's estimates were lower than on the released netlist,
seed 3 for example:

| Clock | Target | 086e989, seed 3 estimate | 49daebf, seed 3 estimate | 49daebf, seed 3 routed |
|---|---|---|---|---|
| clk_core | 50 | 51.5 | 61.1 | 65.56 |
| clk_sdram | 125 | 136.3 | 156.7 | 172.21 |
| clk_tx | 125 | 114.6 | 144.2 | 162.15 |
| clk_tx90 | 125 | 82.4 | 158.5 | 187.69 |
| clk_rx0 | 125 | 87.2 | 150.6 | 171.53 |
| clk_rx3 | 125 | 125.1 | 107.6 | 138.54 |

Router1's queue of unrouted arcs fell much more slowly than on the released netlist. After
93 minutes of routing it held 74,363 arcs on seed 3, 71,291 on seed 4, 108,384 on seed 2 and
140,295 on seed 1, where the released netlist had finished seed 3 at 93 minutes and held 39,455
arcs on it at 72. The run was stopped after 94 to 101 minutes of routing, with 74,339 arcs
queued on seed 3, 68,641 on seed 4, 112,622 on seed 2 and 121,513 on seed 1. A likely cause is that with 199 of the 208 block RAM sites taken, each
FIFO's block RAMs land wherever a site is left, often away from their users, and each FIFO's
140 to 160-bit write and read buses must reach them there.

## Decision

Router1 routes the released netlist without any of the three changes, so they were withdrawn
before the release: the RTL of the release is that of 49daebf again, and its netlist is the one
of run 06. The changes stay in the history (`tm_rf_reg`, the `REG_READ` option of the FIFOs, its
contract bench `tests/unit/fifo`, `tm_trace_select`), for a later release that needs the logic
cells, with the block RAM FIFOs limited to fewer instances.

## Not run

The run was stopped before any seed finished routing, so this netlist has no routed timing,
crossing or interface figure. The cause of the slower routing was not confirmed with router2's
heatmap or a congestion map.
